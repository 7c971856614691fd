Runs
====

Each row is one run of the flow. The flow's scripts were first committed in
8fe9966; the runs before it used the working copies of those scripts, with
the RTL of the commit given. Run lane-place-3 is the CI run on a clean
checkout of 8fe9966. WNS, TNS and hold are at
the slow corner (hold also at the fast corner), with the flow's 5% derate and
the specification's uncertainties, before the clock tree (ideal clocks).
Overflow and DRC need routing, which no run has reached yet.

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

The cell counts leave out the 1,556 (partition) and 8,856 (top) tap cells.
The top's cell area includes the four partitions and the 15 memories.
