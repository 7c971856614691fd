rxc_top sign-off 2: the whole run on run top-route-7
====================================================

Run signoff-top-2 is ``signoff run signoff/rxc_top.toml -j 6 --record`` on
the final database, netlist and GDS of run top-route-7 (flow of commit
613ab3d, whose configuration carries the crossing entries of that commit),
with the partition's run signoff-lane-5 beside it. It took 7,928 s, the drc
check most of it, on 270 of the die's 1,350 windows. ``--record`` wrote the
top's 15 figures to ``runs/signoff.csv``. Lines as the tool printed them
(notes shortened where marked)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 80 s
   PASS  structure    6 of 6 items passed, 90 s
   PASS  design       14 of 14 items passed, 96 s
   FAIL  equiv        6 of 7 items passed, 105 s
           fail pending/*: nothing fails under the pending row rxc_top:equiv: remove the row
   PASS  bench        20 of 20 items passed, 219 s
   PASS  coverage     4 of 4 items passed, 231 s
   FAIL  gatesim      24 of 25 items passed, 290 s
           fail pending/*: nothing fails under the pending row rxc_top:gatesim: remove the row
   FAIL  rtl          7 of 8 items passed, 368 s
           fail pending/*: nothing fails under the pending row rxc_top:rtl: remove the row
           note: not a full proof: 2 of 16640 compare points rest on 20000 random cycles (u_pass.pending_q[2], u_window.base_q[0])
   PASS  mutants      2 of 2 items passed, 646 s
   FAIL  power        7 of 8 items passed, 1619 s
           fail pending/*: nothing fails under the pending row rxc_top:power: remove the row
   PASS  crossings    4 of 4 items passed, 1895 s
           note: listed with a reason, and not verified: other/core_rst_n
   PASS  parasitics   3 of 3 items passed, 2081 s
   OPEN  electrical   7 of 13 items passed, 2082 s
           fail slew/func/SS: 41 pins over; worst _16350_/A1 0.4763 ns (at most 0.32), place8335/Y 0.4616 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst _16350_/A1 0.3824 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst _16350_/A1 0.3409 ns (at most 0.32)
           (the same three in shift)
   PASS  corners      11 of 11 items passed, 2082 s
   OPEN  slack        32 of 42 items passed, 2082 s
           fail setup/func/SS: -0.039163 ns (at least 0), u_result.pushing_q$_SDFF_PN0_/QN to u_result.g_entry[33].data_q[30]$_DFF_P_/D; 288 of 11907 endpoints miss, by 4.009 ns in all
           fail hold/func/SS: -0.033921 ns (at least 0), scan_in[5] to u_lane1/scan_in[1]; 7 of 11899 endpoints miss, by 0.129 ns in all
           fail hold/func/TT: -0.04815 ns (at least 0), scan_in[5] to u_lane1/scan_in[1]; 7 of 11899 endpoints miss, by 0.2509 ns in all
           fail hold/func/FF: -0.052572 ns (at least 0), scan_in[5] to u_lane1/scan_in[1]; 41 of 11899 endpoints miss, by 0.51 ns in all
           fail output_hold/shift/SS: -0.41664 ns (at least 0), u_lane0/scan_out[0] to scan_out[0]; 4 of 84 endpoints miss, by 1.603 ns in all
           fail hold/shift/SS: -0.092174 ns (at least 0), scan_in[5] to u_lane1/scan_in[1]; 8 of 11899 endpoints miss, by 0.539 ns in all
           fail output_hold/shift/TT: -0.32174 ns (at least 0), u_lane0/scan_out[0] to scan_out[0]; 4 of 84 endpoints miss, by 1.236 ns in all
           fail hold/shift/TT: -0.090533 ns (at least 0), scan_in[5] to u_lane1/scan_in[1]; 12 of 11899 endpoints miss, by 0.6233 ns in all
           fail output_hold/shift/FF: -0.2689 ns (at least 0), u_lane0/scan_out[0] to scan_out[0]; 4 of 84 endpoints miss, by 1.036 ns in all
           fail hold/shift/FF: -0.085582 ns (at least 0), scan_in[5] to u_lane1/scan_in[1]; 47 of 11899 endpoints miss, by 0.8947 ns in all
   PASS  placement    4 of 4 items passed, 2172 s
   PASS  constrained  19 of 19 items passed, 2993 s
   FAIL  clocks       10 of 11 items passed, 2994 s
           fail pending/*: nothing fails under the pending row rxc_top:clocks: remove the row
   PASS  exceptions   3 of 3 items passed, 2994 s
   PASS  sdc          27 of 27 items passed, 2998 s
   PASS  lvs          7 of 7 items passed, 3558 s
   PASS  grid         7 of 7 items passed, 3855 s
   OPEN  ir           0 of 2 items passed, 4420 s
           fail drop/VDD: 2.5383 % (at most 2), 17.8 mV at u_corner_turn.g_lane[1].g_slot[1].u_ram.u_macro (274.876, 135.024)
           fail drop/VSS: 2.8817 % (at most 2), 20.2 mV at u_corner_turn.g_lane[2].g_slot[2].u_ram.u_macro (468.412, 150.144)
           note: static, with ideal supplies: VDD at the 87 points of power.sources; VSS at the 90 points of power.sources
   PASS  macros       19 of 19 items passed, 5039 s
   PASS  routing      5 of 5 items passed, 5277 s
   OPEN  drc          3 of 4 items passed, 7928 s
           fail rule/M8.S.5: 1 of 'Min. spacing between two M8' edges, when one of the edges is >= 80 nm and < 120 nm : 80nm' at (646.57, 143.00) in rxc_top; stock blocks have none
           note: the deck ran on 270 of the die's 1350 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row rxc_top:record: remove the row
   figures: ... power_mw=147.86 period_ns=0.941 setup_slack_ns=-0.039163 hold_slack_ns=-0.41664 ...
   SIGNOFF FAIL rxc_top (not signed off): 20 passed; failed: gatesim, equiv, rtl, power, clocks, record; open: ir, drc, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

Reading
-------

Six checks failed only because their pending rows no longer had a miss
under them: with the memories on ungated leaves, equivalence, the RTL
comparison and the gate-level benches pass, and the power check reads
147.86 mW; the clock slew and port skew misses of run signoff-top-1 are
gone with the split gates; and ``--record`` wrote the record. Those rows
were removed from ``signoff/pending``. The run was not repeated after
that, so no run has yet shown the verdict that the remaining rows give.

The four open checks:

- slack: see ``top-route-7.rst``; func setup is the result FIFO's
  writes inside the top, func hold the scan inputs of partition 1, which
  are budgeted from the top's registers' mean arrival and now meet the
  partitions' registers about 100 ps later; shift misses are the
  lane-chain ports (no shift-mode repair in this flow).
- electrical: 41 pins over 320 ps at the slow corner, mostly on nets of the
  placement stage's buffers (``place8335``); the flow's final report had
  counted 41 too.
- ir: 2.54% and 2.88% against 2.0%, at the corner-turn memories of lanes 1
  and 2, the small memories that stand in single columns beside the
  partitions' channel.
- drc: the M8 pair of the grid stage; the same pair stands at lane 1's
  column, outside the windows drawn. The grid stage removes the VDD strip
  of each pair since commit 9fe9b1c.

Own checks
----------

``make own-checks`` and ``make scan-shift`` ran in the run's build folder
on this sign-off folder and the final databases:

- flat timing: FAIL. func slow setup -83.8 ps at
  ``u_result.entries_q[4]`` from ``res_ready``, func fast hold -25.9 ps at
  ``u_lane1/pass_coef[7]``; shift hold -741.5 ps (slow) inside partition
  3, from the write pointer's Gray register to its synchronizer, whose two
  sides take ``lane_rclk3`` at the port and the top's tree in shift.
- clock tree: FAIL. core_clk 606.5 ps insertion and 173.7 ps skew at the
  slow corner, 123.6 ps skew at the fast; the lane clocks 297.9 ps and
  27.7 ps at most (slow).
- Gray buses: PASS. Cell mix: PASS (rxc_top 22,524 cells, SLVT 0.0%).
- scan shift: SCAN PASS at both levels (the partition's 4 chains, 148 s;
  the top's 18 chains through the partitions, 395 s).
