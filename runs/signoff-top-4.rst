rxc_top sign-off 4: the whole run on run top-route-11
=====================================================

Run signoff-top-4 is ``signoff run signoff/rxc_top.toml -j 6 --record
--out build/signoff/rxc_top`` on the final database, netlist and GDS of run
top-route-11 (before any ECO round), with the configuration of commit
f5231f0. It ran in a second checkout of that commit, whose build folder held
copies of the top's ``1_synth.v``, ``6_final.odb`` and ``6_final.gds`` and
of the partition's LEF, GDS and views (lane-final-4), so that the ECO round
could run in the main build folder at the same time. That checkout held no
sign-off run of the partition, and the levels check failed on that alone
(``no run of its own has judged this GDS``); runs signoff-top-1 to
signoff-top-3, in the main build folder beside run signoff-lane-5, passed
it. The run took 7,106 s. ``--record`` wrote the top's figures to
``runs/signoff.csv``. Lines as the tool printed them (notes shortened where
marked)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 80 s
           note: cells inside rxc_lane are not counted
   PASS  structure    6 of 6 items passed, 94 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 114 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 13 more
   PASS  bench        20 of 20 items passed, 143 s
           note: no run toggles the clock scan_clk
   PASS  coverage     4 of 4 items passed, 164 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
           note: 2 of 450 points left out, in rxc_deskew: a waiting offer is released at the latest 128 cycles (rule 1) or 192 cycles (rule 2) after it began, and the timer restarts at every release, so it never reaches 255 and the hold at 255 is never taken
   N/A   antenna      the kit has no antenna rules
   PASS  gatesim      24 of 24 items passed, 250 s
   PASS  placement    4 of 4 items passed, 288 s
   PASS  rtl          7 of 7 items passed, 377 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 13 more
           note: not a full proof: 2 of 16640 compare points rest on 20000 random cycles (u_pass.pending_q[2], u_window.base_q[0])
   PASS  crossings    4 of 4 items passed, 488 s
           note: crossings inside rxc_lane, which takes unrelated clocks, are not seen
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  mutants      2 of 2 items passed, 830 s
           note: all: set aside by rule, without proof, and redrawn: 6, 22. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 14 (all): rtl/rxc_pass.sv:152: 'step_q[2:0] == '0' stuck at 1, in the logic of u_pass.kernel_read
           note: survivor 107 (control): rtl/rxc_integrator.sv:74: u_lane1.u_integrator.pass_integrate stuck at 1 in 'tone_valid && pass_integrate', in the logic of u_lane1.u_integrator.running
   PASS  lvs          7 of 7 items passed, 1924 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64, fakeram_32x46
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: rxc_lane
   PASS  parasitics   3 of 3 items passed, 2854 s
   FAIL  electrical   13 of 14 items passed, 2854 s
           fail pending/*: nothing fails under the pending row rxc_top:electrical: remove the row
           note: neither Liberty nor the SDC limits fanout
   OPEN  slack        37 of 42 items passed, 2856 s
           fail setup/func/SS: -0.074745 ns (at least 0), u_pass.current_slot[1]$_SDFFE_PN0P_/QN to u_lane2/mx_a[20]; 45 of 11909 endpoints miss, by 1.198 ns in all [open: ... the pending row of run signoff-top-3]
           fail hold/shift/SS: -0.005619 ns (at least 0), res_ready to u_result.res_valid$_SDFF_PN0_/D; 4 of 11901 endpoints miss, by 0.01399 ns in all [open: ... the pending row of run signoff-top-3]
           fail hold/shift/TT: -0.011716 ns (at least 0), cmd_data[63] to u_command.g_entry[1].entry_q[63]$_DFF_P_/D; 8 of 11901 endpoints miss, by 0.05367 ns in all [open: ... the pending row of run signoff-top-3]
           fail hold/shift/FF: -0.020451 ns (at least 0), scan_in[13] to u_lane3/scan_in[1]; 17 of 11901 endpoints miss, by 0.183 ns in all [open: ... the pending row of run signoff-top-3]
           fail output_hold/shift/FF: -0.000418 ns (at least 0), u_lane2/scan_out[0] to scan_out[8]; 1 of 84 endpoints miss, by 0.000418 ns in all [open: ... the pending row of run signoff-top-3]
           note: paths that touch fakeram7_64x256, fakeram_256x64, fakeram_32x46 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: rxc_lane
           note: the worst paths are in build/signoff/rxc_top/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  corners      11 of 11 items passed, 2856 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  grid         7 of 7 items passed, 3101 s
   PASS  exceptions   3 of 3 items passed, 4064 s
   FAIL  clocks       8 of 10 items passed, 4065 s
           fail slew/func/TT: 79.915 ps (at most 60), u_result.info_q[0][10]$_DFFE_PP_/CLK; 23 of 4688 pins over
           fail slew/shift/TT: 79.915 ps (at most 60), u_result.info_q[0][10]$_DFFE_PP_/CLK; 23 of 4688 pins over
   PASS  constrained  19 of 19 items passed, 4065 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, lane_rst_n0, lane_rst_n1, lane_rst_n2, lane_rst_n3
   PASS  sdc          27 of 27 items passed, 4066 s
           note: the design's flow.sdc names flow/rxc_top/shift.sdc, which the main [[mode]] does not list
   PASS  macros       19 of 19 items passed, 4212 s
   PASS  power        7 of 7 items passed, 4443 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_64x256, fakeram_32x46, fakeram_256x64, rxc_lane is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   FAIL  ir           2 of 3 items passed, 5717 s
           fail pending/*: nothing fails under the pending row rxc_top:ir: remove the row
           note: static, with ideal supplies: VDD at the 748 points of power.sources; VSS at the 1020 points of power.sources
   PASS  routing      5 of 5 items passed, 5933 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 7106 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64, fakeram_32x46
           note: the deck ran on 270 of the die's 1350 windows; --seed draws others
           note: 208780 markers lie in 17 rules that stock blocks break too, and are not judged
   FAIL  levels       0 of 1 items passed, 0 s
           fail rxc_lane: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_lane_msps=250.03 bench_latency_cycles=189 synth_cells=15747 die_area_um2=1.298e+05 core_area_um2=1.2782e+05 cell_area_um2=3731.1 wire_length_um=3.9286e+05 power_mw=94.087 period_ns=0.941 setup_slack_ns=-0.074745 hold_slack_ns=-0.020451 timed_endpoints=23990 exceptions=8 excepted_endpoints=40 max_delays_ns=0.941
   SIGNOFF FAIL rxc_top (not signed off): 24 passed; failed: ir, clocks, electrical, levels; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Reading
-------

- The ir and electrical checks now pass every item of their own: they
  failed only on the pending rows of run signoff-top-3, which have nothing
  left under them and are removed. The drop reads 1.86% on VDD and on VSS
  (``ir/VDD.log``, ``ir/VSS.log``: ``Percentage drop  : 1.86 %``), as run
  ir-grid-1 read on run top-route-9's layout with the same grid.
- Slack: func setup misses at 45 endpoints, all from
  ``u_pass.current_slot[1]`` into partition 2's ``mx_a`` pins (-74.7 ps);
  shift hold misses at every corner, on ports: -5.6 ps slow
  (``res_ready`` to ``u_result.res_valid``), -11.7 ps typical
  (``cmd_data[63]`` to ``u_command.g_entry[1].entry_q[63]``, a register
  behind a clock gate), -20.5 ps fast (``scan_in[13]`` into partition 3),
  and -0.4 ps of output hold at ``scan_out[8]``. Func hold passes at every
  corner.
- Clocks: the clock slew at 23 registers of ``u_result`` and
  ``u_command`` reads up to 79.9 ps at the typical corner against 60 ps.
  They hang on one branch buffer of the tree,
  ``clkbuf_3_7__f_clknet_clk_spine_0_1_1_regs`` (BUFx12f, fanout 24),
  rather than on a leaf (read in a session on sign-off's layout and
  typical parasitics).
- Power reads 94.1 mW, against 147.9 mW on run signoff-top-3. The cause of
  the difference was not looked into.
- The flow's own shift sessions (the shift hold stage, the final report)
  do not see the miss behind the clock gate: the kit's ICG view has a
  falling-only arc whose condition OpenSTA lets disable the default arc,
  so with SE held at 1 the gated registers go untimed, while sign-off
  reads a copy of the sequential views without that condition. In a flow
  session on sign-off's layout and typical parasitics with the kit's views,
  the port budgets counted from ``u_pass.coef_address[0]`` and the worst
  shift hold read +1.0 ps, where sign-off counted from a gated register,
  ``u_corner_turn.g_lane[2].g_slot[2].bank_q[38]``.

The project's own checks on it
------------------------------

``scripts/check_flat_timing.py``, ``check_clock_tree.py``,
``check_gray_bus.py`` and ``check_cell_mix.py`` ran on this run's folder,
with the partition's folder of run signoff-lane-5. Their lines::

   FAIL func slow: setup -124.8 ps at u_lane2/pass_a[5]$_DFF_P_/D from u_pass.current_slot[1]$_SDFFE_PN0P_/QN, total -3474.2 ps
   FAIL shift slow: hold -86.5 ps at u_lane3/u_buffer_read.u_write_sync.stage[5]$_DFF_P_/D from u_lane3/u_buffer_write.write_gray[5]$_SDFFE_PN0P_/QN, total -8496.9 ps
   FAIL shift fast: hold -48.8 ps at u_lane0/u_buffer_write.u_read_sync.stage[4]$_DFF_P_/D from u_lane0/u_buffer_read.read_gray[4]$_SDFF_PN1_/QN, total -13042.0 ps
   CHECK FAIL
   FAIL clocks slow: core_clk 26235 sinks, insertion 601.2 ps at u_lane3/u_buffer_read.word[0]$_DFF_P_/CLK, skew 73.9 ps down to u_corner_turn.g_lane[3].g_slot[1].read_q$_SDFF_PN0_/CLK: insertion over 600 ps
   CHECK FAIL

The Gray pointer check passed (``CHECK PASS``); the arrival spreads that
it printed, per bus and corner, were::

   gray slow: write pointer arrivals spread 9.4 ps, u_buffer_read.u_write_sync.stage[5]$_DFF_P_/D to u_buffer_read.u_write_sync.stage[0]$_DFF_P_/D
   gray slow: read pointer arrivals spread 18.5 ps, u_buffer_write.u_read_sync.stage[4]$_DFF_P_/D to u_buffer_write.u_read_sync.stage[6]$_DFF_P_/D
   gray fast: write pointer arrivals spread 5.5 ps, u_buffer_read.u_write_sync.stage[5]$_DFF_P_/D to u_buffer_read.u_write_sync.stage[1]$_DFF_P_/D
   gray fast: read pointer arrivals spread 16.1 ps, u_buffer_write.u_read_sync.stage[4]$_DFF_P_/D to u_buffer_write.u_read_sync.stage[6]$_DFF_P_/D

The cell mix check passed: ``rxc_top: 23384 cells: LVT 7886
(33.7%), RVT 15498 (66.3%), SLVT 0 (0.0%)``. The scan shift simulation
was not run on this layout.

Flat timing misses on the same func path as the sign-off, 50 ps deeper
(the partition's input path), and in shift inside the partitions, between
the Gray pointers' sides (-86.5 ps, against -705.0 ps on run top-route-8
before the scan trunk). The tree's skew (73.9 ps) is within 100 ps; its
insertion misses 600 ps by 1.2 ps, at partition 3's registers. The lane
clocks read 295.7 ps of insertion and 27.6 ps of skew at the slow corner.
