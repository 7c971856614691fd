Runs
====

Each row is one run of the flow. The flow's scripts were first committed in
8fe9966 (through placement) and 1e78595 (clock trees to GDS); the runs
before them used the working copies of those scripts, with the RTL of the
commit given. Run lane-place-3 is the CI run on a clean checkout of 8fe9966.
WNS, TNS and hold are at the slow corner (hold also at the fast corner), with
the flow's 5% derate and the specification's uncertainties. Up to placement
the clocks are ideal; from the clock tree on they are propagated, and from
the final stage on the parasitics are extracted. DRC is the detailed
router's marker count. Top figures rest on the partition's views and the
memories' typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold slow / fast (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - lane-place-1
     - rxc_lane
     - 012929e
     - placement
     - -167.2
     - -22,030.6
     - -7.4 / -9.8
     - not routed
     - not routed
     - 64,491
     - 8,720.5
     - ``lane-place-1.rst``
   * - lane-place-2
     - rxc_lane
     - 178b2e4
     - placement
     - +41.3
     - 0.0
     - -7.4 / -9.8
     - not routed
     - not routed
     - 56,023
     - 8,209.8
     - ``lane-place-2.rst``
   * - lane-place-3
     - rxc_lane
     - 8fe9966
     - placement
     - +32.5
     - 0.0
     - -7.4 / -9.8
     - not routed
     - not routed
     - 56,238
     - 8,271.4
     - ``lane-place-2.rst``
   * - top-place-2
     - rxc_top
     - 8fe9966
     - placement
     - -10.3
     - -49.8
     - -73.7 / -200.1
     - not routed
     - not routed
     - 17,637
     - 66,836.1
     - ``top-place-2.rst``

   * - lane-cts-1
     - rxc_lane
     - 8fe9966
     - clock tree
     - +1.9
     - 0.0
     - +16.7 / +9.4
     - not routed
     - not routed
     - 
     - 
     - ``lane-cts-1.rst``
   * - lane-grt-1
     - rxc_lane
     - 8fe9966
     - global route
     - +0.4
     - 0.0
     - +18.1 / +10.0
     - 0
     - not routed
     - 
     - 
     - ``lane-route-1.rst``
   * - lane-route-1, lane-final-1
     - rxc_lane
     - 8fe9966
     - final
     - -4.0
     - -4.0
     - +16.7 / 0.0
     - 0
     - 0
     - 64,405
     - 9,069.3
     - ``lane-final-1.rst``
   * - lane-eco-1, lane-final-2
     - rxc_lane
     - 8fe9966
     - ECO, final
     - -4.0
     - -4.0
     - +16.7 / -0.0
     - 0
     - 0
     - 64,416
     - 
     - ``lane-eco-1.rst``
   * - top-cts-1
     - rxc_top
     - 8fe9966
     - clock tree
     - +1.6
     - 0.0
     - +19.9 / +6.5
     - not routed
     - not routed
     - 23,935
     - 67,461.6
     - ``top-cts-1.rst``
   * - top-route-1
     - rxc_top
     - 8fe9966
     - global route (detailed route stopped)
     - -284.4
     - -388,660.7
     - -40.9 / -71.3
     - 0
     - DRT-0255 on 6 nets
     - 23,935
     - 67,461.6
     - ``top-route-1.rst``

   * - lane-place-4 to lane-final-3
     - rxc_lane
     - 8fe9966
     - final
     - -1.3
     - -1.3
     - +13.1 / +0.7
     - 0
     - 0
     - 64,390
     - 9,068.2
     - ``lane-final-3.rst``
   * - signoff-lane-3
     - rxc_lane
     - 8fe9966
     - sign-off
     - +3.7
     - 0.0
     - +13.1 / +0.7
     - 0
     - 0
     - 64,390
     - 9,022.8
     - ``lane-final-3.rst``
   * - top-cts-2, top-route-2
     - rxc_top
     - 8fe9966
     - global route (detailed route stopped)
     - -280.3
     - -348,254.6
     - -58.7 / -80.9
     - 0
     - DRT-0255 on 6 nets
     - 24,412
     - 67,503.7
     - ``top-route-2.rst``

   * - lane-eco-2, lane-final-4
     - rxc_lane
     - 8fe9966
     - ECO, final
     - +3.0
     - 0.0
     - +17.6 / +9.8
     - 0
     - 0
     - 64,572
     - 9,081.5
     - ``lane-eco-2.rst``
   * - signoff-lane-4, signoff-lane-5
     - rxc_lane
     - 8fe9966
     - sign-off (signoff-lane-5: SIGNOFF PASS)
     - +3.0
     - 0.0
     - +17.6 / +4.9
     - 0
     - 0
     - 64,572
     - 9,036.1
     - ``lane-eco-2.rst``
   * - top-cts-3, top-cts-4
     - rxc_top
     - 8fe9966
     - clock tree (stopped)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 
     - 
     - ``top-cts-3.rst``

   * - top-cts-5
     - rxc_top
     - 8fe9966
     - clock tree
     - -13.7
     - -71.0
     - +11.4 / +8.1
     - not routed
     - not routed
     - 24,441
     - 67,505.4
     - ``top-cts-3.rst``

   * - make-signoff-1
     - rxc_lane
     - 7227ccd
     - ``make signoff`` from a clean clone, partition steps (SIGNOFF PASS)
     - +3.0
     - 0.0
     - +17.6 / +4.9
     - 0
     - 0
     - 64,572
     - 9,036.1
     - ``make-signoff-1.rst``
   * - top-grt-1 to top-grt-4
     - rxc_top
     - 8fe9966
     - global route and repair (top-grt-4: repaired, on the first routes)
     - -30.9
     - -99.9
     - +11.1 / -18.5
     - 0
     - not routed
     - 25,780
     - 67,654.8
     - ``top-grt-1.rst``
   * - top-route-3
     - rxc_top
     - 8fe9966
     - second global route (detailed route stopped)
     - -2,846.4
     - -3,661,839.2
     - -1,622.6 / -1,517.5
     - 0
     - DRT-0255 at the kernel memory
     - 25,780
     - 67,654.8
     - ``top-grt-1.rst``

   * - top-route-4
     - rxc_top
     - 8fe9966
     - clock tree (flow of commit cd8fd5b)
     - -19.2
     - -103.4
     - +13.7 / +6.4
     - not routed
     - not routed
     - 22,934
     - 67,535.1
     - ``top-route-4.rst``
   * - top-route-4
     - rxc_top
     - 8fe9966
     - global route, repaired and routed afresh
     - -116.2
     - -10,213.1
     - +13.5 / -13.0
     - 0
     - 
     - 
     - 
     - ``top-route-4.rst``
   * - top-route-4
     - rxc_top
     - 8fe9966
     - final, extracted (func; shift hold -527.6 / -337.7; cells without the 1,958,763 fillers)
     - -35.0
     - -4,598.2
     - -30.5 / -43.1
     - 0
     - 0
     - 23,066
     - 
     - ``top-route-4.rst``
   * - signoff-top-1, signoff-top-1t
     - rxc_top
     - 8fe9966
     - sign-off of top-route-4 (SIGNOFF FAIL: gatesim, equiv, rtl, crossings, power, ir, drc, slack, clocks, electrical, record)
     - -35.0
     - -4,598
     - -28.3 / -43.0
     - 0
     - 1 (drc, M8.S.5)
     - 23,047
     - 
     - ``signoff-top-1.rst``
   * - top-cts-6 to top-cts-9
     - rxc_top
     - 8fe9966
     - clock tree alone on top-route-4's placement (top-cts-9: flow of commit f0a1e86)
     - -16.6
     - -48.5
     - +21.5 / +7.2
     - not routed
     - not routed
     - 
     - 
     - ``top-cts-6.rst``

   * - top-route-5
     - rxc_top
     - 8fe9966
     - global route and repair (flow of commit f0a1e86; detailed route not run)
     - -12.6
     - -49.3
     - +19.8 / +10.0
     - 0
     - not routed
     - 22,620
     - 67,518.7
     - ``top-route-5.rst``

   * - top-cts-10, top-route-6
     - rxc_top
     - 8fe9966
     - clock tree with memories on ungated leaves, then global route and repair (flow of commit 80b41c1)
     - -14.0
     - 
     - +25.1 / +9.3
     - 0
     - not routed
     - 
     - 
     - ``top-cts-6.rst``

   * - top-route-7
     - rxc_top
     - 8fe9966
     - final, extracted (flow of commit 613ab3d; func; shift hold -417.2 / -271.0; cells without the 1,960,257 fillers)
     - -39.2
     - -4,008.8
     - -41.5 / -56.8
     - 0
     - 0
     - 22,543
     - 
     - ``top-route-7.rst``

   * - signoff-top-2
     - rxc_top
     - 8fe9966
     - whole sign-off run on top-route-7 (SIGNOFF FAIL: 20 passed, 6 failed on stale pending rows, 4 open)
     - -39.2
     - 
     - -52.6 (fast)
     - 
     - 1 (deck)
     - 
     - 
     - ``signoff-top-2.rst``

   * - ir-pads-1, ir-map-1
     - rxc_top
     - 8fe9966
     - ``signoff run --only ir`` on top-route-7 with other feed points: 16 um pads on the old points (1.54% VDD, 2.48% VSS), then the bump map of commit 6f358da (2.08%, 2.54%)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``top-ir-1.rst``

   * - top-route-8
     - rxc_top
     - 8fe9966
     - final, extracted (flow of commit 675b2ff; func; shift hold +3.9 / -23.7; cells without the 1,957,794 fillers)
     - -110.3
     - -6,959.4
     - +6.6 / -14.0
     - 0
     - 0
     - 23,132
     - 
     - ``top-route-8.rst``

   * - signoff-top-3
     - rxc_top
     - 8fe9966
     - whole sign-off run on top-route-8 (SIGNOFF FAIL: 25 passed, drc failed on a stale pending row, 3 open)
     - -122.9
     - 
     - -33.3 (shift, fast)
     - 
     - 0 (deck)
     - 
     - 
     - ``signoff-top-3.rst``

   * - top-route-9
     - rxc_top
     - 8fe9966
     - final, extracted (flow of commit 160eab7; func; shift hold -20.7 / -39.8; 1 slew violation)
     - -121.8
     - -2,278.4
     - +15.7 / -15.0
     - 0
     - 0
     - 
     - 
     - ``top-route-8.rst``

   * - ir-grid-1
     - rxc_top
     - 8fe9966
     - ``signoff run --only ir`` on top-route-9 with the bump map of commit 515a193: 1.86% on VDD and on VSS
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``top-route-8.rst``

   * - top-route-10
     - rxc_top
     - 8fe9966
     - global route, repair and the shift hold stage (flow of commit 515a193: scan trunk, repeaters, grid over the 32x46 memories, transition limit on every pin); func after the shift stage -135.1 on the same estimate; detailed route not run
     - -93.5
     - -4,297.2
     - +27.0 / +10.0
     - 0
     - not routed
     - 
     - 
     - ``top-route-8.rst``

   * - top-route-11
     - rxc_top
     - 8fe9966
     - final, extracted (top-route-10's build, shift hold stage of commit 463f771 that holds func-critical nets; func; shift hold +9.8 / -11.4; no slew violation; core_clk skew 74.7 slow)
     - -74.7
     - -1,197.8
     - +16.2 / -1.3
     - 0
     - 0
     - 
     - 
     - ``top-route-11.rst``

   * - signoff-top-4
     - rxc_top
     - 8fe9966
     - whole sign-off run on top-route-11 (SIGNOFF FAIL: 24 passed; ir and electrical failed only on stale pending rows, levels on the second checkout's missing partition run, clocks on clock slew at the typical corner; slack open)
     - -74.7
     - 
     - -20.5 (shift, fast)
     - 
     - 0 (deck)
     - 
     - 
     - ``signoff-top-4.rst``

   * - top-eco-1
     - rxc_top
     - 8fe9966
     - final, extracted (ECO round of commit 86aff20 on top-route-11, on signoff-top-4's parasitics; every net routed again by the ECO route step of commit 4067917; func; shift hold +22.2 / +4.8; no slew violation; core_clk skew 73.8 slow)
     - -13.9
     - -40.5
     - +22.2 / +3.4
     - 0
     - 0
     - 
     - 
     - ``top-eco-1.rst``

   * - top-eco-1 sign-off, slack and clocks only
     - rxc_top
     - 8fe9966
     - ``signoff run --only slack,clocks`` on top-eco-1, no sign-off (slack open: func setup -16.0 at 8 endpoints, shift hold -3.1 fast at one port path; clocks failed only on the stale pending row, since removed)
     - -16.0
     - 
     - -3.1 (shift, fast)
     - 
     - 
     - 
     - 
     - ``top-eco-1.rst``
   * - signoff-top-5
     - rxc_top
     - 8fe9966
     - whole ``signoff run`` on top-eco-1 (configuration of commit 5e123f8): SIGNOFF OPEN, 28 checks passed, open: slack (func setup -16.0 at 8 endpoints, shift hold -3.1 fast); ir 1.87%; power 148.1 mW
     - -16.0
     - -72.3
     - -3.1 (shift, fast)
     - 
     - 
     - 
     - 3,737.6
     - ``signoff-top-5.rst``
   * - top-eco-vt-1
     - rxc_top
     - 8fe9966
     - final, extracted (threshold-voltage ECO round of commit 9547818 on top-eco-1, on its sign-off parasitics: 15 cells swapped, no wire moved; func; shift hold +20.9 / +3.8; core_clk insertion 551.0, skew 68.0 slow)
     - +5.4
     - 0.0
     - +22.2 / +3.4
     - 0
     - 0
     - 
     - 
     - ``top-eco-vt-1.rst``
   * - signoff-top-6
     - rxc_top
     - 8fe9966
     - whole ``signoff run`` on top-eco-vt-1 (configuration of commit 9547818), stopped at 2,019 s: slack passed every timing item and failed only on the pending row with nothing left under it, which was removed
     - +5.4
     - 0.0
     - +22.2 / +3.4 (func); +2.5 (shift, fast)
     - 
     - 
     - 
     - 
     - ``signoff-top-7.rst``
   * - signoff-top-7
     - rxc_top
     - 8fe9966
     - whole ``signoff run`` on top-eco-vt-1, the slack row removed from ``signoff/pending``: SIGNOFF PASS, 29 checks passed; ir 1.87%; power 148.1 mW; own checks: clock tree, Gray buses, cell mix pass, flat timing fails (-49.2 setup func, -78.2 hold shift)
     - +5.4
     - 0.0
     - +22.2 / +3.4 (func); +2.5 (shift, fast)
     - 
     - 
     - 
     - 3,737.6
     - ``signoff-top-7.rst``
   * - top-eco-flat-1
     - rxc_top
     - 8fe9966
     - flat-timing ECO round on top-eco-vt-1: 4 launching registers' clock pins moved 1 or 2 buffers up (22 to 56 ps earlier), 2 hold buffers (func fast), one of them 107 ps on current_slot[1]'s output net; route of the changed nets alone stopped in iteration 2 with DRT-1231 (351 markers after iteration 1); whole top routed again, no marker; final stage: func setup worse, layout not used
     - -13.1
     - -94.2
     - +22.3 / +3.1 (func)
     - 
     - 0
     - 
     - 
     - ``top-eco-flat-1.rst``
   * - top-eco-flat-2
     - rxc_top
     - 8fe9966
     - final, extracted (flat-timing ECO round of commit 8317b6e on top-eco-vt-1: 6 registers' clock pins moved 1 or 2 buffers up, 13 repeaters on wires of 30 to 61 ps, 2 delay cells on scan inputs; whole top routed again, no marker, 7,965 s; func; shift hold +20.3 / +3.2; core_clk insertion 552.1, skew 87.2 slow)
     - +4.1
     - 0.0
     - +21.3 / +3.3
     - 0
     - 0
     - 
     - 
     - ``top-eco-flat-2.rst``
   * - signoff-top-9
     - rxc_top
     - 8fe9966
     - whole ``signoff run`` on top-eco-flat-2 (configuration of commit 8317b6e): SIGNOFF PASS, 30 checks passed; ir 1.871%; power 148.11 mW; own checks all pass (flat timing +4.1 setup func slow, +3.3 hold fast; core_clk insertion 591.5, skew 93.5)
     - +4.1
     - 0.0
     - +21.3 / +3.3 (func); +2.6 (shift, fast)
     - 
     - 
     - 
     - 3,739.6
     - ``top-eco-flat-2.rst``
   * - make-signoff-3
     - rxc_lane, rxc_top
     - 8fe9966
     - ``make signoff`` on a clean clone of c3f4656: partition steps pass (SIGNOFF PASS, figures of signoff-lane-5); the top stopped at its global route gate (func setup -93.5 ps, ``ROUTE_ANYWAY`` not set)
     - +3.0
     - 0.0
     - +17.6 / +4.9
     - 
     - 0
     - 64,572
     - 9,036.1
     - ``make-signoff-3.rst``
   * - make-signoff-8
     - rxc_lane, rxc_top
     - 8fe9966
     - ``make signoff`` on the clean clone, commit e397411, resuming by digest: partition restored and signed off again (SIGNOFF PASS, figures of signoff-lane-5); top global route, shift hold stage and detailed route byte for byte equal to run top-route-11's; the run feeding the top's ECO round read -74.7 ps setup and -20.5 ps hold, as signoff-top-4; stopped with the working session as the top's ECO round began
     - +3.0
     - 0.0
     - +17.6 / +4.9
     - 
     - 0
     - 64,572
     - 9,036.1
     - ``make-signoff-8.rst``
   * - make-signoff-9
     - rxc_lane, rxc_top
     - 8fe9966
     - ``make signoff`` resumed on the clean clone, commit c91737e: partition signed off again (SIGNOFF PASS, figures of signoff-lane-5); the top's ECO round (route 7,908 s), threshold-voltage round and flat-timing round's choice and hold sessions byte for byte equal to the main build's; the feeding runs read -16.0 / -3.1 ps after the ECO round and +5.4 / +2.5 ps after the threshold-voltage round, as signoff-top-5 and signoff-top-7; stopped a minute into the flat-timing round's route, to land before the session's end
     - +3.0
     - 0.0
     - +17.6 / +4.9
     - 
     - 0
     - 64,572
     - 9,036.1
     - ``make-signoff-9.rst``
   * - make-signoff-10
     - rxc_lane, rxc_top
     - ec01dd4
     - ``make signoff`` on a new machine from an empty build, current RTL (commit 83acf4f for the top's route): partition rebuilt with the same databases and signed off again (SIGNOFF PASS, figures of signoff-lane-5, bench with the new cases); the top routed with no marker and streamed to GDS, final stage and feeding run at func setup -178.8 ps (slot register into partition 2's mx_a); started again on commit ea47356 (per-lane slot selects), global route with repair at -51.0 ps (TNS -780.2 ps) against -136.5 ps; the rest of the chain not yet run
     - +3.0
     - 0.0
     - +17.6 / +4.9
     - 
     - 0
     - 64,572
     - 9,036.1
     - ``make-signoff-10.rst``
   * - make-signoff-11
     - rxc_lane, rxc_top
     - ea47356
     - ``make signoff`` on commit 93ba542 and on to commit 11a17ca, on a new machine from an empty build: partition rebuilt to the same databases, counted runs SIGNOFF PASS again; the top repeats run make-signoff-10 through the threshold-voltage round (-15.3 ps); the flat-timing round's layout routed clean and its counted run (commit 343bdbb) passed 28 checks and failed clocks (61.5 ps of clock slew at one register, limit 60 ps), func setup +7.2 ps, hold +8.7 ps, own flat timing -7.3 ps; with the clock buffer moved to its loads (90f4532) func setup -12.2 ps and port skew 0.3 ps over; a second threshold-voltage round with a clock step follows (11a17ca)
     - +7.2
     - 0.0
     - +23.0 / +8.7
     - 
     - 0
     - 
     - 124,554.7
     - ``make-signoff-11.rst``
   * - make-signoff-12
     - rxc_lane, rxc_top
     - ea47356
     - ``make signoff`` on commit 22b5412 and on to the reworked flat-timing round's commits, on a new machine about twice as slow, from an empty build: partition rebuilt to the same ECO database, counted run SIGNOFF PASS again; the top's clock tree repeats run make-signoff-11 (513.0 ps, 73.1 ps); a trial of the new choice of clock pin moves on the top's global route; the top's first route and final stage repeat run make-signoff-11's (-47.8 ps before the ECO rounds); stopped at the feed of the ECO round
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``make-signoff-12.rst``
   * - make-signoff-13
     - rxc_lane, rxc_top
     - ea47356
     - ``make signoff`` from ad58a49 on to c462393, on run make-signoff-12's kind of machine, from an empty build: partition rebuilt to the same ECO database, counted run SIGNOFF PASS again, its views committed (8f9fb61); a clock net split at the top's global route gave func setup -37.1 ps against -51.0 ps without it, but shift hold -22.5 ps at the fast corner, so it was taken out (c462393); global route without it at -51.0 ps (TNS -780.2 ps); stopped in the top's first detailed route, build lost with the machine
     - -51.0
     - -780.2
     - +20.2 / +10.0
     - 
     - 
     - 
     - 
     - ``make-signoff-13.rst``
   * - make-signoff-14
     - rxc_lane, rxc_top
     - ea47356
     - ``make signoff`` on commit cf11c86 from an empty build, on run make-signoff-13's machine: partition rebuilt to the same ECO database and views (equal to the committed ones), counted run SIGNOFF PASS again; the top's placement, clock tree, global route, shift hold stage, first detailed route (11,132 s, no marker) and final stage repeat the earlier runs' figures (func setup -47.8 ps, TNS -170.2 ps before the ECO rounds), and so do its feeding run and the ECO round's repair steps; stopped in the ECO round's route
     - -47.8
     - -170.2
     - +12.9 / -4.0
     - 
     - 0
     - 
     - 124,554.7
     - ``make-signoff-14.rst``

The cell counts leave out the 1,556 (partition) and 8,856 (top) tap cells.
The top's cell area includes the four partitions and the 15 memories.
