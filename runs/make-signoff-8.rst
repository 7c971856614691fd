make signoff 8: a resumable chain, through the partition and the top's route
===========================================================================

Run make-signoff-8 is ``make signoff`` on the clean clone that runs
make-signoff-3 and make-signoff-4 had built (its own build folder, never
the main build's), on commit e397411, at low CPU priority. It was started
to go on in later working sessions: the whole target takes longer than one
(about 16 hours before commit fcc14e0), so this run is the first of a chain
that resumes where it was stopped.

What changed for it
-------------------

- ``flow/common/run_when_changed.sh`` keeps each layout's final stage, GDS
  and partition views (``RWC_KEEP``; ``kept/`` in the level's build
  folder, the newest six copies of each) and restores them when a later
  call's digest matches a kept copy (commit e646c3e). ``make signoff`` runs
  the final stage in turn on two partition layouts and four top layouts;
  before, each restart ran the earlier layouts' final stages again (about
  500 s each at the partition and 1,000 s at the top). Its self-test
  (``flow/common/run_when_changed_selftest.sh``, in ``make ci``) sees a
  stage rerun on a changed input, a kept result restored without running
  the command, and a failure on a kept copy without its output and on a
  missing input; run against the script of commit fe5a31b, which had no
  kept copies, it failed at "the kept copy of input a was not restored".
- Every sign-off run of the chain resumes by digest: the runs that only
  feed an ECO round on their level's layout files and configuration, the
  counted runs on those, the committed sources, any uncommitted change and
  the ``signoff`` version (``build/signoff/source.txt``), with the verdict
  read from the log's last line, so a resumed chain still reports a failed
  run as failed (commits e646c3e, e397411).
- The runs that only feed an ECO round check slack and clocks alone, which
  extract every corner's parasitics (commit fcc14e0); the run that feeds
  the flat-timing round adds the parasitics check (commit a5c7dab, see
  below).
- The partition's counted run goes beside the top's steps to GDS (commit
  491f64c); nothing of it is read before the flat-timing round.

Runs make-signoff-5, -6 and -7 were the same target on commits e646c3e,
fcc14e0 and 491f64c; each was stopped by hand within the partition's steps
(after 1, 43 and 4 minutes) to start again on the next commit.

Results so far
--------------

Every restart found the partition's stages up to date and restored its
final stages, GDS and views in about a minute::

   build/flow/rxc_lane/6_final.odb restored from build/flow/rxc_lane/kept/6_final.odb/e1823e71...
   build/flow/rxc_lane/6_final.gds restored from build/flow/rxc_lane/kept/6_final.gds/aa215ab3...
   build/flow/rxc_lane/rxc_lane.lef restored from build/flow/rxc_lane/kept/rxc_lane.lef/7969dba8...

The partition's feeding run (slack and clocks) took 584 s and read setup
+3.7 ps and hold +0.7 ps before the ECO round::

   PASS  slack        33 of 33 items passed, 231 s
   PASS  clocks       13 of 13 items passed, 581 s
   figures: period_ns=0.941 setup_slack_ns=0.003715 hold_slack_ns=0.000715

Its ECO round ran again (1,416 s), since the new run's parasitics carry
another date line, and wrote a database byte for byte equal to the main
build's ``5_eco.odb`` (sha256 1e2f86fa...), so the ECO layout's final
stage, GDS and views were restored. The partition's counted run, beside the
top's steps, took 1,128 s::

   figures: ... power_mw=13.495 period_ns=0.941 setup_slack_ns=0.003042 hold_slack_ns=0.00491 ...
   SIGNOFF PASS rxc_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

Its figures equal run signoff-lane-5's. ``lock`` is not applicable in the
clone, which has no copy of the locked limits' source beside it.

The top's synthesis ran again on the partition's ECO views and wrote the
same database as before, so floorplan, grid, placement and clock tree were
up to date. Global route (1,608 s, ``ROUTE_ANYWAY=1``) and the shift hold
stage (469 s) wrote databases byte for byte equal to the main build's
(sha256 bed5e51c... and 876fbdf5...). Detailed routing (8,131 s on 14
threads; 8,766 s in run top-route-11) followed that run's violation counts
iteration by iteration (8,239 after iteration 0, 11 after the fifth, none
at the end) and wrote a database byte for byte equal to its
``5_route.odb`` (sha256 14b1c720...). Its final stage (911 s) reads what
run top-route-11's did::

   slow  setup WNS -74.7 ps, TNS -1197.8 ps  hold WNS 16.2 ps, TNS 0.0 ps
   fast  setup WNS 205.8 ps, TNS 0.0 ps  hold WNS 4.2 ps, TNS 0.0 ps

and its GDS took 61 s. The status file at that point::

   pass  partition to GDS and views
   pass  partition ECO round and its views
   pass  top to GDS
   pass  signoff run rxc_lane

The run that feeds the top's ECO round (slack and clocks, 1,722 s) then
read what run signoff-top-4, the whole run on top-route-11's layout, had
read::

   FAIL  slack        37 of 42 items passed, 1192 s
   FAIL  clocks       8 of 10 items passed, 1718 s
   figures: period_ns=0.941 setup_slack_ns=-0.074745 hold_slack_ns=-0.020451

(func setup -74.7 ps, shift hold -20.5 ps; the clocks items are the clock
slew at the typical corner that the ECO round mends). Its verdict does not
count; the ECO round reads its parasitics. The run was stopped with the
working session as the ECO round began. What remains is the ECO round and
its route (about 2.5 hours in run top-eco-1), the threshold-voltage and
flat-timing rounds with their feeding runs, the top's counted run and the
own checks; the next ``make signoff`` on the clone resumes at the ECO
round.

The partition's step log of this run is empty: the redirection had caught
only the verdict test's lines (the verdict and the run's own log,
``build/signoff/rxc_lane.log``, are whole); commit 26fc447 mends it for the
next start.

A latent stop found on the way
------------------------------

The flat-timing round reads the netlist that sign-off exports
(``layout/final.v``). A run of the slack and clocks checks reads the
database and leaves ``layout/`` empty (the partition's feeding run above);
a run of the parasitics check alone wrote it (889 s on one job, on the
partition). The chain's run after the threshold-voltage round, a slack and
clocks run since commit 33d1143, would therefore have stopped the
flat-timing round on a missing input; from commit a5c7dab it adds the
parasitics check.
