make signoff 3: the partition again, and the top's global route gate
====================================================================

Run make-signoff-3 was ``make signoff`` on a clean clone of commit c3f4656
(whose build folder already held the partition's flow stages of run
make-signoff-2, the same commit's partition files), at low CPU priority
beside runs top-eco-flat-2 and signoff-top-9. Its status file::

   pass  partition to GDS and views
   pass  partition ECO round and its views
   pass  signoff run rxc_lane
   FAIL  top to GDS
   FAIL  top ECO round and its GDS
   FAIL  top threshold-voltage ECO round and its GDS
   FAIL  signoff run rxc_top
   FAIL  flat timing clock tree Gray buses cell mix
   FAIL  scan shift through every chain
   pass  four-state reset simulation

The partition's counted sign-off::

   figures: ... power_mw=13.495 period_ns=0.941 setup_slack_ns=0.003042 hold_slack_ns=0.00491 ...
   SIGNOFF PASS rxc_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

Its ``report.json`` figures equal run signoff-lane-5's (setup +3.0 ps,
hold +4.9 ps, IR drop 0.495%, 13.49 mW, 9,036.1 um2 of cells, 250,467.2 um
of wire). ``lock`` is not applicable in the clone, which has no copy of the
locked limits' source beside it; in the main checkout it passes.

The top stopped at its global route stage::

   Error: grt.tcl, 102 global route: setup WNS -93.5 ps or hold WNS 10.0 ps too far from met for detailed routing

The stage's gate stops a route whose func setup is more than 30 ps short
unless ``ROUTE_ANYWAY`` is set. The clone's synthesis, floorplan, grid,
placement and clock tree databases are byte for byte those of the main
build, and its global route log equals the main build's but for the
router's run time; the main build's route (run top-route-11) had been run
with ``ROUTE_ANYWAY=1``, which the chain did not set, and the ECO rounds
after it close the -93.5 ps (into ``u_lane2``'s ``mx_a`` pins from
``u_pass.current_slot[0]``) on sign-off's parasitics. Every later top step
failed for want of the route, and the top's sign-off runs failed on the
missing database, as a check that can't run must.

The sign-off chain now sets ``ROUTE_ANYWAY=1`` for the top's steps to GDS
(``Makefile``, with the reason), and ``make signoff`` has to run again from
a clean checkout.
