rxc_top clock tree 3: a cloned clock gate without a tree
========================================================

Run top-cts-3 rebuilt the top from its floorplan with every memory pin
channel at 10.8 um and the partition's views of run lane-final-3. The clock
tree stage stopped in its balancing step::

   clock: 531 leaf buffers on the register tree
   clock: latest last stage 1667.8 ps, 82 delay buffers ahead of the partitions at the slow corner
   clock: 776 delay buffers at most 30 stages above the last, target 1622.8 ps at the slow corner
   Error: cts.tcl, 313 clock: no spine above clk_delay_141

Every other last stage lay at 485 to 494 ps. The tree was written before
balancing and timed: the late stage is a clone of the result stream's stage
gate, ``clone_1_u_result.u_stage_gate.u_icg``, fed by a clone of a spine
buffer, and it drives 256 flip-flops with no buffer between (3.0 ns of slew
at the slow corner)::

   1   2.2   12.8   67.9  467.8 ^ clone_1_clk_spine_0_0_1/Y (BUFx12f_ASAP7_75t_L)
 256 190.6 3012.2 1124.9 1592.7 ^ clone_1_u_result.u_stage_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

Neither clone is in the placed database, so the tree builder made them. The
stage names every clock gate's output net to the tree builder before it
runs, so the clone's net, which did not exist then, got no tree. Run
top-cts-2 had no clone, because its placement spread that gate's flops less.

Fix: after the tree builder, any clock gate whose output net was not named
gets a tree of its own in a second pass (run top-cts-4).

Run top-cts-4
-------------

The partition's views changed with run lane-final-4, so the top was
synthesized and placed again before the tree. The tree builder again cloned
the same clock gate, and the second pass stopped at once::

   clock: 1 gated nets of cloned clock gates get a tree: clonenet_1_u_result.stage_clk
   [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

A second call of the tree builder in one session fails in its delay
characterization, so the stage has no tree for the top. Not tried yet: a
buffer tree on the clone's net from the resizer (``repair_clock_nets``), or
placing the result stream's stage flip-flops closer together so that the
tree builder does not clone their gate.

Run top-cts-5
-------------

The stage now buffers such a net itself: a BUFx12f after the cloned gate,
and a BUFx8 at the centre of each group of 16 sinks taken in order of x. On
the placement of top-cts-4 the tree then met its targets on the placement
estimate, and the balancing needed few delay buffers (``5_cts.rpt``)::

   clock: clonenet_1_u_result.stage_clk of the cloned gate clone_1_u_result.u_stage_gate.u_icg: 256 sinks in groups of 16
   core_clk   slow  insertion  561.1  skew   70.0 (top and partition registers)
   core_clk   fast  insertion  351.3  skew   53.5 (top and partition registers)
   slow  setup WNS -13.7 ps, TNS -71.0 ps  hold WNS 11.4 ps, TNS 0.0 ps
   fast  setup WNS 204.4 ps, TNS 0.0 ps  hold WNS 8.1 ps, TNS 0.0 ps
   max slew violations 2, max capacitance violations 0

The worst setup path runs 23 levels from ``u_command.read_index_q`` to
``u_result.dropped_q[5]``. The run stopped after the tree; the route, the
final stage and the GDS of this database were not run. All figures rest on
the partition's views of lane-final-4 and the memories' typical-only views.
