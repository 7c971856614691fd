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
