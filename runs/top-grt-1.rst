rxc_top global route 1 to 4 and route 3: the channel above the partitions
==========================================================================

Runs top-grt-1 to top-grt-4 and top-route-3 started from the tree of run
top-cts-5 (``5_cts.odb``, partition views of lane-final-4). The top's
routing was split into a global-route stage with repair (``grt.tcl``,
``5_1_grt.odb``) and a detailed-route stage (``route.tcl``), both at eight
threads. The figures rest on the partition's views and the memories'
typical-only views.

Global route of the tree's placement
------------------------------------

The router needed 20 extra iterations (6 to 7 minutes) to clear overflow,
and its estimate read far worse than placement's, as in runs top-route-1
and top-route-2 (``5_1_grt.rpt``)::

   func, after global route, before repair
   slow  setup WNS -296.7 ps, TNS -446800.6 ps  hold WNS -28.3 ps, TNS -170.1 ps
   fast  setup WNS 114.1 ps, TNS 0.0 ps  hold WNS -87.0 ps, TNS -6783.7 ps
   max slew violations 295, max capacitance violations 0

On the worst path, from ``u_pass.current_valid[2]`` to ``u_lane1/mx_a[34]``,
one BUFx2 drives 49.2 fF on global routes against 27.3 fF on the placement
estimate, with a slew of 404.9 ps. Its net spans 154.7 um by 0.6 um. The
routes of the unrepaired database (``5_1_grt_unrepaired.odb``) were read
net by net: net ``_12452_``, from (376.8, 96.8) to (458.4, 97.3) um, leaves
the 4.32 um gap between the partitions' north edge (91.3 um) and the memory
row (95.6 um) and climbs on M2 and M3 to y = 139.7 um, round the kernel
memory's north end, before coming back down. The partitions' 439 M5 pins
each sit on their north edge, and that gap is the only horizontal channel
below the memory row: the memories block M1 to M4, and their grid takes
about three quarters of M7 and a third of M5 and M6 over them.

Repair and the router's second pass
-----------------------------------

- top-grt-1: repair inside the router's incremental mode. repair_design
  inserted 278 buffers; repair_timing stopped at its first move::

     [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (796, 246) usage=65535 limit=3300

  An edge usage of 65535 is an underflow of the router's edge count.
- top-grt-2: repair outside that mode, which was opened only around each
  legalisation, as the stock flow does. After the incremental reroute
  (15 minutes) the slow corner read a setup slack of -4953.2 ps.
- top-grt-3: a whole new global route after legalisation, in the same
  session. It took 25 minutes against 6, and read setup -4148.0 ps and
  hold -1392.1 ps.
- top-grt-4: repair on the first routes' parasitics, with no second route
  in the session, and the repaired placement saved as ``5_1_grt.odb``. On
  the first routes' estimate (nets that repair changed keep the estimate of
  their old routes)::

     after repair, on the old routes' estimate:  setup slow WNS -30.9 ps (TNS -99.9 ps), hold slow WNS 11.1 ps, fast WNS -18.5 ps, slew violations 13, capacitance violations 0
     cells 25780 (taps 8856 apart): flops 4688, buffers 11028, inverters 2074, SLVT 0.0%

  repair_timing went from -262.3 to -30.9 ps, mostly by 578 swaps from
  RVT to LVT.

Run top-route-3
---------------

The routing stage routes the repaired placement afresh, in a session of its
own. The router needed 28 minutes to clear overflow, and its routes read::

   slow  setup WNS -2846.4 ps, TNS -3661839.2 ps  hold WNS -1622.6 ps, TNS -261398.8 ps
   fast  setup WNS -2334.0 ps, TNS -2510360.7 ps  hold WNS -1517.5 ps, TNS -312849.4 ps
   max slew violations 247, max capacitance violations 21

Total wire length rose only from 483,735 to 531,161 um, but a few nets in
the gap went the long way round: on the worst path a BUFx2 drives 159.6 fF
(about 900 um of wire) and the next AO22x1 takes 1992.9 ps. So the second
pass did not break the router in itself: the repaired placement, with 1,339
more nets, most of them hold buffers in the centre, leaves the gap with too
few tracks.

The hold buffers were counted on ``5_cts.odb``: 5,415 BUFx2, in chains whose
heads end at 2,856 scan inputs, 714 buffer inputs, 352 memory pins and 168
data inputs; 5,400 of them lie in the centre between x = 240 and 400 um.

Fixes for the next run (top-route-4), from the readings above:

- the gap between the partitions and the memory row widened from 4.32 to
  21.6 um, about five times the horizontal tracks;
- hold repair at the tree and global-route stages with the kit's delay
  cells (HB1xp67 to HB4xp67) freed, which the platform bars with every
  *xp* cell.

Run top-route-3 went on to detailed routing with ``ROUTE_ANYWAY=1``, so
that the final, GDS and sign-off stages of the top could be tried once on a
database whose timing is known to miss. The router stopped five minutes in,
at 20% of its first iteration, as run top-route-2 had, at the kernel
memory's west edge, now facing a 10.8 um channel::

   [ERROR DRT-0255] Maze Route cannot find path of net u_kernel_store.read_data\[56\] in worker of routeBox ( 422940 111720 ) ( 426930 115710 ).
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_clk_u_kernel_store.u_ram.u_macro in worker of routeBox ( 422940 135660 ) ( 426930 139650 ).

The channel's width was therefore not the cause. The memories' pins are
24 nm M4 squares on their west edge, on a 48 nm pitch from 12 nm, and the
memories' obstruction covers M1 to M4 up to that edge, so each pin is
reached on its M4 track from the west. The top's M4 tracks lie at 12 nm
plus multiples of 48 nm, and every memory of the row stood at y = 95.58 um,
which is 12 nm off that grid: every pin lay a quarter of a track off.
The corner-turn column at 122.04 um, where run top-route-1 stopped, lay
half a track off. A third fix for run top-route-4:

- every memory placed at a multiple of 2.16 um, a whole number of rows and
  of M4 tracks.
