rxc_top ECO 1: the ECO round of commit 86aff20, routed
======================================================

Run top-eco-1 took the ECO round's repaired database of run top-route-11
(``5_eco_func.odb``: the shift steps at the fast, typical and slow corners
and the func step of commit 86aff20, on sign-off's parasitics of run
signoff-top-4; their figures are in ``top-route-11.rst``) through detailed
routing and the final stage, with the files of commit 3720ceb (the route of commit 4067917 and the SLVT fillers of the final stage)
(``make top-eco TOP_ECO_PARASITICS=<signoff-top-4>/parasitics``, then
``make top-gds TOP_ROUTED=5_eco``).

Detailed route
--------------

The route step now has a script of its own, ``flow/rxc_top/eco_route.tcl``,
with the nets whose wires it takes off besides the changed ones listed in
``flow/rxc_top/eco_route_nets.txt``. Three routes ran on 14 threads:

1. Commit ea8d0b1, the changed nets only (``eco.tcl``'s route step): the
   first two iterations ended with 2,023 and 445 markers (21.5 and 22.0
   minutes); 3 minutes into the third, the router stopped::

      [ERROR DRT-1231] Pin u_coef_store.g_bank\[1\].bank_q\[18\]$_DFF_P_/SI does not have access point

   Neither the register nor its net had changed, and no changed cell stood
   within 5 um of it. A ``pin_access`` session on the repaired database gave
   every pin an access point, and that pin the same preferred one as the
   routed database held; two other pins' preferred access points had moved
   (``_23305_/A1`` and ``/Y``).
2. Commit 44cd135, with the wires of those three nets taken off as well:
   the same first two iterations (2,040 and 445 markers), then, again 3
   minutes into the third::

      [ERROR DRT-1231] Pin u_coef_store.g_bank\[1\].bank_q\[21\]$_DFF_P_/SI does not have access point

   the next register of the same scan chain. Both are SI pins of SDFHx1,
   whose layout has M2 shapes; so have the D, SE and SI pins of all 4,567
   SDFHx1 registers of the top (6,685 routed nets), so naming nets one
   stop at a time could take 48 minutes a try.
3. Commit 4067917 takes the wires off every signal and clock net (24,644)
   and routes the repaired global route's guides afresh, as the route
   stage did from no wires::

      eco route: wires taken off 24644 nets
      [INFO DRT-0199]   Number of violations = 13271.   (iteration 0, 24.7 min)
      [INFO DRT-0199]   Number of violations = 2098.    (iteration 1, 35.2 min)
      then 1638, 92, 6, 5, 5, 0
      [INFO DRT-0267] cpu time = 19:27:31, elapsed time = 01:58:52
      eco route: detailed route, 0 violation markers

   against run top-route-11's route stage on the unrepaired layout:
   12,824, 2,206, 1,644, 95, 20, 11, 11, 0 in 2 h 18 min.

Final stage
-----------

The first final stage stopped at filler placement (``DPL-0050: No
fillers found for SLVTN``): each threshold voltage has its own implant,
and the stage placed LVT and RVT fillers only. Commit 3720ceb adds the
SLVT fillers, as the partition's final stage does for its own flavours;
the stage then took 986 s and the GDS 54 s. Final report, extracted with
the flow's own rules (``6_final.rpt``)::

   core_clk   slow  top registers 4688   491.8 to  551.0, mean  523.3
   core_clk   slow  partition pins   4   289.2 to  306.1, own insertion  195.8 to  252.7, registers  485.0 to  558.8
   core_clk   slow  insertion  558.8  skew   73.8 (top and partition registers)
   core_clk   fast  insertion  363.9  skew   69.1 (top and partition registers)
   func: timing, extracted
   slow  setup WNS -13.9 ps, TNS -40.5 ps  hold WNS 22.2 ps, TNS 0.0 ps
   fast  setup WNS 206.5 ps, TNS 0.0 ps  hold WNS 3.4 ps, TNS 0.0 ps
   shift: timing, extracted
   slow  setup WNS 319.1 ps, TNS 0.0 ps  hold WNS 22.2 ps, TNS 0.0 ps
   fast  setup WNS 626.6 ps, TNS 0.0 ps  hold WNS 4.8 ps, TNS 0.0 ps
   cells 1979316 (taps 10105 apart): flops 4688, buffers 4865, inverters 2076, SLVT 0.1%
   max slew violations 0, max capacitance violations 0

.. list-table::
   :header-rows: 1

   * - figure (flow's final report)
     - top-route-11
     - top-eco-1
   * - func setup, slow (TNS)
     - -74.7 ps (-1,197.8 ps)
     - -13.9 ps (-40.5 ps)
   * - func hold, slow and fast
     - +16.2 ps, -1.3 ps
     - +22.2 ps, +3.4 ps
   * - shift hold, slow and fast
     - +9.8 ps, -11.4 ps
     - +22.2 ps, +4.8 ps
   * - core_clk insertion, skew, slow
     - 559.3 ps, 74.7 ps
     - 558.8 ps, 73.8 ps
   * - slew violations
     - 0
     - 0

The func setup misses left are six endpoints: four from
``u_pass.current_slot[0]`` and ``[1]`` into partition 1's ``mx_b`` and
partition 2's ``mx_a`` pins (-13.9 ps at ``u_lane1/mx_b[31]``), the same
wire-heavy paths that the ECO's func step took to +15.1 ps on sign-off's
parasitics with its changed nets unextracted; ``cmd_valid`` into a clock
gate's enable (-4.8 ps); and ``u_command.held_q[1]`` into itself
(-4.1 ps). The route reran every net, so the repair's reading of the old
wires no longer holds exactly: the worst path's last gate,
``_16024_`` (AO32x1, SLVT), drives ``mx_b[31]`` in 108.8 ps. These are
the flow's own extraction and its two corners loaded in one session;
sign-off reads with its own parasitics, one corner a session.

Sign-off's slack and clocks checks
----------------------------------

``signoff run signoff/rxc_top.toml -j 10 --only slack,clocks`` (its own
folder; a partial run, so no sign-off) on this layout, 1,752 s. Its lines::

   OPEN  slack        40 of 42 items passed, 1257 s
           fail setup/func/SS: -0.015975 ns (at least 0), cmd_valid to u_command.g_entry[0].u_entry_gate.u_icg/ENA; 8 of 11909 endpoints miss, by 0.0723 ns in all
           fail hold/shift/FF: -0.003069 ns (at least 0), res_ready to u_result.res_valid$_SDFF_PN0_/D; 1 of 11901 endpoints miss, by 0.003069 ns in all
   FAIL  clocks       10 of 11 items passed, 1752 s
           fail pending/*: nothing fails under the pending row rxc_top:clocks: remove the row
   figures: period_ns=0.941 setup_slack_ns=-0.015975 hold_slack_ns=-0.003069

Against run signoff-top-4 on the layout before the round: func setup
-74.7 ps at 45 endpoints became -16.0 ps at 8; shift hold -5.6, -11.7 and
-20.5 ps at the slow, typical and fast corners became a single -3.1 ps at
the fast corner; the output hold miss at ``scan_out[8]`` and the clock
slew miss (79.9 ps against 60 ps) are gone, so the pending row for clocks
is removed. Of the eight func setup misses, the report lists five: three
from the ``cmd_valid`` port into ``u_command`` (two clock gate enables
and ``held_q[1]``: -16.0, -15.3, -8.0 ps), which the flow's report read at
-4.8 ps and better, and two from ``u_pass.current_slot[0]`` into
partition 1 (-13.9 and -8.8 ps, as the flow read them). The remaining
shift hold miss is the port path that run signoff-top-4 missed at the slow
corner. The other checks (drc, ir, LVS, power, the benches and the rest)
have not run on this layout.

Scan shift
----------

``make scan-shift`` on this run's final netlists and the partition's of
run lane-final-4 (304 s for the top)::

   rxc_lane ... SCAN PASS
   rxc_top build/flow/rxc_top/6_final.v build/flow/rxc_lane/6_final.v ...
     shift 3796 cycles with initial state 0: 3 s
     shift 3796 cycles with initial state 1: 4 s
      0  lane_rclk0   3219     3219  inverting
      1  core_clk     1793     1793  inverting
      ...
     16  core_clk     2343     2343  inverting
     17  core_clk     2343     2343  inverting
   SCAN PASS

All 18 top chains, through the partitions, shift with both initial
states; the ECO's delay cells on scan paths left the chains intact.

Next
----

- Run the whole sign-off on this layout, then the own checks on it.
- Func setup on the ``cmd_valid`` port paths: sign-off reads them 11 ps
  worse than the flow's final report; a further ECO round on this run's
  sign-off parasitics would read them as sign-off does.
- ``eco.tcl`` still holds its former route step (``TOP_ECO_STEP=route``),
  which ``make`` no longer calls; removing it changes the repair steps'
  inputs and reruns them, so it stays until the next ECO round.
- A further ECO round, if sign-off confirms the func setup misses, would
  take its own route step again; the route of every net costs two hours
  on 14 threads, and the DRT-1231 stop on untouched nets is not
  understood.
