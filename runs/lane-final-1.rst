rxc_lane final 1: fill, extraction, GDS and the first whole sign-off
====================================================================

Run lane-final-1 is ``make lane-final`` on the routed database of run
lane-route-1, with the flow's ``final.tcl``, ``final_shift.tcl`` and
``check_gds.py`` as first written (not yet committed). Fillers of all three
threshold voltages fill the rows, the database and DEF are written ahead of
extraction, and the GDS is streamed by KLayout from the DEF with the kit's
cell GDS and a technology file whose LEF paths count from the DEF's folder.
The GDS holds the technology LEF's signal vias (``check_gds.py``).

From ``6_final.rpt`` (OpenROAD extraction, one set of rules for every
corner)::

   func
   slow     setup WNS -4.0 ps (TNS -4.0 ps), hold WNS 16.7 ps (TNS 0.0 ps)
   typical  setup WNS 119.6 ps (TNS 0.0 ps), hold WNS 9.1 ps (TNS 0.0 ps)
   fast     setup WNS 187.5 ps (TNS 0.0 ps), hold WNS 0.0 ps (TNS 0.0 ps)
   core_clk   slow  registers  5383  insertion  274.4 ps  earliest  232.2 ps  mean  250.9 ps  skew  42.2 ps
   lane_rclk  slow  registers  3223  insertion  265.1 ps  earliest  239.4 ps  mean  248.8 ps  skew  25.8 ps
   worst clock pin slew 36.6 ps at u_transform.g_stage[0].u_stage.g_rotate.u_multiplier.q_sum[15]$_DFF_P_/CLK
   cells 64405 (taps 1556 apart, no fill): flops 8606, buffers 9355, inverters 8095
   threshold: LVT 18744, RVT 45378, SLVT 283 (0.4%)
   cell area 9069.3 um2 with taps, core 14192.2 um2, utilization 63.9%
   shift
   fast     setup WNS 6593.5 ps (TNS 0.0 ps), hold WNS 4.6 ps (TNS 0.0 ps)

Sign-off
--------

Run signoff-lane-1 is ``signoff run signoff/rxc_lane.toml -j 8 --out
build/signoff/rxc_lane`` on this database and GDS. It took 20 minutes and
ended ``SIGNOFF FAIL``. Placement, grid, routing (no router marker, no open
or short), drc, lvs, corners, parasitics, clocks, constrained and exceptions
passed. Its figures: setup slack +0.9 ps (func, SS), hold slack -0.4 ps
(shift, FF), clock latency 254 ps, clock skew 43.8 ps, clock slew 30.8 ps,
port skew 23.5 ps, 64,405 placed cells at 63.9%.

.. list-table::
   :header-rows: 1

   * - check
     - what failed
     - cause
   * - structure, equiv, rtl, gatesim, power, ir
     - 4 nets with drivers that can fight (``scan_out[0]`` to ``[3]``),
       13 registers differ from the synthesized netlist, the bench fails on
       the final netlist
     - synthesis drives each ``scan_out`` from a constant through a BUFx2.
       Stitching moves the port to the chain's last flop but leaves the
       buffer on a net named ``scan_out[N]``, which the netlist writer
       merges with the port, so the buffer fights the flop
   * - electrical
     - ``scan_out[0]`` to ``[3]`` meet logic with no buffer
     - the chain's last flop drives the port directly
   * - slack
     - removal, shift, FF: -0.441 ps at ``u_core_reset`` from
       ``core_rst_n``
     - sign-off times the flops behind clock gates in shift and so counts the
       port budget from a register 12 ps earlier than OpenSTA in the flow
   * - sdc
     - ``scan_out[0]`` output delay [0.2488, 2.649] ns against the mean
       clock arrival
     - the func constraints time chain 0's ports against the ideal
       ``lane_rclk`` edge, not its mean arrival
   * - crossings
     - 3,855 crossings have no ``[[crossing]]`` entry
     - the sign-off configuration lists only the resets
   * - record
     - ``runs/signoff.csv`` has no row for rxc_lane
     - no run with ``--record`` yet

The stale buffers come from the placement stage and are present in
``4_place.odb`` already. The first three rows are mended by run lane-eco-1.
The sdc row needs chain 0's port delays in the func constraints to count
from ``at_mean_arrival lane_rclk``, which rebuilds every stage from the
floorplan. The same change would have spared the 20 or so hold buffers that
``scan_in[0]`` took at the clock tree.
