Make signoff 11: the current RTL on a new machine, from an empty build
=====================================================================

Run make-signoff-11 is ``make signoff`` on a new clean clone of commit
93ba542 with an empty build folder, on a new machine of the same kind
(15 cores, 48 GiB), at low CPU priority. The machine of run
make-signoff-10 and its build folders were gone, so every stage of both
levels ran from the committed files. The top's RTL is that of commit
ea47356, and the flat-timing round has the ``unhold`` step of commit
6277a37, whose route run make-signoff-10 did not reach.

The partition
-------------

The partition's stages wrote the databases of the earlier builds: the ECO
round's ``5_eco.odb`` has sha256 1e2f86fa..., as in runs make-signoff-10,
make-signoff-8 and make-signoff-1's main build. Stage times
(``runtimes.txt``), seconds::

   synthesis 111, floorplan 26, grid 53, placement 380, clock tree 178,
   global route 133, detailed route 1,126, final stage 237, GDS 17, views 117
   ECO round 640, final stage 257, GDS 13, views 114

The run that feeds the ECO round read what it read in run make-signoff-10::

   PASS  slack        33 of 33 items passed, 116 s
   PASS  clocks       13 of 13 items passed, 326 s
   figures: period_ns=0.941 setup_slack_ns=0.003715 hold_slack_ns=0.000715

and the partition's counted run passed with the figures of runs
signoff-lane-5 and make-signoff-10::

   figures: bench_lane_msps=250.03 bench_latency_cycles=189 synth_cells=57123 ... power_mw=13.495 period_ns=0.941 setup_slack_ns=0.003042 hold_slack_ns=0.00491 ...
   SIGNOFF PASS rxc_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

The top
-------

Stage times, seconds::

   synthesis 39, floorplan 15, grid 20, placement 814, clock tree 494,
   global route with repair 1,085

The placement read func setup -0.7 ps (TNS -1.2 ps) at the slow corner and
the clock tree stage core_clk insertion 513.0 ps, skew 73.1 ps (slow); the
shift hold stage's second round read hold -4.2 ps at the fast corner, as
on run make-signoff-10's fourth start.

The later stages took (seconds)::

   shift hold stage 313, detailed route 4,633 (14 threads, no marker),
   final stage 723, GDS 34

Detailed routing went from 11,890 violations after its first iteration
(11 min 51 s) to 1,939, 1,552, 73 and 11, then stayed at 8 for three
iterations before it reached none. The final stage read what run
make-signoff-10's fourth start read::

   func: timing, extracted
   slow  setup WNS -47.8 ps, TNS -170.2 ps  hold WNS 12.9 ps, TNS 0.0 ps
   fast  setup WNS 166.3 ps, TNS 0.0 ps  hold WNS -4.0 ps, TNS -7.1 ps
   cell area 124554.7 um2, utilization 97.4%
   core_clk   slow  insertion  550.9  skew   69.7 (top and partition registers)

and so did the run that feeds the ECO round (``rxc_top_before_eco``,
slack 956 s, clocks 1,377 s)::

   fail setup/func/SS: -0.047711 ns (at least 0), res_ready to u_result.words_q[5]$_SDFF_PN0_/D; 6 of 11945 endpoints miss, by 0.1697 ns in all
   fail hold/func/FF: -0.004035 ns (at least 0), ... 2 of 11937 endpoints miss
   fail hold/shift/TT: -0.004654 ns (at least 0), scan_in[13] to u_lane3/scan_in[1]; 3 of 11937 endpoints miss
   fail hold/shift/FF: -0.01656 ns (at least 0), scan_in[14] to u_lane3/scan_in[2]; 14 of 11937 endpoints miss
   fail output_hold/shift/FF: -0.009783 ns (at least 0), u_lane2/scan_out[0] to scan_out[8]; 1 of 84 endpoints miss
   fail slew/func/TT: 89.642 ps (at most 60), u_command.read_index_q$_SDFF_PN0_/CLK; 24 of 4707 pins over

The ECO round's repair steps (1,122 s) chose what they chose on run
make-signoff-10: 46 cells at the fast shift corner (hold -16.6 ps to
+10.0 ps, before routing), none at the typical and slow corners, and in
func 2 clock nets split and 55 cells new, moved or resized (114 nets).

The ECO round's route (4,777 s on 14 threads, every net routed again)
went from 11,928 violations after its first iteration (15 min 30 s) to
2,013, 1,662, 127, 36, 2, 2 and none, and its final stage (606 s) read
what run make-signoff-10 read::

   func: timing, extracted
   slow  setup WNS -27.0 ps, TNS -201.5 ps  hold WNS 25.1 ps, TNS 0.0 ps
   fast  setup WNS 168.2 ps, TNS 0.0 ps  hold WNS 8.5 ps, TNS 0.0 ps
   -27.0   19  u_command.read_index_q$_SDFF_PN0_ -> u_result.dropped_q[0]$_SDFF_PN0_/D
   core_clk   slow  insertion  551.3  skew   69.9 (top and partition registers)

The run that feeds the threshold-voltage round (``rxc_top_after_eco``),
the threshold-voltage and flat-timing rounds, the top's counted run and
the own checks had not finished when this record was written (see below).

Threshold-voltage and flat-timing rounds
----------------------------------------

The run that feeds the threshold-voltage round (``rxc_top_after_eco``)
read what run make-signoff-10 read::

   FAIL  slack        41 of 42 items passed, 744 s
         fail setup/func/SS: -0.026965 ns (at least 0), u_command.read_index_q$_SDFF_PN0_/QN to u_result.dropped_q[0]$_SDFF_PN0_/D; 20 of 11945 endpoints miss, by 0.201 ns in all
   PASS  clocks       10 of 10 items passed, 1065 s
   figures: period_ns=0.941 setup_slack_ns=-0.026965 hold_slack_ns=0.008513

The threshold-voltage round (54 s), its final stage (665 s, func setup
-15.5 ps at ``u_result.words_q[5]``, TNS -15.5 ps) and GDS (35 s)
followed, and the run that feeds the flat-timing round
(``rxc_top_after_vt``) read::

   PASS  parasitics   3 of 3 items passed, 766 s
   FAIL  slack        41 of 42 items passed, 766 s
         fail setup/func/SS: -0.015308 ns (at least 0), res_ready to u_result.words_q[5]$_SDFF_PN0_/D; 1 of 11945 endpoints miss, by 0.01531 ns in all
   PASS  clocks       10 of 10 items passed, 1092 s
   figures: period_ns=0.941 setup_slack_ns=-0.015308 hold_slack_ns=0.008513

This is the top's best sign-off figure on the current RTL so far, and
``signoff/pending`` lists it.

The flat-timing round (flat session 159 s, steps 1,383 s) chose what the
trial of run make-signoff-10 chose::

   eco flat unhold: hold13765 removed from u_result.words_q[5]$_SDFF_PN0_/D (-15.3 ps), its loads joined to res_ready
   eco flat unhold: 1 setup paths under 0.0 ps, 1 hold buffers removed, 14 nets kept; after, with the joined nets unextracted, setup WNS 3.4 ps, hold WNS 25.1 ps
   eco flat: 5 registers moved
   eco flat: 4 repeaters placed, 4 cells new or moved
   eco flat func fast: 1 cells new, moved or resized; after, with their nets unextracted, setup WNS 181.6 ps, hold WNS 8.3 ps
   eco flat func slow: before, setup WNS 9.1 ps, hold WNS 25.1 ps
   eco flat shift fast: 1 cells new, moved or resized; after, with their nets unextracted, setup WNS 669.7 ps, hold WNS 8.3 ps
   eco flat shift typical: before, setup WNS 587.6 ps, hold WNS 15.4 ps (no change)
   eco flat shift slow: before, setup WNS 437.6 ps, hold WNS 25.1 ps (no change)

These are estimates on the unrouted changed nets. The round's route began
at 22:15 and was stopped with the session, before its end; the round's
final stage, the top's counted run and the own checks did not run.
