rxc_lane routing 1: global route judged, then detailed route
============================================================

Runs lane-grt-1 and lane-route-1 are ``make lane-grt`` and ``make
lane-route`` on the database of run lane-cts-1, with the flow's ``grt.tcl``
and ``route.tcl`` as first written (not yet committed). Signal nets route on
M2 to M6 and clock nets on M4 to M6, with the global router's capacity cut
by 25% on every layer. The floorplan's M6 bands are routing obstructions in
the database, so both routers keep out of them.

Global route
------------

The global route had no overflow on any layer, so the partition is far from
congested. M6 carries little, because its bands and straps take most of its
tracks::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              352593        151950           43.10%             0 /  0 /  0
   M3              506101        187173           36.98%             0 /  0 /  0
   M4              390728         64849           16.60%             0 /  0 /  0
   M5              373637         17993            4.82%             0 /  0 /  0
   M6              159436          5436            3.41%             0 /  0 /  0
   Total          1782495        427401           23.98%             0 /  0 /  0

Timing was then repaired on global-route parasitics, and the changed nets
were routed again incrementally. The stage stops before detailed routing if
setup misses by more than 20 ps or hold misses at all.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (placement estimate)
     - global route
     - after repair
   * - setup WNS, func, slow (ps)
     - +1.9
     - -29.3
     - +0.4
   * - hold WNS, func, slow / fast (ps)
     - +16.7 / +9.4
     - +15.8 / -0.6
     - +18.1 / +10.0
   * - pins over their slew limit
     - 0
     - 2
     - 2

Repair resized 11 cells to a faster threshold voltage for setup and added
167 hold buffers. The two pins over their slew limit are the QN output of
``u_integrator.g_slot[4].stored[29]`` and the buffer that it drives (330.4 ps
against 320 ps at the slow corner). ``repair_design`` added a buffer on
another net and left this one.

Detailed route
--------------

The detailed router ran with 8 threads and ended with no marker after its
optimization iterations (13,503, 1,535 and 1,132 violations after the first
three). It took 37 minutes with pin access. An earlier start of the same
stage was ended by a SIGTERM from outside the flow during its third
iteration, and the stage was run again from the same database. From its log::

   Total wire length = 252092 um.
   Total wire length on LAYER M2 = 72269 um.
   Total wire length on LAYER M3 = 112585 um.
   Total wire length on LAYER M4 = 53471 um.
   Total wire length on LAYER M5 = 10614 um.
   Total wire length on LAYER M6 = 3152 um.
   Total wire length on LAYER M7 = 0 um.
   Total number of vias = 601353.

.. image:: img/rxc_lane_route.png

Not checked in this run: the slew of the two pins above and shift-mode hold
on routed parasitics, which the final stage and sign-off measure. No check of
our own confirms that no M6 wire lies in a band; the obstructions and the
router's clean result stand for it.
