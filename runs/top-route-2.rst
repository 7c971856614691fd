rxc_top routing 2: the kernel memory's pin channel
==================================================

Runs top-cts-2 and top-route-2 rebuilt the top from its floorplan with the
corner-turn memories' pin channel widened from 6.48 to 10.8 um, the
stitching fix of commit 1e78595 and the views of the partition's run
lane-final-2. The figures rest on the partition's views and the memories'
typical-only views, and are estimates.

The clock tree met its targets, and repair closed timing on the placement
estimate (``5_cts.rpt``)::

   core_clk   slow  insertion  545.4  skew   72.5 (top and partition registers)
   core_clk   fast  insertion  342.7  skew   54.3 (top and partition registers)
   slow  setup WNS -1.4 ps, TNS -1.4 ps  hold WNS 13.9 ps, TNS 0.0 ps
   fast  setup WNS 206.2 ps, TNS 0.0 ps  hold WNS 4.5 ps, TNS 0.0 ps
   cells 24412 (taps 8930 apart): flops 4688, buffers 9680, inverters 2064, SLVT 0.0%

Global routing ended with no overflow. Its estimate read setup far worse than
placement's, as in run top-route-1, on the result FIFO and the corner-turn
write paths::

   slow  setup WNS -280.3 ps, TNS -348254.6 ps  hold WNS -58.7 ps, TNS -302.1 ps
   fast  setup WNS 142.6 ps, TNS 0.0 ps  hold WNS -80.9 ps, TNS -6739.4 ps

The detailed route passed the corner-turn columns of lane 0, where run
top-route-1 had stopped, and stopped in the first iteration at the pin edge
of the kernel memory, whose channel was still 6.48 um::

   [ERROR DRT-0255] Maze Route cannot find path of net clknet_clk_u_kernel_store.u_ram.u_macro in worker of routeBox ( 414960 135660 ) ( 418950 139650 ).
   [ERROR DRT-0255] Maze Route cannot find path of net net7063 in worker of routeBox ( 414960 119700 ) ( 418950 123690 ).

All six failures lay between x = 415.0 and 419.0 um, along the kernel
memory's west edge at 418.9 um. Both failures so far were at memory pin
edges facing a 6.48 um channel, and none at a 10.8 um one, so the kernel's
channel is widened to 10.8 um as well (run top-*-3). Why the router finds no
path there was not analysed further: the memories' dense M5 to M7 grid,
which extends over their halo, and the hold and clock buffers in the
channel are the candidates.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-1
     - top-route-2
   * - corner-turn pin channel (um)
     - 6.48
     - 10.8
   * - kernel pin channel (um)
     - 6.48
     - 6.48
   * - global route overflow
     - 0
     - 0
   * - setup / hold at global route, slow (ps)
     - -284.4 / -40.9
     - -280.3 / -58.7
   * - detailed route
     - DRT-0255 at lane 0's memories
     - DRT-0255 at the kernel memory
