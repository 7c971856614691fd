rxc_top flat-timing ECO 2: clock pins, repeaters and scan-input hold cells
==========================================================================

Run top-eco-flat-2 took run top-eco-vt-1's routed database
(``5_eco_vt.odb``) through the second form of the flat-timing ECO round,
with the files of commit 8317b6e (``make top-eco-flat
TOP_FLAT_SIGNOFF=build/signoff/rxc_top_vt_copy``, a copy of run
signoff-top-7's layout and parasitics folders; the earlier stages were up
to date), then through the final stage and the GDS (``make top-gds
TOP_ROUTED=5_eco_flat``). Run signoff-top-9 is the whole ``signoff run`` on
the result, and the project's own checks ran on its netlist and
parasitics.

Why
---

Run top-eco-flat-1 (``top-eco-flat-1.rst``) moved the launching registers'
clock pins up the tree, and its hold repair then put a 107 ps delay cell on
``u_pass.current_slot[1]``'s output net ahead of every load, which made the
top's func setup worse. The log of its func fast step names the worst of
the two hold endpoints that it found once the pins had moved: the scan
input ``SI`` of ``u_pass.stage_bin_q[3]`` (-8.7 ps), which in func carries
no data. Even
with the hold kept off, the moves alone left ``current_slot[1]``'s worst
path 3.5 ps short of the round's +5 ps target, since three buffers up
would have broken the skew limit.

The flat session's full report of the failing paths shows where the rest
goes: long top-level wires into the partition pins. On the worst path
(``u_lane2/pass_a[5]``, -49.2 ps) three wires took 59.2 ps (``net7770``,
106 um on M2), 33.6 ps and 45.3 ps (``_13082_`` and ``_13570_``, each
about 90 um on M4), and the last handed the partition pin a 176 ps edge.
On the other failing paths wires of 30 to 65 ps into the pins were common.

The round
---------

- ``eco_flat_paths.tcl`` now gives ``-slack_max`` in the libraries' time
  unit (ps). It had passed ``target * 1e-12``, which made the target 0, so
  the session of run top-eco-flat-1 listed the 47 failing paths; 58 lie
  under +5 ps. It also prints the full report of those paths with each
  pin's load, slew and net.
- ``eco_flat.py`` chooses the moves as before and then, on each path whose
  slack after its launch register's move stays under +20 ps, a repeater
  half-way along each top-level wire of 30 ps or more, one a net, taking
  all the loads on that net that such paths reach.
- ``eco_flat.tcl``'s move step moves the clock pins, places each repeater
  (BUFx6f_ASAP7_75t_L) half-way between the driver and the middle of its
  loads, and legalises the new cells with a site free on either side.
- Each hold step first gives every scan input short of hold a delay cell of
  its own, next to the pin, the shortest of HB1 to HB4 that reaches the
  3 ps target, and holds the moved registers' output nets and the
  repeaters' nets dont_touch for the resizer's repair that follows.

The round's lines (``make top-eco-flat``)::

   eco flat: 58 endpoints under +5 ps, worst -49.2 ps
   eco flat: u_pass.current_slot[1]$_SDFFE_PN0P_ launches 32 paths to -49.2 ps (inputs +374.3 ps): clock pin 2 buffers up, above clk_delay_120, 55.7 ps earlier, 3.5 ps short
   eco flat: u_pass.current_slot[0]$_SDFFE_PN0P_ launches 22 paths to -23.6 ps (inputs +373.5 ps): clock pin 2 buffers up, above clk_delay_120, 55.7 ps earlier
   eco flat: u_pass.mx_bin[2]$_DFF_P_ launches 1 paths to -20.6 ps (inputs +634.3 ps): clock pin 2 buffers up, above clk_delay_138, 54.1 ps earlier
   eco flat: u_pass.mx_bin[3]$_DFF_P_ launches 1 paths to -2.5 ps (inputs +807.2 ps): clock pin 1 buffers up, above clkbuf_1_1__f_clknet_clk_spine_0_0_1_regs, 22.2 ps earlier
   eco flat: u_kernel_store.kernel[18]$_DFF_P_ launches 1 paths to +2.5 ps (inputs +614.0 ps): clock pin 1 buffers up, above clkbuf_3_6__f_u_kernel_store.bank_clk, 24.3 ps earlier
   eco flat: u_kernel_store.kernel[24]$_DFF_P_ launches 1 paths to +3.9 ps (inputs +614.7 ps): clock pin 1 buffers up, above clkbuf_3_3__f_u_kernel_store.bank_clk, 25.3 ps earlier
   eco flat: 13 repeaters written to build/flow/rxc_top/5_eco_flat_repeaters.txt
   eco flat: repeater eco_flat_repeater_0 on net7770 from place7771/Y to rebuffer14400/A, rebuffer14401/A, rebuffer14402/A (59.2 ps of wire), at 585.5 99.0 um
   eco flat: repeater eco_flat_repeater_2 on _13570_ from _15861_/Y to u_lane2/mx_a[5] (45.3 ps of wire), at 506.0 92.9 um
   (eleven more, on wires of 30.1 to 61.3 ps into u_lane2's mx_a pins and along mx_bin[3]'s path to u_lane3)
   eco flat func fast: before, setup WNS 197.2 ps, hold WNS -8.7 ps
   eco flat func fast: eco_flat_scan_hold_func_fast_0 at HB2xp67_ASAP7_75t_L before the scan input u_pass.stage_bin_q[3]$_DFF_P_/SI, hold slack 10.1 ps
   eco flat func fast: eco_flat_scan_hold_func_fast_1 at HB2xp67_ASAP7_75t_L before the scan input u_deskew.since_release_q[7]$_SDFFE_PP0N_/SI, hold slack 9.0 ps
   [INFO RSZ-0033] No hold violations found.
   eco flat func slow: before, setup WNS 7.1 ps, hold WNS 21.4 ps           (no change)
   eco flat shift fast: before, setup WNS 626.6 ps, hold WNS 3.1 ps         (no change)
   eco flat shift typical: before, setup WNS 519.0 ps, hold WNS 12.4 ps     (no change)
   eco flat shift slow: before, setup WNS 319.1 ps, hold WNS 20.0 ps        (no change)

The hold steps' figures are on sign-off's parasitics of the layout before
the round, with the moved pins and new nets read as wireless.

A probe before the route
------------------------

Before routing, a probe session (not part of the flow) read the flat design
with the placement estimate of the changed nets in place of their
extraction, at the slow corner. Its figures could not judge the round by
themselves: on the unchanged layout, the same estimate (with M4's resistance
and capacitance) in place of the extraction of the same 13 nets read
``u_lane2/pass_a[5]`` at +42.7 ps against the extraction's -49.2 ps. The
extraction gives those nets 1.2 to 1.7 times the estimate's resistance and
up to 1.4 times its capacitance (``_13570_``: 2,232 ohm and 25.3 fF
against 1,951 ohm and 17.6 fF; ``net6782``, routed on M2: 4,790 ohm
against 2,726 ohm). On that footing the probe read every listed endpoint
above +20 ps after the round, and the route was started.

Route
-----

The route step took the wires off every net and routed the top again on
the round's global route (``eco_route.tcl`` with
``eco_flat_route_nets.txt``), on 14 threads beside other runs::

   [INFO DRT-0199]   Number of violations = 13111.
   [INFO DRT-0199]   Number of violations = 2158.
   then 1679, 80, 19, 15, 10, 8, 8, 0
   [INFO DRT-0267] cpu time = 20:24:26, elapsed time = 02:05:18
   eco route: detailed route, 0 violation markers

The stage took 7,965 s (``runtimes.txt``; the flat session 263 s, the move
and hold steps 1,923 s), the final stage 909 s and the GDS 48 s.

Final stage
-----------

The final stage's report, on the flow's extraction with the parasitics
read before the constraints (``6_final.rpt``)::

   core_clk   slow  top registers 4688   465.0 to  552.1, mean  523.9
   core_clk   slow  insertion  552.1  skew   87.2 (top and partition registers)
   core_clk   fast  insertion  356.7  skew   74.4 (top and partition registers)
   func: timing, extracted
   slow  setup WNS 4.1 ps, TNS 0.0 ps  hold WNS 21.3 ps, TNS 0.0 ps
   fast  setup WNS 197.5 ps, TNS 0.0 ps  hold WNS 3.3 ps, TNS 0.0 ps
   shift: timing, extracted
   slow  setup WNS 316.9 ps, TNS 0.0 ps  hold WNS 20.3 ps, TNS 0.0 ps
   fast  setup WNS 625.6 ps, TNS 0.0 ps  hold WNS 3.2 ps, TNS 0.0 ps
   cells 1979270 (taps 10105 apart): flops 4688, buffers 4878, inverters 2076, SLVT 0.1%
   max slew violations 0, max capacitance violations 0
      4.1    8  u_result.pushing_q$_SDFF_PN0_ -> u_result.g_entry[34].data_q[14]$_DFF_P_/D

The worst func path now lies inside ``u_result``, whose wires the full
route laid afresh; the moved registers' paths are not among the worst.
A flat session on the final stage's netlist and extraction (a probe,
before sign-off) read no func setup miss: ``u_lane2/pass_a[5]`` +42.9 ps,
the worst endpoint behind a partition pin +4.4 ps (``u_lane3/pass_kern[22]``).

Sign-off
--------

Run signoff-top-9, the whole ``signoff run`` on this layout with the
configuration of commit 8317b6e (``--out build/signoff/rxc_top_flat2``,
``-j 10``), took 5,553 s. Its lines::

   PASS  lvs          7 of 7 items passed, 1838 s
   PASS  slack        42 of 42 items passed, 2491 s
   PASS  clocks       10 of 10 items passed, 4185 s
   PASS  drc          3 of 3 items passed, 4715 s
   PASS  ir           2 of 2 items passed, 5204 s
   figures: ... power_mw=148.11 period_ns=0.941 setup_slack_ns=0.004053 hold_slack_ns=0.002649 ...
   SIGNOFF PASS rxc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with every other check passed as well. Its figures: func setup +4.1 ps at
the slow corner (``u_result.pushing_q`` to
``u_result.g_entry[34].data_q[14]``), func hold +3.3 ps at the fast
corner, shift hold +2.6 ps at the fast corner (``res_ready`` to
``u_result.res_valid``), IR drop 1.871% (VDD) and 1.871% (VSS) against
2.0%, clock skew 87.2 ps, 148.11 mW. Run signoff-top-7 on run
top-eco-vt-1 had read func setup +5.4 ps, func hold +3.4 ps and shift hold
+2.5 ps.

The project's own checks on run signoff-top-9's netlist and parasitics
(``check_flat_timing.py``, ``check_clock_tree.py``) and on the final
database (``check_cell_mix.py``), with the scripts of commit 8317b6e::

   func slow: setup +4.1 ps at u_result.g_entry[34].data_q[14]$_DFF_P_/D from u_result.pushing_q$_SDFF_PN0_/QN, total 0.0 ps
   func slow: hold +17.2 ps at u_lane0/u_buffer_write.g_entry[2].stored_data[39]$_DFF_P_/SI from u_lane0/u_buffer_write.data[51]$_DFF_P_/QN, total 0.0 ps
   func fast: setup +190.4 ps at u_result.words_q[5]$_SDFF_PN0_/D from res_ready, total 0.0 ps
   func fast: hold +3.3 ps at u_kernel_store.kernel[1]$_DFF_P_/SI from u_corner_turn.g_lane[2].g_slot[0].bank_q[45]$_DFF_P_/QN, total 0.0 ps
   CHECK PASS
   shift slow: SE held at 1 on all 39086 scan flops, their D pins not timed
   shift slow: hold +17.2 ps ...; shift fast: hold +3.3 ps at u_kernel_store.kernel[1]$_DFF_P_/SI ...
   CHECK PASS
   clocks slow: core_clk 26235 sinks, insertion 591.5 ps at u_corner_turn.g_lane[1].g_slot[2].read_q$_SDFF_PN0_/CLK, skew 93.5 ps down to u_pass.mx_bin[2]$_DFF_P_/CLK
   CHECK PASS
   rxc_top: 23457 cells: LVT 7829 (33.4%), RVT 15535 (66.2%), SLVT 93 (0.4%); SLVT 0.4% of cell area
   CHECK PASS

Flat timing now passes in both modes: the func setup miss of -49.2 ps at
``u_lane2/pass_a[5]`` on run top-eco-vt-1 is gone, and the worst flat
path is the top's own worst path, which sign-off reads the same (+4.1 ps).
The price is clock skew: ``u_pass.mx_bin[2]``, moved two buffers up, is
now the earliest clock pin, and the core tree's skew across the levels
rose from 62.8 ps to 93.5 ps against the 100 ps limit (insertion 591.5 ps
against 600 ps).

``make scan-shift`` on the final netlists (300 s) shifted all 18 top
chains, through the partitions, and the partition's four (``SCAN PASS``);
the two delay cells sit on scan links.

The layout (``runs/img/rxc_top_eco_flat_2.png``, from the final stage's
picture, reduced to 800 pixels and 64 colours):

.. image:: img/rxc_top_eco_flat_2.png
