rxc_top sign-off 1: the first whole run, on run top-route-4
===========================================================

Run signoff-top-1 is ``signoff run signoff/rxc_top.toml -j 6`` on the final
database, netlist and GDS of run top-route-4 (flow of commit cd8fd5b, the
sign-off configuration of commit c4db3d4), with the partition's run
signoff-lane-5 beside it. Its drc check ran on 270 windows for 95 minutes,
so the layout and timing checks were also run on their own, with the same
configuration
(``signoff run --only placement,macros,routing,power,ir,corners,parasitics,
slack,clocks,electrical,sdc,constrained,exceptions,levels,goals``, run
signoff-top-1t, its own folder). Lines as the tool printed them::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        20 of 20 items passed
   FAIL  equiv        5 of 6 items passed
           fail macros: 13 of 2501 macro inputs differ from the synthesised netlist: u_corner_turn.g_lane[3].g_slot[2].u_ram.u_macro/clk, ...
   PASS  coverage     4 of 4 items passed
   FAIL  gatesim      12 of 24 items passed
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL window 0 does not match
   FAIL  crossings    2 of 3 items passed
           fail reset/core_rst_n: core_rst_n reaches u_lane0.core_rst_n, which is no flip-flop, ...
   FAIL  rtl          4 of 6 items passed
           error registers: 2 of 4702 registers' next states are undecided, with differences elsewhere: u_pass.pending_q[2], u_window.base_q[0]
           fail macros: 13 of 2501 macro inputs differ from the RTL
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   (signoff-top-1t)
   PASS  placement    4 of 4 items passed
   ERROR power        0 of 1 items passed
           error run: the workload test=workload fails on the final netlist: BENCH FAIL window 0 does not match
   ERROR ir           0 of 1 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 37 pins over; worst _17122_/Y 0.4643 ns (at most 0.32), _16997_/Y 0.458 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        32 of 42 items passed
           fail setup/func/SS: -0.035007 ns (at least 0), u_result.pushing_q$_SDFF_PN0_/QN to u_result.g_entry[36].data_q[11]$_DFF_P_/D; 413 of 11894 endpoints miss, by 4.598 ns in all
           fail hold/func/FF: -0.042983 ns (at least 0), scan_in[14] to u_lane3/scan_in[2]; 8 of 11886 endpoints miss, by 0.1059 ns in all
           fail output_hold/shift/SS: -0.51629 ns (at least 0), u_lane0/scan_out[0] to scan_out[0]; 4 of 84 endpoints miss, by 2.002 ns in all
           fail hold/shift/FF: -0.074181 ns (at least 0), scan_in[14] to u_lane3/scan_in[2]; 21 of 11886 endpoints miss, by 0.4997 ns in all
   PASS  corners      11 of 11 items passed
   FAIL  clocks       7 of 10 items passed
           fail port_skew/func/SS/core_clk: 0.051342 ns (at most 0.04705), u_command.write_index_q$_SDFF_PN0_/CLK at 0.6281, mean 0.5768; 3 of 219 port registers over
           fail slew/func/TT: 232.08 ps (at most 60), u_result.stage_q[2][58]$_DFF_P_/CLK; 21 of 4688 pins over
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          27 of 27 items passed
   PASS  constrained  19 of 19 items passed
   (signoff-top-1 again)
   PASS  macros       19 of 19 items passed
   PASS  routing      5 of 5 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/M8.S.5: 1 of 'Min. spacing between two M8' edges, when one of the edges is >= 80 nm and < 120 nm : 80nm' at (646.57, 143.00) in rxc_top; stock blocks have none
           note: the deck ran on 270 of the die's 1350 windows; --seed draws others
           note: 204028 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for rxc_top: run once with --record, and commit it
   SIGNOFF FAIL rxc_top (not signed off): 19 passed; failed: gatesim, equiv, rtl, crossings, power, ir, drc, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The checks of signoff-top-1t gave the same lines as those of signoff-top-1.

Diagnosis
---------

- equiv, rtl, gatesim, power, ir: one cause. The tree stage hung each
  memory's clock pin beside the nearest leaf of the register tree, which
  for 13 of the 15 memories was a leaf under the memory's own bank gate,
  while the RTL clocks the memories with the core clock. The final netlist
  therefore loses memory writes (window 0's words read 0), every gate-level
  test fails, and the workload that power and ir need cannot run. The stage
  now takes only ungated leaves (commit 80b41c1, run top-cts-10); the
  layout has not been rebuilt with it. The two undecided registers of rtl
  lie behind those memories' read data.
- crossings: the resets reach the partitions' reset pins raw, which the
  partitions synchronize inside. An ``other`` entry with that reason was
  added after the run (commit 80b41c1) and has not been run.
- slack, func: setup -35.0 ps on the result FIFO's writes (as the flow's
  final report read), and hold -43.0 ps at the fast corner from the top's
  scan inputs 14 and 15 into partition 3's scan inputs. The flow repairs
  hold on the partitions' view, whose scan-input hold arcs these ports
  reach with no register between.
- slack, shift: the four ports of the partitions' lane chains miss output
  hold by up to 516.3 ps, and scan inputs into the partitions hold by up to
  83.0 ps: see ``top-route-4.rst``. No stage of the top repairs hold in
  shift.
- clocks: 21 of the result stream's stage registers see 232.1 ps of clock
  slew at the typical corner: in this tree (before the gates were split by
  tap) the stage gate drove registers over 400 um. Three port registers lie
  4.2 ps beyond the port skew limit.
- drc: one M8 spacing marker in the top's grid, at (646.57, 143.00) um,
  not yet read against the grid's M8 straps; the deck ran on a fifth of
  the die's windows.
- record: the top has no row in ``runs/signoff.csv`` yet.
- electrical: 37 pins over the 320 ps slew limit at the slow corner, the
  worst 464.3 ps; the flow's final report had counted 37 as well, and
  repair after global route had left 22.

The project's own checks on this run
------------------------------------

- Scan shift (``make scan-shift`` on the final netlists): ``SCAN PASS``;
  all 18 top chains and the partitions' chains flushed in both polarities
  (3,796 shift cycles; partition chains of 3,219, 1,793 and 1,794 flip-flops,
  top chains of 2,343).
- Cell mix (``make check-cells``): ``CHECK PASS``; the top's 23,047 cells
  are 30.4% LVT, 69.6% RVT and no SLVT.
- Clock trees (``scripts/check_clock_tree.py --top`` on run
  signoff-top-1t's folder): ``CHECK FAIL``::

     FAIL clocks slow: core_clk 26235 sinks, insertion 750.8 ps at u_lane2/u_buffer_read.word[0]$_DFF_P_/CLK, skew 171.4 ps down to u_result.stage_q[1][1]$_DFF_P_/CLK: insertion over 600 ps, skew over 100 ps
     FAIL clocks fast: core_clk 26235 sinks, insertion 463.8 ps at u_lane2/pass_coef[63]$_DFF_P_/CLK, skew 115.4 ps down to u_window.entry_q[0][19]$_DFFE_PP_/CLK: skew over 100 ps

  The top's own registers lie at 579.4 to 683.2 ps and the partitions' at
  688.0 to 750.8 ps at the slow corner. Each lane clock, from its partition
  pin, reaches its 3,223 sinks with 296.7 ps of insertion and 27.7 ps of
  skew (targets 350 ps and 80 ps), which passes.
- Flat timing (``scripts/check_flat_timing.py --top`` on run
  signoff-top-1t's folder, with the partition's run signoff-lane-5):
  ``CHECK FAIL``::

     FAIL func slow: setup -200.4 ps at u_lane3/pass_bin[2]$_DFF_P_/D from u_pass.mx_bin[2]$_DFF_P_/QN, total -7166.2 ps
     FAIL func fast: hold -15.1 ps at u_lane0/pass_bin[1]$_DFF_P_/D from u_pass.mx_bin[1]$_DFF_P_/QN, total -137.1 ps
     FAIL shift slow: hold -853.5 ps at u_lane3/u_buffer_read.u_write_sync.stage[5]$_DFF_P_/D from u_lane3/u_buffer_write.write_gray[5]$_SDFFE_PN0P_/QN, total -157764.7 ps
     FAIL shift fast: hold -519.2 ps at u_lane3/u_buffer_read.u_write_sync.stage[2]$_DFF_P_/D from u_lane3/u_buffer_write.write_gray[2]$_SDFFE_PN0P_/QN, total -103748.3 ps

  Flat timing sees what the partition's view hides: on this tree the
  partitions' registers are clocked up to 699 ps and the top's from 541 ps
  (``6_final.rpt``), so paths from the top into the partitions lose the
  difference. In shift, both clocks of a partition are the scan clock, but
  its lane side enters at the ``lane_rclk`` port while its core side comes
  through the top's tree, about a nanosecond later at the slow corner, so
  the Gray pointer's synchronizers are timed as one domain with that skew.
  The tree of run top-cts-10 brings the partitions and the top within
  87 ps; the shift skew needs the scan clock buffering noted in
  ``top-route-4.rst``.
