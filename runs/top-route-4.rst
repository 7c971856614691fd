rxc_top route 4: the widened channel, memories on the M4 tracks
================================================================

Run top-route-4 rebuilt the top from its floorplan (commit cd8fd5b) with
the three fixes of ``top-grt-1.rst``: the gap between the partitions and
the memory row at 21.6 um, every memory on a multiple of 2.16 um, and hold
repair with the kit's delay cells freed. The partition's views are those of
lane-final-4. Routing ran at eight threads, the other stages at four.

Placement (``4_place.rpt``)::

   setup slow: WNS -1.8 ps, TNS -1.8 ps
   cell area 66899.8 um2, core 127824.0 um2, utilization 52.3%
   cells 17918 (taps 10105 apart): flops 4688 (scan 4686), buffers 3408, inverters 1860

Clock tree (``5_cts.rpt``): timing met on the placement estimate, but the
tree missed the specification's insertion of 600 ps::

   core_clk   slow  insertion  677.5  skew   96.4 (top and partition registers)
   slow  setup WNS -19.2 ps, TNS -103.4 ps  hold WNS 13.7 ps, TNS 0.0 ps
   fast  setup WNS 200.1 ps, TNS 0.0 ps  hold WNS 6.4 ps, TNS 0.0 ps

Hold repair placed 3,740 HB4xp67 delay cells, against 5,415 BUFx2 in run
top-cts-5; chains ending at scan inputs are still the most (2,915). Why the
tree came out late, and its fixes, are in ``top-cts-6.rst``.

Global route (``5_1_grt.rpt``): the router needed one extra iteration and
18 s, against 20 iterations and 6 minutes with the narrow gap, and read::

   before repair: setup slow WNS -115.8 ps, hold slow WNS 13.2 ps, fast WNS -21.9 ps, slew violations 104
   after repair, on the old routes' estimate:  setup slow WNS -22.9 ps (TNS -87.0 ps), hold slow WNS 13.3 ps, fast WNS 10.0 ps

The routing stage routed the repaired placement afresh, again in 17 s, and
read ``setup WNS -116.2 ps`` and ``hold WNS -13.0 ps`` (fast): repair on the
first routes' estimate had not held once the changed nets were routed. The
run went on to detailed routing with ``ROUTE_ANYWAY=1`` as the first whole
pass of the top.

Detailed route (``5_route.rpt``): 8,469 markers after the first iteration,
1,798 after the second (47 minutes), 1,389 after the third, 6 after the
fourth, and none at the end, in about 2 h 10 min at eight threads::

   detailed route: 0 violation markers

Final stage (``6_final.rpt``), extracted, on the partition's views; the
filler cells (1,958,763) are counted in its cell figures::

   func: timing, extracted
   slow  setup WNS -35.0 ps, TNS -4598.2 ps  hold WNS -30.5 ps, TNS -58.9 ps
   fast  setup WNS 192.0 ps, TNS 0.0 ps  hold WNS -43.1 ps, TNS -106.5 ps
   max slew violations 37, max capacitance violations 0
   core_clk   slow  insertion  699.1  skew  158.3 (top and partition registers)
   core_clk   fast  insertion  435.0  skew  108.7 (top and partition registers)
   shift: timing, extracted
   slow  setup WNS 332.0 ps, TNS 0.0 ps  hold WNS -527.6 ps, TNS -2242.3 ps
   fast  setup WNS 597.1 ps, TNS 0.0 ps  hold WNS -337.7 ps, TNS -1649.7 ps

Setup at the slow corner came out 81 ps better than at global route, on
the result FIFO's write paths from ``u_result.pushing_q``. The GDS was
merged (``6_final.gds``, 271 MB) with the partition's GDS and empty
memory cells.

Shift-mode hold was read path by path in a session with the shift
constraints and the extracted parasitics. The worst endpoints are the
four ports ``scan_out[0]``, ``[4]``, ``[8]`` and ``[12]`` (-527.6 to
-495.0 ps at the slow corner), then the partitions' scan inputs 1 to 3
(-71.7 ps at most) and three registers of the result stream (-20.4 ps at
most). The ports carry each partition's chain 0, which runs on its lane
clock: in shift that clock enters at the ``lane_rclk`` port, 12 ps from
the partition pin, while the ports' budgets count from the register
nearest the mean arrival of ``scan_clk`` in the top's tree, at 994 ps. That
tree is late in shift because ``scan_clk`` reaches the root mux through
three small buffers that repair placed on it as a data net (BUFx5, BUFx2,
BUFx2: 400 ps at the slow corner). No stage of the top repairs hold in
shift mode. Both are fixes for the next pass: a clock buffer chain on the
scan clock's way to the root mux, and a hold repair under the shift
constraints.
