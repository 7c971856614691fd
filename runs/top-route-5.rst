rxc_top route 5: the split clock gates, repair on rerouted nets
===============================================================

Run top-route-5 rebuilt the top from synthesis with the flow of commit
f0a1e86, in a build folder of its own, on the partition's views of
lane-final-4. Its placement equals run top-route-4's (same inputs and
thread count), and its tree equals run top-cts-9 (``5_cts.rpt``)::

   core_clk   slow  insertion  530.3  skew   87.7 (top and partition registers)
   core_clk   fast  insertion  335.1  skew   61.2 (top and partition registers)
   slow  setup WNS -16.6 ps, TNS -48.5 ps  hold WNS 21.5 ps, TNS 0.0 ps
   fast  setup WNS 186.3 ps, TNS 0.0 ps  hold WNS 7.2 ps, TNS 0.0 ps

Global route with repair in the router's incremental mode (``5_1_grt.rpt``
and the stage's log, ``global route again`` after each reroute)::

   global route: setup slow -117.2 ps, hold slow 15.3 ps, fast -4.3 ps, slew violations 59
   global route again: setup slow -127.9 ps, hold slow 12.7 ps, fast -0.5 ps    (after repair_design)
   global route again: setup slow -31.0 ps, hold slow 12.7 ps, fast -0.5 ps     (after repair_timing)
   global route again: setup slow -12.6 ps, hold slow 12.7 ps, fast -0.5 ps     (after a second repair_timing)
   global route again: setup slow -12.6 ps, hold slow 19.8 ps, fast 10.0 ps     (after hold repair)
   cells 22620 (taps 10105 apart): flops 4688, buffers 4499, inverters 2071, SLVT 0.0%
   max slew violations 22 after repair

The router needed two extra iterations (28 s). Unlike run top-route-4,
repair here was judged on the rerouted nets, and the stage's gate (setup at
least -30 ps, hold at least -10 ps) passed. Hold repair placed 3,352 delay
cells.

Detailed routing was started and then stopped in its first iteration,
after 15 minutes, to give its cores to the detailed route of run
top-route-4, which was an hour ahead: the two together asked for 16 threads
on 15 cores, and run top-route-4's router had needed 47 minutes for its
second iteration (8,469 markers after the first, 1,798 after the second,
1,389 after the third). Run top-route-5 was resumed from its saved
``5_1_grt.odb`` with ``make top-route`` once run top-route-4's router had
ended, and stopped again in its first iteration when run signoff-top-1
showed that its tree, like run top-route-4's, hangs the memories on gated
leaves (``top-cts-6.rst``, run top-cts-10).
