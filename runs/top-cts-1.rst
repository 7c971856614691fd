rxc_top clock tree 1: designed core tree on the partition's early views
=======================================================================

The top was synthesized, placed and given its clock tree on the early views
that the partition flow writes once its own tree exists
(``make top-cts TOP_LANE_VIEWS=build/flow/rxc_lane/cts_views``). The
placement on these views gave WNS -0.6 ps at the slow corner with ideal
clocks. Every figure here rests on the partition's abstract and on the
memories' typical-only views, so it is an estimate until the routed
partition's views are read.

Tree
----

``core_clk`` passes the scan clock mux ``u_core_clock_mux`` and a root
buffer beside it. From there two branches run:

- the partition trunk, an H-tree of BUFx12f buffers in the strip north of
  the partitions, with a BUFx4 beside each partition's ``core_clk`` pin;
- the register spine, a binary tree of eight taps at mid height of the band
  above the partitions. Each top register and clock gate hangs on the tap
  nearest it in x, and the tree builder builds only below the taps and the
  63 clock gates (``clock_tree_synthesis -clk_nets``).

The 15 memories and the partitions are taken off the root net before the
tree builder runs. Each memory is fed after it by a buffer beside its clock
pin, driven from the input of the nearest last stage of the register tree.
The branches are then balanced by chains of BUFx2: the registers into a
45 ps window below the latest last stage, and the partitions' registers
(pin arrival plus their own insertion from ``rxc_lane_slow.lib``, 208.8 to
259.1 ps) centred on it. The lane clocks need no buffer: port to pin is
15.8 ps at the slow corner.

A stock ``clock_tree_synthesis`` on the netlist of run top-place-2 had
clocked the top's registers from 418 to 622 ps at the slow corner, the
memories on a macro tree of their own. The first version of the balancing
delayed a subtree's root by what its shallow last stages allowed and pushed
its deep ones 40 ps late (492 to 595 ps, skew 103.6 ps). The balancing now
bounds each delay by the latest last stage anywhere below it.

From ``5_cts.rpt``, after repair (ps)::

   core_clk   slow  top registers 4688   488.6 to  554.7, mean  514.9
   core_clk   slow  partition pins   4   293.7 to  294.0, own insertion  208.8 to  259.1, registers  502.5 to  553.1
   core_clk   slow  insertion  554.7  skew   66.1 (top and partition registers)
   core_clk   fast  insertion  344.7  skew   48.2 (top and partition registers)
   slow  setup WNS 1.6 ps, TNS 0.0 ps  hold WNS 19.9 ps, TNS 0.0 ps
   fast  setup WNS 208.4 ps, TNS 0.0 ps  hold WNS 6.5 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - stock tree
     - first balancing
     - this run
   * - top registers (ps)
     - 418 to 622
     - 492 to 595
     - 489 to 555
   * - insertion, core_clk (ps)
     - 622
     - 595.1
     - 554.7
   * - skew, top and partitions (ps)
     - not measured
     - 103.6
     - 66.1
   * - setup WNS (ps)
     - not repaired
     - -10.2
     - +1.6
   * - hold WNS, fast (ps)
     - not repaired
     - +7.4
     - +6.5

Repair
------

After the tree the SDC is read again, so that the port budgets count from
the mean register arrival. Setup repair fixed 915 endpoints. Hold repair
found 3,884 endpoints and inserted 4,948 buffers, most of them on scan
chain links (the worst was ``u_pass.pending_valid_q`` SI at -93.7 ps). The
scan flops' SI checks carry no case condition, so the func constraints time
the shift paths too. The cell count rose from 17,712 to 23,935.

The corner-turn paths from ``u_pass.current_slot`` into ``mx_a`` and
``mx_b`` close with the tree and the repair (worst +4.3 ps at
``u_lane1/mx_b[16]``), so the RTL was left unchanged.

Not checked: routed parasitics, shift mode with its own constraints (the
final stage reports it), three max slew violations left on data nets, and
the partition's routed views.

Flow state
----------

The run used the working copies of the top's scripts on top of commit
faa2b70, with the M6 to M7 cut pitch of the grid at {0.34 0.08} and the
partition's early views. ``flow/common/scan.tcl`` changed after this run
(the chain's end now keeps the port's buffer), so every stage of the top is
out of date and runs again from the floorplan, now on the routed
partition's views in ``build/flow/rxc_lane``.
