rxc_lane run 3: rebuilt from placement, and its whole sign-off
==============================================================

Runs lane-place-4 to lane-final-3 rebuilt the partition from its floorplan
with the flow of commit 1e78595 (``make lane-abstract``), which carries three
fixes from runs signoff-lane-1 and signoff-lane-2: each ``scan_out`` keeps
the buffer that synthesis put on it and takes the chain's last flop through
it, chain 0's ports count from the mean ``lane_rclk`` arrival, and both
resets are held released in shift. Run signoff-lane-3 is
``signoff run signoff/rxc_lane.toml -j 8 --record`` on its result.

The fixes moved the flow's figures as expected: the hold misses after the
tree fell from -262.4 to -76.2 ps at the slow corner, because ``scan_in[0]``
no longer counts from the ideal clock edge, and the equivalence and netlist
bench checks pass without an ECO.

From ``6_final.rpt`` (OpenROAD extraction)::

   func
   slow     setup WNS -1.3 ps (TNS -1.3 ps), hold WNS 13.1 ps (TNS 0.0 ps)
   fast     setup WNS 187.5 ps (TNS 0.0 ps), hold WNS 0.7 ps (TNS 0.0 ps)
   core_clk   slow  registers  5383  insertion  272.4 ps  earliest  231.6 ps  mean  250.3 ps  skew  40.8 ps
   lane_rclk  slow  registers  3223  insertion  266.0 ps  earliest  240.0 ps  mean  249.1 ps  skew  26.0 ps
   cells 64390 (taps 1556 apart, no fill): flops 8606, buffers 9341, inverters 8095
   threshold: LVT 18743, RVT 45365, SLVT 282 (0.4%)
   cell area 9068.2 um2 with taps, core 14192.2 um2, utilization 63.9%
   shift
   fast     setup WNS 6593.0 ps (TNS 0.0 ps), hold WNS 6.2 ps (TNS 0.0 ps)

The detailed router ended with no marker, and the GDS holds the signal vias.

Sign-off
--------

Run signoff-lane-3 took 20 minutes and ended ``SIGNOFF FAIL`` with 25 checks
passed and one failed::

   FAIL  electrical   12 of 13 items passed, 267 s
   figures: bench_lane_msps=250.03 bench_latency_cycles=189 synth_cells=57123 die_area_um2=14744 core_area_um2=14192 cell_area_um2=9022.8 wire_length_um=2.4999e+05 power_mw=13.483 period_ns=0.941 setup_slack_ns=0.003715 hold_slack_ns=0.000715

The failing item is ``port_buffers: 2 ports meet logic with no buffer or pad
between: core_rst_n, lane_rst_n``. Each reset port drives the RESETN pins of
its synchronizers directly. Before this run the shift repair had put hold
buffers on them; with both resets held by case analysis in shift, and bounded
only by a maximum delay in func, no repair touches them. The ECO stage now
puts one buffer on each (``make lane-eco ECO_MODE=func``), and the row
stands in ``signoff/pending`` until a sign-off run passes on its result.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-lane-2 (after lane-eco-1)
     - signoff-lane-3
   * - checks failed
     - slack, sdc, record
     - electrical
   * - setup slack (ps)
     - +0.98
     - +3.7
   * - hold slack (ps)
     - -0.004
     - +0.7
   * - clock latency, skew (ps)
     - 254, 43.7
     - 254.6, 47.1
   * - IR drop, VDD
     - 0.495%
     - 0.495%
   * - power (mW)
     - 13.48
     - 13.48

Every other check passed, among them gatesim (24 runs from three random
starts and all ones on both netlists), equiv, rtl, crossings, drc, lvs (the
kit has no LVS deck, so the GDS's metal and vias were traced to the cells'
pins), ir and coverage. The record check wrote the run's figures to
``runs/signoff.csv``.

Own checks on this run: ``make check-gray`` passes (write pointer bits 119 to
127 ps, spread 9.3 ps; read pointer bits up to 127.5 ps, spread 18.1 ps, at
the slow corner), and ``scripts/scan_shift.py rxc_lane`` on the final netlist
flushes all four chains (3,219, 1,793, 1,794 and 1,794 flip-flops).
