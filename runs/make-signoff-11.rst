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

These are estimates on the unrouted changed nets. The round's route
(``eco_route.tcl``, every net routed again, 3,915 s on 14 threads) went
from 12,065 violations after its first iteration to 2,018, 1,796, 71, 3,
3 and none. It ended in the first session's last hour; the stages from
there on ran when ``make signoff`` was started again in the same clone and
build on the next session (each earlier stage and run was skipped by its
digest). The round's final stage (702 s) and GDS (38 s) read::

   func: timing, extracted
   slow  setup WNS 7.2 ps, TNS 0.0 ps  hold WNS 23.0 ps, TNS 0.0 ps
   fast  setup WNS 181.1 ps, TNS 0.0 ps  hold WNS 8.7 ps, TNS 0.0 ps
   shift: timing, extracted
   slow  setup WNS 442.2 ps, TNS 0.0 ps  hold WNS 31.1 ps, TNS 0.0 ps
   fast  setup WNS 673.2 ps, TNS 0.0 ps  hold WNS 10.3 ps, TNS 0.0 ps
   cell area 124554.7 um2, utilization 97.4%
   max slew violations 0, max capacitance violations 0
   core_clk   slow  insertion  544.8  skew   79.9 (top and partition registers)
   core_clk   fast  insertion  351.4  skew   64.3 (top and partition registers)
        7.2    0  u_result.words_q[5]$_SDFF_PN0_ -> u_result.words_q[5]$_SDFF_PN0_/D
       12.6   19  u_command.read_index_q$_SDFF_PN0_ -> u_result.dropped_q[0]$_SDFF_PN0_/D

The worst func path is the one that the ``unhold`` step freed: ``res_ready``
to ``u_result.words_q[5]``, now with no hold buffer, at +7.2 ps.

.. image:: img/rxc_top_make_signoff_11.png

Recorded figures
----------------

Before the counted run, ``signoff run signoff/rxc_top.toml --record
--only size,placement,routing,power,slack,constrained,exceptions,bench -j 8
--out build/signoff/record-top`` on this layout (2,100 s) wrote the top's
figures to ``runs/signoff.csv`` (commit 343bdbb)::

   PASS  size         2 of 2 items passed, 48 s
   PASS  bench        20 of 20 items passed, 71 s
   PASS  placement    4 of 4 items passed, 160 s
   PASS  slack        42 of 42 items passed, 1362 s
   PASS  power        7 of 7 items passed, 1454 s
   PASS  constrained  19 of 19 items passed, 1856 s
   PASS  exceptions   3 of 3 items passed, 1856 s
   PASS  routing      5 of 5 items passed, 2100 s
   figures: bench_lane_msps=250.03 bench_latency_cycles=189 synth_cells=15724 die_area_um2=1.298e+05 core_area_um2=1.2782e+05 cell_area_um2=3750.6 wire_length_um=3.7907e+05 power_mw=147.99 period_ns=0.941 setup_slack_ns=0.007245 hold_slack_ns=0.008687 timed_endpoints=24062 exceptions=8 excepted_endpoints=40 max_delays_ns=0.941

The first counted run
---------------------

``make signoff`` then ran the partition's counted run again on commit
343bdbb (SIGNOFF PASS, 26 checks, the same figures) and the top's counted
run (``signoff run signoff/rxc_top.toml -j 8``, 3,127 s). Every check but
one passed, with the figures that the recording run wrote::

   PASS  lvs          7 of 7 items passed, 1102 s
   PASS  slack        42 of 42 items passed, 1634 s
   FAIL  clocks       8 of 10 items passed, 2033 s
         fail slew/func/TT: 61.478 ps (at most 60), u_command.read_index_q$_SDFF_PN0_/CLK; 1 of 4707 pins over
         fail slew/shift/TT: 61.478 ps (at most 60), u_command.read_index_q$_SDFF_PN0_/CLK; 1 of 4707 pins over
   PASS  drc          3 of 3 items passed, 2656 s
   PASS  ir           2 of 2 items passed, 2913 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL rxc_top (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults

The flat-timing round had moved ``u_command.read_index_q``'s clock pin one
buffer up, onto ``clknet_3_7_0_clknet_clk_spine_0_1_1_regs``. A probe on
this layout with sign-off's typical parasitics read that net's BUFx12f at
(331.3, 106.2) um with 15.3 ps of slew at its output, and its three loads
(the register and the two buffers that the ECO round's clock split put in)
about 85 um away at (370, 152) um with 61.5 ps; the net's wire carries
13.4 fF. The other four moved registers' nets have their drivers within
20 um of their loads.

The project's own checks on this run's folders (``make own-checks``, a
development result on a layout that is not the final one) passed the clock
trees (core_clk insertion 584.3 ps, skew 85.3 ps at the slow corner), the
Gray buses and the cell mix, and failed flat timing at one path::

   FAIL func slow: setup -7.3 ps at u_lane2/pass_b[0]$_DFF_P_/D from u_pass.current_pick[4]$_DFFE_PP_/QN, total -7.6 ps

``make scan-shift`` (all chains of both levels, SCAN PASS) and ``make
xcheck`` (XCHECK PASS) passed on this layout.

The flat-timing round with the clock buffer move
------------------------------------------------

Commit 90f4532 makes the round's move step put a clock buffer that stands
more than 40 um from every load of a net that a moved pin joined in the
middle of those loads. ``make signoff`` on that commit ran the round again
from its ``unhold`` step (the flat session's choices did not change)::

   eco flat: clock buffer clkbuf_3_7_0_clknet_clk_spine_0_1_1_regs of clknet_3_7_0_clknet_clk_spine_0_1_1_regs moved from 331.3 106.2 um to the middle of its 3 loads, 370.1 152.0 um (nearest load 83.4 um away)
   eco flat: 4 repeaters placed, 1 clock buffers moved, 5 cells new or moved

The round's route (3,917 s, from 11,967 violations after the first
iteration to none) and its final stage (592 s) read::

   func: timing, extracted
   slow  setup WNS -12.2 ps, TNS -25.2 ps  hold WNS 22.8 ps, TNS 0.0 ps
   fast  setup WNS 181.8 ps, TNS 0.0 ps  hold WNS 8.7 ps, TNS 0.0 ps
   shift: timing, extracted
   slow  setup WNS 440.6 ps, TNS 0.0 ps  hold WNS 31.1 ps, TNS 0.0 ps
   fast  setup WNS 672.8 ps, TNS 0.0 ps  hold WNS 10.2 ps, TNS 0.0 ps
   core_clk   slow  top registers 4707   465.2 to  564.3, mean  516.2
   core_clk   slow  insertion  564.3  skew   99.1 (top and partition registers)
     -12.2   19  u_command.read_index_q$_SDFF_PN0_ -> u_result.dropped_q[0]$_SDFF_PN0_/D
      -5.1   19  u_command.read_index_q$_SDFF_PN0_ -> u_result.dropped_q[1]$_SDFF_PN0_/D

The moved buffer's input net now carries the 85 um wire, and its driver,
``clk_delay_130``, is a BUFx2: the clock of ``u_command.read_index_q``
comes 33.3 ps later at the slow corner (583.4 ps against 550.1 ps on the
first layout; its clock-to-output is 10.4 ps shorter with the sharper
edge), and so do the registers below
the two split buffers, the latest top register 19.5 ps later than on the
first layout (564.3 ps against 544.8 ps) and the core_clk skew 99.1 ps
against 79.9 ps. The worst path runs
through LVT and RVT cells only, with a 94.5 ps hold buffer
(``hold13792``, HB4xp67) after its second cell.

The counted run on this layout was stopped after its first checks, as the
final stage already showed the setup miss. Commit 97df46b took the move
back; commit a154a16 restores it and adds a second threshold-voltage round
after the flat-timing round (``eco_vt.py`` on ``5_eco_flat``, on the
parasitics of a slack and clocks run of that layout,
``rxc_top_after_flat``), which swaps cells as the first round does and
needs no route.

A probe of flat timing on the layout before the flat-timing round (the
project's flat timing session on ``rxc_top_after_vt``) read
``u_pass.current_pick[4]`` into ``u_lane2/pass_b[0]`` at +32.4 ps, where
the first layout of the round reads -7.3 ps. Along that path the clock of
``current_pick[4]`` came 16.5 ps later: the round moved
``u_pass.current_pick[1]`` onto ``clknet_clk_delay_144``, whose driver
``clk_delay_144`` is a BUFx2, and that net's load rose from 2.7 to 6.4 fF
(the BUFx2 26.1 to 36.2 ps, the leaf buffer after it 24.7 to 29.4 ps).
The route added 7.2 fF to ``net7235`` on the path (BUFx2 ``place7236``
143.4 to 152.5 ps, the AO22 after it 101.0 to 118.6 ps).

The run that feeds the second threshold-voltage round
(``rxc_top_after_flat``, on commit a154a16) read::

   FAIL  slack        41 of 42 items passed, 798 s
         fail setup/func/SS: -0.012206 ns (at least 0), u_command.read_index_q$_SDFF_PN0_/QN to u_result.dropped_q[0]$_SDFF_PN0_/D; 4 of 11945 endpoints miss, by 0.02522 ns in all
   FAIL  clocks       9 of 10 items passed, 1144 s
         fail port_skew/func/SS/core_clk: 0.047356 ns (at most 0.04705), u_command.write_index_q$_SDFF_PN0_/CLK at 0.5635, mean 0.5162; 4 of 219 port registers over
   figures: period_ns=0.941 setup_slack_ns=-0.012206 hold_slack_ns=0.008046

The clock slew passed on this layout. ``make signoff`` was stopped before
the second threshold-voltage round, and commit 11a17ca adds its clock step
(``flow/rxc_top/eco_clock_vt.tcl``): the moved buffer and the BUFx2 that
drives its input net take the SLVT flavour. Tried on this layout outside
the chain::

   eco clock vt: clkbuf_3_7_0_clknet_clk_spine_0_1_1_regs from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
   eco clock vt: clk_delay_130 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
   eco clock vt: 1 moved clock buffers, 2 cells to SLVT

and on a move log without the step's summary line it stops with an error.
``make signoff`` on commit 11a17ca was running the round when this record
was written.
