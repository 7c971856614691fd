rxc_lane ECO 1: scan outputs and the core reset in shift
========================================================

Run lane-eco-1 is ``make lane-eco`` (``ECO_MODE=shift``) on the routed
database of run lane-route-1, with the parasitics that run signoff-lane-1
extracted (``SS.spef`` and ``FF.spef``) and the flow's ``eco.tcl`` as first
written (not yet committed). The final stage then ran again from its result
with ``make lane-final LANE_ROUTED=5_eco`` (run lane-final-2).

The round makes three edits and then repairs timing:

1. The four BUFx2 cells that synthesis placed between a constant and each
   ``scan_out`` port are removed with their nets, and so is the tie cell
   that fed them. Their nets still carried the port names after the chains
   were stitched, and the netlist writer merged them with the ports::

      eco: _101346_ removed from scan_out[0]
      eco: _101347_ removed from scan_out[1]
      eco: _101348_ removed from scan_out[2]
      eco: _101349_ removed from scan_out[3]
      eco: _101341_ removed from _052910_

2. A BUFx4 goes between each chain's last flop and its ``scan_out`` port.
3. A BUFx2 goes ahead of both RESETN pins of the core reset synchronizer,
   which adds about 15 ps at the fast corner to the removal path that
   sign-off missed by 0.441 ps.

Hold was then repaired in shift at the fast corner alone, as sign-off loads
it, with a 10 ps margin (11 endpoints, 11 buffers), and setup had no
violation. The nets of new, moved or resized cells lost their wires, and
the detailed router took them again::

   eco: 132 nets routed again
   [INFO DRT-0199]   Number of violations = 106.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The detailed route took 8 minutes of the round's 17.

Result
------

From ``6_final.rpt`` of run lane-final-2 (OpenROAD extraction)::

   func
   slow     setup WNS -4.0 ps (TNS -4.0 ps), hold WNS 16.7 ps (TNS 0.0 ps)
   fast     setup WNS 187.5 ps (TNS 0.0 ps), hold WNS -0.0 ps (TNS -0.0 ps)
   shift
   fast     setup WNS 6593.5 ps (TNS 0.0 ps), hold WNS 10.6 ps (TNS 0.0 ps)
   cells 64416 (taps 1556 apart, no fill): flops 8606, buffers 9367, inverters 8095

Run signoff-lane-2 is the whole sign-off on that database and GDS.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-lane-1
     - signoff-lane-2
   * - structure
     - FAIL (4 fighting drivers)
     - PASS
   * - equiv
     - FAIL (13 registers)
     - PASS
   * - electrical
     - FAIL (4 unbuffered ports)
     - PASS
   * - slack
     - FAIL (removal, shift, FF, -0.441 ps)
     - FAIL (hold, func and shift, FF, -0.004 ps)
   * - gatesim, rtl, power, ir
     - FAIL or not run (bench fails on the final netlist)
     - PASS
   * - sdc
     - FAIL (``scan_out[0]`` budget)
     - FAIL (unchanged)

Run signoff-lane-2 ended ``SIGNOFF FAIL`` with slack, sdc and record
failing, and 24 checks passed. Its figures: setup slack +0.98 ps, hold slack
-0.004 ps (``u_matrix.compressed_bin[0]`` QN to ``u_matrix.done_bin[0]`` D,
func and shift, FF), clock latency 254 ps, clock skew 43.7 ps, clock slew
30.8 ps, power 13.48 mW, IR drop 0.495% against 0.5%, no DRC or router
marker.

Open after this run: the hold miss above needs a round in func at both
corners (``ECO_MODE=func``). The sdc row needs the func constraints to time
chain 0's ports from ``at_mean_arrival lane_rclk``. The round reads a sign-off
run's parasitics, so a rebuild from the committed files runs the final stage
and sign-off once before it.
