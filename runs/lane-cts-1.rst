rxc_lane clock tree 1: trees from the partition pins, repair in both modes
==========================================================================

Run lane-cts-1 is ``make lane-cts`` on the placed database of run
lane-place-3, with the flow's ``cts.tcl``, ``cts_shift.tcl`` and
``clock_report.tcl`` as first written (not yet committed). It builds two
trees. ``core_clk`` is built from its north pin to 5,383 registers and 28
clock gates. ``lane_rclk`` is built from the output of the lane clock mux,
which the south pin drives, to the 3,223 lane-side registers and 48 clock
gates of the buffer. Both use BUFx12f leaves and a BUFx16f root in LVT,
clusters of 20 sinks within 30 um, balanced levels and no non-default rule.
Clock wires are estimated on M5.

Insertion and skew are taken at the register clock pins (clock gates are no
sinks), each pin at the mean of its early and late arrival, as the port
budgets count them. From ``5_cts.rpt``::

   core_clk   slow  registers  5383  insertion  283.5 ps  earliest  250.0 ps  mean  263.9 ps  skew  33.6 ps
   core_clk   fast  registers  5383  insertion  173.5 ps  earliest  142.9 ps  mean  154.7 ps  skew  30.6 ps
   lane_rclk  slow  registers  3223  insertion  262.1 ps  earliest  241.5 ps  mean  249.8 ps  skew  20.6 ps
   lane_rclk  fast  registers  3223  insertion  148.2 ps  earliest  133.6 ps  mean  139.1 ps  skew  14.6 ps

OpenSTA's ``report_clock_latency`` compares the early arrival of one pin with
the late arrival of another, so its skew includes the 5% derates: 79.4 ps on
``core_clk`` and 69.5 ps on ``lane_rclk`` at the slow corner.

The tree builder splits each clock net into a branch for the clock gates and
one for the plain registers, and balances the two with delay buffers (six
BUFx16f on the register branch of ``core_clk``). The deepest gated branch
therefore sets the insertion: three buffer levels above the gate, the ICGx1
and two or three levels below it. Two trial trees on the same database,
outside the flow, did not do better within the specification's skew: SLVT
buffers gave 259.3 ps and 39.5 ps of skew at the slow corner, and clusters
of 30 within 60 um gave 306.9 ps and 61.8 ps. The ``core_clk`` insertion of
283.5 ps is above the aim of 250 ps for the partition, which leaves 316 ps
of the 600 ps budget to the top.

Repair
------

Func mode times every SI pin, because the scan flip-flop's hold check on SI
has no condition, so the func repair covers the scan links as well. Hold was
repaired in func at both corners with a 10 ps
margin, then in shift in a session of its own, because a port keeps the first
reference pin that its input delay was given.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after repair
   * - setup WNS, func, slow (ps)
     - +2.1
     - +1.9
   * - hold WNS, func, slow / fast (ps)
     - -262.4 / -149.4
     - +16.7 / +9.4
   * - hold WNS, shift, slow / fast (ps)
     - -58.0 / -35.3
     - +31.4 / +10.1
   * - hold buffers
     - 0
     - 6,261 (func), 278 (shift)
   * - utilization
     - 58.3%
     - 63.7%

The worst func hold miss was ``scan_in[0]``, whose input delay counts from
the ideal ``lane_rclk`` edge, against the first flip-flop of chain 0 about
260 ps into the tree. Most of the other buffers sit on QN to SI links between
flip-flops under different clock gates. In shift, the 85 misses were the
functional inputs of the lane side, whose budget counts from the mean
``scan_clk`` arrival of all registers.

Open after this run: OpenSTA leaves the flip-flops behind a clock gate whose
SE is held at 1 untimed in shift, so their shift hold rests on the func
repair of the same SI links. Clock pin slew was not measured at the typical
corner.
