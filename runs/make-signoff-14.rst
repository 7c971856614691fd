Make signoff 14: the current flow from an empty build, to the ECO rounds
========================================================================

Run make-signoff-14 is ``make signoff`` on a clean clone of commit cf11c86
with an empty build folder, on the machine of run make-signoff-13, at low
CPU priority (started 04:13 UTC). It is the first run of the flow as it
stands since commit c462393 (global-route stage without the clock net
split, partition views committed, the reworked flat-timing round and the
second threshold-voltage round's flat step). The top's RTL is that of
commit ea47356. The run goes on while its build folder lasts; this record
gives what it had reached when it was written.

This machine ran the flow somewhat faster than run make-signoff-12's
(partition placement 526 s against 673 s, top detailed route 11,132 s
against 11,685 s).

The partition
-------------

Stage times (``runtimes.txt``), seconds::

   synthesis 199, floorplan 36, grid 75, placement 526, clock tree 311,
   global route 149, detailed route 2,028, final stage 319, GDS 18, views 151
   ECO round 1,378, final stage 431, GDS 29, views 211

The ECO round wrote the database of the earlier builds (``5_eco.odb``
sha256 1e2f86fa...). The run that feeds it read::

   PASS  slack        33 of 33 items passed, 193 s
   PASS  clocks       13 of 13 items passed, 554 s

``make lane-views-check`` found the four views just built equal to the
committed ones in ``views/rxc_lane``, and the partition's counted run
passed with the figures of runs make-signoff-10 to make-signoff-13::

   figures: ... cell_area_um2=9036.1 wire_length_um=2.5047e+05 power_mw=13.495 period_ns=0.941 setup_slack_ns=0.003042 hold_slack_ns=0.00491 ...
   SIGNOFF PASS rxc_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

The top
-------

Stage times, seconds::

   synthesis 69, floorplan 25, grid 37, placement 1,119, clock tree 738,
   global route with repair 1,585, shift hold stage 411,
   detailed route 11,132 (14 threads, no marker), final stage 1,019, GDS 65

The placement wrote ``4_place.odb`` with sha256 8f1accc1..., the
placement of runs make-signoff-10 (on commit ea47356) and make-signoff-13.
The clock tree stage read what runs make-signoff-11 and make-signoff-12
read, the global route what run make-signoff-10 read on commit ea47356
and run make-signoff-13 on commit c462393, and the shift hold stage what
run make-signoff-11 read::

   clock tree   core_clk slow insertion 513.0 ps, skew 73.1 ps (top and partition registers)
   global route func setup -51.0 ps, TNS -780.2 ps after repair; hold +20.2 ps (slow), +10.0 ps (fast)
   shift hold   hold -4.2 ps at the fast corner after the stage's repair

Detailed routing went from 11,890 violations after its first iteration
(28 min 52 s) to 1,939, 1,552, 73 and 11, then stayed at 8 before it
reached none, as on runs make-signoff-11 and make-signoff-12. The final
stage read what they read::

   func: timing, extracted
   slow  setup WNS -47.8 ps, TNS -170.2 ps  hold WNS 12.9 ps, TNS 0.0 ps
   fast  setup WNS 166.3 ps, TNS 0.0 ps  hold WNS -4.0 ps, TNS -7.1 ps
   cell area 124554.7 um2, utilization 97.4%
   core_clk   slow  insertion  550.9  skew   69.7 (top and partition registers)

The run that feeds the top's ECO round (``rxc_top_before_eco``, slack
1,283 s, clocks 1,881 s) read what run make-signoff-11's read::

   fail setup/func/SS: -0.047711 ns (at least 0), res_ready to u_result.words_q[5]$_SDFF_PN0_/D; 6 of 11945 endpoints miss, by 0.1697 ns in all
   fail hold/func/FF: -0.004035 ns (at least 0), ... 2 of 11937 endpoints miss
   fail hold/shift/TT: -0.004654 ns (at least 0), scan_in[13] to u_lane3/scan_in[1]; 3 of 11937 endpoints miss
   fail hold/shift/FF: -0.01656 ns (at least 0), scan_in[14] to u_lane3/scan_in[2]; 14 of 11937 endpoints miss
   fail output_hold/shift/FF: -0.009783 ns (at least 0), u_lane2/scan_out[0] to scan_out[8]; 1 of 84 endpoints miss
   fail slew/func/TT: 89.642 ps (at most 60), u_command.read_index_q$_SDFF_PN0_/CLK; 24 of 4707 pins over

The ECO round's repair steps (1,319 s) chose what they chose on runs
make-signoff-10 and make-signoff-11::

   eco shift: 46 cells new, moved or resized, 91 nets to route again        (fast; hold -16.6 ps to +10.0 ps before routing)
   eco shift: 0 cells new, moved or resized, 0 nets to route again          (typical and slow)
   eco func: 2 clock nets split
   eco func: 55 cells new, moved or resized, 114 nets to route again
   eco func: after, with the changed nets unextracted, slow setup WNS 14.9 ps, hold WNS 25.1 ps, fast setup WNS 208.1 ps, hold WNS 10.0 ps

The ECO round's route (every net routed again) began at 09:37 UTC. The
threshold-voltage round, the flat-timing round with its new choice of
clock pin moves, the second threshold-voltage round with its flat step,
the top's counted run and the own checks have not run yet.
