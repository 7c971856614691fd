make signoff 1: the partition from a clean checkout
===================================================

Run make-signoff-1 was ``make signoff`` on a clean clone of commit 7227ccd,
with an empty build folder, at the flow's pinned thread counts (eight for
the partition) and ``signoff run -j 8``, started at low CPU priority beside
other runs. Its status file after the partition's steps::

   pass  partition to GDS and views
   pass  partition ECO round and its views
   pass  signoff run rxc_lane

and the sign-off's last line::

   SIGNOFF PASS rxc_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every figure of its ``report.json`` equals that of run signoff-lane-5 (setup
+3.0 ps, hold +4.9 ps, IR drop 0.495%, 13.49 mW, 64,572 placed cells, 0 DRC
violations, 602,728 vias, 250,467.2 um of wire), apart from the RTL
simulation's run time (4.3 s against 3.6 s). The first sign-off run, which
only feeds the ECO round its parasitics, failed on ``electrical`` as
expected. Stage times of the partition (``runtimes.txt``): synthesis 162 s,
floorplan 52 s, grid 101 s, placement 566 s, tree 321 s, global route 182 s,
detailed route 2,383 s, final 388 s, ECO round 1,239 s, final again 414 s;
about 2 h 20 min from start to the judged sign-off.

The run was stopped when it reached the top's placement, since the
top's flow of that commit had been replaced (``top-grt-1.rst``); the top's
steps of ``make signoff`` have not yet run from a clean checkout.
