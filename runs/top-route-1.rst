rxc_top routing 1: global route and partition pins off the tracks
===================================================================

This run routes the database of run top-cts-1 (partition early views, see
``top-cts-1.rst``), signal nets on M2 to M7 and clock nets on M4 to M7, the
partitions as hardened blocks. The figures rest on the partition's abstract
and on the memories' typical-only views and are estimates.

Global route
------------

With the layer adjustment of 0.25 used in placement, the router needed 28
minutes of extra iterations before its overflow cleared; at 0.15 it needed
seven. Both ended with no overflow::

   Total          9127919        737499            8.08%             0 /  0 /  0

The timing on the global routes' estimate was far worse than on placement's.
At 0.25 the stage report read::

   slow  setup WNS -1301.1 ps, TNS -1022866.1 ps  hold WNS -326.0 ps, TNS -50350.5 ps

and at 0.15::

   slow  setup WNS -284.4 ps, TNS -388660.7 ps  hold WNS -40.9 ps, TNS -227.6 ps
   fast  setup WNS 89.2 ps, TNS 0.0 ps  hold WNS -71.3 ps, TNS -9555.2 ps

The worst paths were ones that met on the placement estimate (from
``u_result.pushing_q`` into the result FIFO, from ``u_corner_turn.write_slot``
into the memories of lane 0). A repair on that estimate was started at 0.25
and stopped: it began at -557 ps over 2,975 endpoints. The stage now leaves
repair out and judges timing on the extracted layout.

Detailed route
--------------

The first detailed route stopped in pin access::

   [ERROR DRT-0073] No access point for u_lane0/core_rst_n (rxc_lane).

The partition's pins sit 0.012 um past a multiple of the 0.048 um M5 pitch
in its own frame, as do the top's M5 tracks, so a partition whose x is not a
multiple of 0.048 um has every pin half a track off. Lanes 0 and 2 were at
11.880 and 376.920 um (snapped to the 0.054 um site only). The route stage
now moves each partition by its pins' remainder (24 nm here) before routing,
and the floorplan places the partitions on a 0.432 um grid, a whole number
of sites and of tracks, so that the move is not needed in a new run. The
floorplan change was checked in a floorplan run of its own (partitions at
12.096, 194.400, 377.136 and 559.440 um), not through routing.

With the partitions on the tracks, pin access passed, and the first
iteration of detailed routing stopped in the pin column of lane 0's
corner-turn memories::

   [ERROR DRT-0255] Maze Route cannot find path of net u_corner_turn.g_lane\[0\].g_slot\[0\].read_data\[10\] in worker of routeBox ( 95760 95760 ) ( 99750 99750 ).
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_clk_u_corner_turn.g_lane\[0\].g_slot\[0\].u_ram.u_macro in worker of routeBox ( 95760 103740 ) ( 99750 107730 ).

Six nets failed, all between x = 95.8 and 99.8 um, the east edge of lane 0's
three memories (mirrored, pins facing east). That column stands right over
lane 0's ``core_clk`` pin, where the partition trunk's leaf buffer, the
memories' clock buffers and the hold buffers on the memories' inputs (50 ps
each) share the 6.48 um pin channel. This cause is not confirmed. The other
lanes' memories are moved off their partition's centre by the coefficient
memories or face west.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - global route, adjustment 0.25
     - overflow 0 after 28 minutes of extra iterations
   * - global route, adjustment 0.15
     - overflow 0 after seven minutes
   * - setup / hold at global route, slow (ps)
     - -284.4 / -40.9
   * - detailed route, partitions off the tracks
     - DRT-0073 in pin access
   * - detailed route, partitions on the tracks
     - DRT-0255 on six nets at lane 0's memories

Open: a detailed route with no markers, the stage's write of
``5_route.odb``, the final stage, the GDS and the routed picture. The next
try should widen lane 0's memory pin channel or move that column off the
partition's clock pin, and check the hold buffer count at the memory inputs
first.

Flow state: working copies on top of commit faa2b70, partition early views,
``flow/common/scan.tcl`` as before its change. The route stage ran outside
make on ``5_cts.odb`` of run top-cts-1, because the change to ``scan.tcl``
had made every top stage out of date.
