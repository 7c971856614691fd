rxc_top clock tree 6 to 9: the result stream's stage gate
=========================================================

Runs top-cts-6 to top-cts-9 ran the tree stage alone, outside make, on the
placement of run top-route-4 (``4_place.odb``), each with one more change,
to bring the tree under the specification's 600 ps of insertion and 100 ps
of skew at the slow corner. Figures are from each run's ``5_cts.rpt`` after
repair, on the placement estimate.

Reading run top-route-4's tree: the latest registers before balancing were
the result stream's stage registers, at 637 to 662 ps. Their clock gate,
``u_result.u_stage_gate.u_icg``, drives 256 registers that lie along the
channel above the partitions from x = 131.5 to 538.0 um; the placer had put
the gate at x = 115.0 um, so it hung on spine tap 1 while most of its
registers lay under tap 5, and its clock net ran about 200 um through three
buffers that repair_design added (``max_length``, ``wire``). The balancing
then added delay buffers counted at 14 ps each, while a BUFx2 in a chain
took 19 to 21 ps on the placement estimate: a tap 240 ps early got 19 of
them, and its three registers came 86 ps after the target.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - latest last stage before balancing (ps)
     - insertion, slow (ps)
     - skew, slow (ps)
     - setup WNS slow (ps)
     - hold WNS slow / fast (ps)
   * - top-route-4
     - none (tree of commit cd8fd5b)
     - 636.4
     - 677.5
     - 96.4
     - -19.2
     - +13.7 / +6.4
   * - top-cts-6
     - spine at the flip-flops' median height; delay buffers counted at 19.5 ps, rounded down
     - 642.3
     - 663.1
     - 111.2
     - -3.5
     - +21.0 / +6.6
   * - top-cts-7
     - each clock gate copied for each further spine tap that its sinks lie under
     - 634.1
     - 642.0
     - 93.4
     - -1.8
     - +21.9 / +6.9
   * - top-cts-8
     - the gate itself moved to the sinks that it keeps
     - 494.2
     - 530.3
     - 126.0
     - -7.3
     - -14.8 / -12.2
   * - top-cts-9
     - where the partitions' trunk alone is later than wanted (29.8 ps), the top's window moves up by that
     - 494.2
     - 530.3
     - 87.7
     - -16.6
     - +21.5 / +7.2

At the fast corner run top-cts-9 read 335.1 ps of insertion and 61.2 ps of
skew. In run top-cts-8 the partitions' registers (472.8 to 530.3 ps) came
after the top's (404.3 to 489.5 ps), since their trunk cannot be made
earlier than 277 ps; run top-cts-9 centres the top's registers on them
(442.5 to 489.5 ps).

Copies of a clock gate have the same clock, enable and test enable inputs
as the gate, so each register keeps its gating condition; the equivalence
check of sign-off judges the final netlist with them.

The stage of run top-cts-9 (commit f0a1e86) was run whole in run top-route-5.

Run top-cts-10
--------------

The first sign-off of the top (on run top-route-4) failed ``equiv``: 13 of
the 15 memories' clock inputs differed from the synthesized netlist. The
stage hangs each memory beside the nearest leaf of the register tree, and
that was mostly a leaf under the memory's own bank gate, while the RTL
clocks the memory with the core clock itself. The stage now takes only
leaves with no clock gate above them (84 of 564). Run top-cts-10, the
stage alone on run top-route-4's placement::

   core_clk   slow  memories        15   458.9 to  480.9
   core_clk   slow  insertion  530.3  skew   86.4 (top and partition registers)
   core_clk   fast  insertion  335.1  skew   60.1 (top and partition registers)
   slow  setup WNS -10.1 ps, TNS -15.1 ps  hold WNS 24.1 ps, TNS 0.0 ps
   fast  setup WNS 189.9 ps, TNS 0.0 ps  hold WNS 7.4 ps, TNS 0.0 ps

Run top-route-5's tree has the same fault; it was stopped in its detailed
route.

Run top-route-6
---------------

Run top-route-6 took the tree stage of commit 80b41c1 (its tree equals run
top-cts-10) through the global-route stage, in run top-route-5's build
folder, on the same placement. From the stage's log::

   global route: setup slow -130.9 ps, hold slow 19.3 ps, fast -13.9 ps, slew violations 68
   global route again: setup slow -83.5 ps, hold slow 20.3 ps, fast 0.6 ps     (after repair_design)
   global route again: setup slow -14.0 ps, hold slow 20.3 ps, fast 0.6 ps     (after repair_timing)
   global route again: setup slow -14.0 ps, hold slow 20.3 ps, fast 0.6 ps     (after a second repair_timing)
   global route again: setup slow -14.0 ps, hold slow 25.1 ps, fast 9.3 ps     (after hold repair)

Its detailed route, final stage and sign-off have not been run.
