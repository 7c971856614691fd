rxc_top route 11: shift hold repair that spares func setup, routed
=================================================================

Run top-route-11 continued run top-route-10's build (the flow of commit
515a193: scan trunk, repeaters on nets over 180 um, the denser grid over
the 32x46 memories and the transition limit on every pin) from its global
route, with the shift hold stage of commit 463f771
(``ROUTE_ANYWAY=1 make top-route``, then ``make top-gds``), on the
partition's views of lane-final-4.

Shift hold stage
----------------

On run top-route-10 the shift hold stage put a 129 ps delay cell on the
port net of ``res_ready``, which the func paths into the result FIFO's
counters share, and cost func setup unseen, since a session holds one
mode's constraints. A multi-mode session was tried first: OpenROAD's
``define_scene -mode`` and ``read_sdc -mode`` read both files, but the
func mode then listed ``core_clk`` and ``scan_clk`` and no lane clock, and
reported no func path, so the modes were not kept apart and the approach
was dropped. The stage now starts with a func session of its own
(``flow/rxc_top/func_critical.tcl``) on the global-route database, which
writes every net whose func setup slack at the slow corner is below
130 ps, the slowest delay cell's delay; the shift session holds those nets
dont_touch while it repairs hold::

   func critical nets: 7386 below 130 ps, func setup slow WNS -156.3 ps
   shift: before repair, hold slow WNS -413.8 ps, fast WNS -270.8 ps, setup slow WNS 332.0 ps
   shift: 7386 func critical nets held during hold repair
   shift: after repair, hold slow WNS 20.4 ps, fast WNS 2.9 ps, setup slow WNS 332.3 ps

It inserted 37 delay cells (108 on run top-route-8). Read in a func
session on a fresh global route of the result, the endpoints behind
``res_ready`` went from -85.5 ps (``words_q[1]``) and -135.1 ps
(``entries_q[5]``) to +47.4 ps and better; the worst func setup on that
estimate was -160.9 ps into partition 2's ``mx_a[9]`` from
``u_pass.current_slot[1]``. A fresh global route reads 30 to 60 ps worse
than the global-route stage's incremental one (-156.3 ps against -93.5 ps
on the same database), and routing has recovered more than that on
earlier runs.

Detailed route and final stage
------------------------------

Detailed routing ran on 14 threads (commit 463f771) and ended with no
marker in 8,766 s (``DRT-0199``: 12824, 2206, 1644, 95, 20, 11, 11, 0);
on eight threads run top-route-9 took 11,759 s. The final stage took 943 s
and the GDS 60 s. Final report, extracted (``6_final.rpt``)::

   core_clk   slow  top registers 4688   491.8 to  545.5, mean  523.2
   core_clk   slow  partition pins   4   288.7 to  306.6, own insertion  195.8 to  252.7, registers  484.5 to  559.3
   core_clk   slow  insertion  559.3  skew   74.7 (top and partition registers)
   core_clk   fast  insertion  364.3  skew   69.6 (top and partition registers)
   func: timing, extracted
   slow  setup WNS -74.7 ps, TNS -1197.8 ps  hold WNS 16.2 ps, TNS 0.0 ps
   fast  setup WNS 213.9 ps, TNS 0.0 ps  hold WNS -1.3 ps, TNS -1.9 ps
   max slew violations 0, max capacitance violations 0
   shift: timing, extracted
   slow  setup WNS 316.8 ps, TNS 0.0 ps  hold WNS 9.8 ps, TNS 0.0 ps
   fast  setup WNS 625.4 ps, TNS 0.0 ps  hold WNS -11.4 ps, TNS -52.0 ps

.. list-table::
   :header-rows: 1

   * - figure (flow's final report)
     - top-route-9
     - top-route-11
   * - core_clk insertion, skew, slow
     - 571.6 ps, 117.7 ps
     - 559.3 ps, 74.7 ps
   * - core_clk skew, fast
     - 93.5 ps
     - 69.6 ps
   * - func setup, slow (TNS)
     - -121.8 ps (-2,278.4 ps)
     - -74.7 ps (-1,197.8 ps)
   * - func hold, slow and fast
     - +15.7 ps, -15.0 ps
     - +16.2 ps, -1.3 ps
   * - shift hold, slow and fast
     - -20.7 ps, -39.8 ps
     - +9.8 ps, -11.4 ps
   * - slew violations
     - 1
     - 0

Every func setup miss now starts at ``u_pass.current_slot[1]`` and ends at
partition 2's ``mx_a`` pins (-74.7 ps at ``mx_a[20]``). The path is 14
cells, all LVT, and a third of it is wire: 114.3 ps into
``rebuffer14401``, 74.7 ps into ``place7000`` and 115.7 ps through the
AO32x2 that drives the partition's pin, whose view adds a setup time of
71.9 ps. The func hold miss (-1.3 ps) and the shift hold misses (-11.4 ps
from ``scan_in[14]`` into partition 3, -10.6 ps from partition 2 to
``scan_out[8]``) are on scan ports. The skew of run top-route-9 came from
one register, ``u_window.entry_q[0][19]``, hung on a branch buffer of the
tree 26 ps before every other top register; this run's tree has no such
register, and its skew is within the 100 ps limit at both corners.

ECO round
---------

Sign-off on this layout (run signoff-top-4) left func setup (-74.7 ps),
shift hold on ports at every corner (worst -20.5 ps, fast) and clock slew
at the typical corner (79.9 ps against 60 ps). The ECO round
(``flow/rxc_top/eco.tcl``) was reworked through these attempts, each on
``5_route.odb``, each stopped before or during its detailed route once a
flaw showed:

- Commit 4382b2c, on the flow's own extraction, LVT and RVT only: the func
  step's setup repair stopped at -27.9 ps on its estimate (4 resizes, 46
  pin swaps, ``RSZ-0062``); 31 hold buffers took func hold from -1.3 ps to
  +10.0 ps.
- Commit f5231f0, with SLVT allowed: the same -27.9 ps and one VT swap.
  The SLVT Liberty cells had been read before their LEF masters and were
  marked dont_use (``ORD-2056: The following 404 liberty cell(s) do not
  have LEF masters``). Commit c5a3eee reads the database first: +0.4 ps
  with 33 cells swapped to SLVT, and with a 15 ps setup margin (commit
  5c4cb2b) +15.1 ps with 66.
- Sign-off read shift hold misses at the slow and typical corners that the
  flow's report did not show. Sign-off loads one corner a session, and
  the port budgets count from the register nearest the mean clock arrival
  of the corners loaded. The shift step now runs once for each corner
  (commit ace498e), on sign-off's parasitics (commit de240bd).
- In a session on sign-off's layout and typical parasitics, the flow's
  libraries gave a worst shift hold of +1.0 ps and another reference
  register than sign-off's. The kit's clock gate view has a falling-only
  arc whose condition OpenSTA lets disable the default arc, so with SE
  held at 1 the registers behind a gate go untimed; sign-off reads a copy
  without that condition. The ECO reads such a copy too (commit 0b77d0b);
  its fast shift step then read -18.0 ps before repair.
- With the func step first and the shift steps holding every net with
  less than 130 ps of func setup slack dont_touch, the fast step left
  -16.5 ps on port paths into the result FIFO. Commit 86aff20 runs the
  shift steps first, without held nets, and the func step last.
- Sign-off's clock slew miss: the func step splits a clock net whose
  registers read over 60 ps at the slow corner in two halves behind
  BUFx12f buffers (commits d79cf6d, c608bf1). It split the branch
  buffer's net (23 registers, 86.4 ps at the slow corner) and one leaf
  (2 registers, 71.3 ps).

The round of commit 86aff20, on sign-off's parasitics of run
signoff-top-4 (``make top-eco
TOP_ECO_PARASITICS=<signoff-top-4>/parasitics``)::

   eco shift: before, fast setup WNS 625.4 ps, hold WNS -21.6 ps
   eco shift: after, with the changed nets unextracted, fast ... hold WNS 10.0 ps    (20 delay cells)
   eco shift: before, typical setup WNS 517.5 ps, hold WNS 15.6 ps                   (no change)
   eco shift: before, slow setup WNS 316.8 ps, hold WNS 22.7 ps                      (no change)
   eco func: before, slow setup WNS -101.9 ps, hold WNS 22.7 ps, fast ... hold WNS 5.7 ps
   eco func: 2 clock nets split
   eco func: after, with the changed nets unextracted, slow setup WNS 15.1 ps, hold WNS 27.6 ps, fast setup WNS 206.0 ps, hold WNS 10.0 ps
   (84 cells swapped to SLVT, 14 delay cells; 103 cells new, moved or resized, 270 nets to route again)

Read after the shift steps, with their changed nets unextracted, func
setup was -101.9 ps against -74.7 ps before them; the func step repaired
it on that reading.

The detailed route of the changed nets (``TOP_ECO_STEP=route``) took its
first iteration over the whole top, as the earlier form did on run
top-route-4: after pin access (3 min 59 s), the router's own lines read::

   Completing 30% with 508 violations.
   elapsed time = 00:11:08, memory = 14007.95 (MB).
   Completing 40% with 740 violations.
   elapsed time = 00:19:08, memory = 14500.96 (MB).
   Completing 50% with 740 violations.
   elapsed time = 00:20:41, memory = 13896.97 (MB).
   Completing 60% with 967 violations.

It was stopped there, so no ECO'd layout exists
and none was signed off. With every unchanged cell locked the violations
stay under a tenth of a full route's first iteration (12,824), but the
iteration still walks the whole die.

Next
----

- Route the ECO round to its end (``make top-eco``, then
  ``TOP_ROUTED=5_eco make top-gds``) and run the whole sign-off on it.
- Read the sequential views without the clock gate's falling-arc
  condition in every stage, as the ECO does, so that the shift hold stage
  before routing sees the registers behind clock gates; that changes
  ``flow/common/views.tcl`` and reruns both levels.
- Keep registers off the tree's branch buffers in the clock tree stage,
  rather than splitting their nets in the ECO.
