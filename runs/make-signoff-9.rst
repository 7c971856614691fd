Make signoff 9: the chain resumed through the top's ECO and threshold-voltage rounds
====================================================================================

Run make-signoff-9 is ``make signoff`` resumed on the clean clone of run
make-signoff-8 (its own build folder, never the main build's), on commit
c91737e, at low CPU priority. Against make-signoff-8's commit e397411 it
adds the parasitics check to the run that feeds the flat-timing round
(commit a5c7dab) and the partition step log's redirection (commit
26fc447); the rest is documentation.

Results so far
--------------

The flow's stages of both levels were up to date or restored from their
kept copies within about two minutes, and the run feeding the top's ECO
round (make-signoff-8's, on the same layout and configuration) was up to
date. The committed sources had changed, so the partition's counted run
ran again, beside the top's steps (about 17 minutes)::

   SIGNOFF PASS rxc_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

The top's ECO round then ran on that feeding run's parasitics. Each of its
databases is byte for byte equal to the main build's database of the same
name (sha256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - database
     - time
     - sha256 (clone and main build)
   * - ``5_eco_shift_slow.odb``
     - in the 1,245 s below
     - 7f59e8f11d374e70
   * - ``5_eco_shift_fast.odb``
     - in the 1,245 s below
     - a8f4d991f5e56566
   * - ``5_eco_func.odb``
     - 1,245 s (the three repair sessions)
     - 7e80809a8fcf530e
   * - ``5_eco.odb`` (every net routed again, 14 threads)
     - 7,908 s
     - 9ea16e419d3f7920
   * - ``5_eco_vt.odb`` (threshold-voltage round)
     - 176 s
     - 6972d2ed0228a7c1

The detailed route of the ECO round followed run top-eco-1's violation
counts iteration by iteration (13,271, 2,098, 1,638, 92, 6, 5, 5, then
none). The final stage on the ECO round's layout (906 s) read::

   slow  setup WNS -16.2 ps, TNS -73.1 ps  hold WNS 22.2 ps, TNS 0.0 ps
   fast  setup WNS 198.5 ps, TNS 0.0 ps  hold WNS 3.4 ps, TNS 0.0 ps

where run top-eco-1's record shows -13.9 ps and TNS -40.5 ps on the same
database: from commit c72e58a on, after that run, the final stage reports
each mode's timing in a session that reads the parasitics before the
constraints, as sign-off does. The
run feeding the threshold-voltage round (slack and clocks, 1,878 s) read
what run signoff-top-5, the whole run on top-eco-1's layout, had read::

   FAIL  slack        40 of 42 items passed, 1344 s
   PASS  clocks       10 of 10 items passed, 1878 s
   figures: period_ns=0.941 setup_slack_ns=-0.015975 hold_slack_ns=-0.003069

(func setup -16.0 ps, shift hold -3.1 ps; its verdict does not count). The
threshold-voltage round wrote run top-eco-vt-1's database, and its final
stage (900 s) read that run's figures::

   slow  setup WNS 5.4 ps, TNS 0.0 ps  hold WNS 22.2 ps, TNS 0.0 ps
   fast  setup WNS 197.2 ps, TNS 0.0 ps  hold WNS 3.4 ps, TNS 0.0 ps

The status file at that point::

   pass  partition to GDS and views
   pass  partition ECO round and its views
   pass  top to GDS
   pass  signoff run rxc_lane
   pass  top ECO round and its GDS
   pass  top threshold-voltage ECO round and its GDS

The run feeding the flat-timing round (slack, clocks and parasitics, 1,735
s) read run signoff-top-7's slack on the same layout, and wrote the
netlist that the round reads::

   PASS  parasitics   3 of 3 items passed, 1214 s
   PASS  slack        42 of 42 items passed, 1214 s
   PASS  clocks       10 of 10 items passed, 1735 s
   figures: period_ns=0.941 setup_slack_ns=0.005366 hold_slack_ns=0.002545

The flat-timing round's choice (202 s) read the same worst path (58
endpoints under +5 ps, worst -49.2 ps) and wrote the six clock pin moves
and 13 repeaters of run top-eco-flat-2; both lists, the database after the
moves and those after its hold sessions (two scan inputs delayed at func
fast, none elsewhere; 1,374 s) are byte for byte the main build's::

   5_eco_flat_moves.txt       12971a23cd70163d
   5_eco_flat_repeaters.txt   93a84383971329a3
   5_eco_flat_move.odb        4c975d6322de84a5
   5_eco_flat_shift_slow.odb  4a85538f2fa2073d

The run was stopped by its process group, before the working session's
end, a minute into the flat-timing round's route (about five hours after
its start). Its stages up to there resume by digest. What remains is that route (2 h 5 min in run
top-eco-flat-2), the final stage and GDS, the top's counted run (about
1.5 hours) and the own checks; the next ``make signoff`` on the clone
resumes at the route.
