rxc_lane ECO 2: buffers on the reset ports, and sign-off runs 4 and 5
=====================================================================

Run lane-eco-2 is ``make lane-eco ECO_MODE=func`` on the routed database of
run lane-final-3, with the parasitics that run signoff-lane-3 extracted. It
puts a BUFx2 between each reset port and its loads, the one failure of
signoff-lane-3, and then repairs setup and hold at both corners::

   eco: core_rst_n_buffer inserted ahead of 5 loads
   eco: lane_rst_n_buffer inserted ahead of 1 loads
   eco: 1140 nets routed again

The repair resized cells on the -1.3 ps path into ``pass_kern[26]`` and its
neighbours, which is why 1,140 nets lost their wires. The detailed router
ended with no marker. Run lane-final-4 is the final stage on its result
(``make lane-abstract LANE_ROUTED=5_eco``), views included. From
``6_final.rpt``::

   func
   slow     setup WNS 3.0 ps (TNS 0.0 ps), hold WNS 17.6 ps (TNS 0.0 ps)
   fast     setup WNS 192.6 ps (TNS 0.0 ps), hold WNS 9.8 ps (TNS 0.0 ps)
   core_clk   slow  registers  5383  insertion  273.5 ps  earliest  231.6 ps  mean  250.3 ps  skew  41.9 ps
   lane_rclk  slow  registers  3223  insertion  268.2 ps  earliest  242.2 ps  mean  251.2 ps  skew  25.9 ps
   cells 64572 (taps 1556 apart, no fill): flops 8606, buffers 9523, inverters 8095
   threshold: LVT 18743, RVT 45546, SLVT 283 (0.4%)
   cell area 9081.5 um2 with taps, core 14192.2 um2, utilization 64.0%
   shift
   fast     setup WNS 6598.1 ps (TNS 0.0 ps), hold WNS 6.0 ps (TNS 0.0 ps)

Sign-off
--------

Run signoff-lane-4 on that database passed every check that applies but
electrical, and electrical failed only on its pending row, which no longer
had anything under it::

   FAIL  electrical   13 of 14 items passed, 244 s
           fail pending/port_buffers: nothing fails under the pending row rxc_lane:electrical:port_buffers: remove the row

The row was removed and the same database was run once more as
signoff-lane-5, which ended::

   SIGNOFF PASS rxc_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures equal those of signoff-lane-4 below, and were written to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-lane-3
     - signoff-lane-4
   * - checks failed
     - electrical (reset ports)
     - electrical (the pending row only)
   * - setup slack (ps)
     - +3.7
     - +3.0
   * - hold slack (ps)
     - +0.7
     - +4.9
   * - clock latency, skew (ps)
     - 254.6, 47.1
     - 254.6, 47.1
   * - port skew (ps)
     - 22.1
     - 23.2
   * - IR drop, VDD
     - 0.495%
     - 0.495%
   * - power (mW)
     - 13.48
     - 13.49
   * - placed cells
     - 64,390
     - 64,572

A rebuild from the committed files reaches this database in these steps:
``make lane-abstract``, a whole sign-off run, ``make lane-eco
ECO_MODE=func``, then ``make lane-abstract LANE_ROUTED=5_eco``. ``make
signoff`` runs only the first two of them.

Own checks on this database: ``make check-gray`` on signoff-lane-5 passes
(bits up to 127.7 ps, spread 18.5 ps at most, slow corner), and
``scripts/scan_shift.py rxc_lane`` on the final netlist flushes all four
chains with the database's lengths (``SCAN PASS``).
