Make signoff 13: the clock net split at the top's global route, tried and taken out
===================================================================================

Run make-signoff-13 is ``make signoff`` from an empty build folder on the
machine of run make-signoff-12's kind (about twice as slow as run
make-signoff-11's), at low CPU priority. It began on the commit that
brought the clock net split into the top's global-route stage (ad58a49) and
was brought forward between stages to commits 6ac9c9b, b279320, 8f9fb61
and c462393. The top's RTL is that of commit ea47356. It decided the flow
change of commit c462393: the split is taken out of the global-route stage
again. The machine was replaced before the next session, and the build
folder went with it, so the figures below are those that the session read
off the run's logs and reports while it went on; nothing of it can be read
again.

The partition
-------------

Stage times, seconds: detailed route 2,269. The ECO round wrote the
database of the earlier builds (``5_eco.odb`` sha256 1e2f86fa...), and the
partition's counted run gave, on commits 6ac9c9b and b279320::

   figures: ... power_mw=13.495 period_ns=0.941 setup_slack_ns=0.003042 hold_slack_ns=0.00491 ...
   SIGNOFF PASS rxc_lane: 26 passed

The views that it wrote are the ones committed in ``views/rxc_lane`` at
commit 8f9fb61, and ``make lane-views-check`` passed on them on commit
c462393.

The top with the clock net split (commits ad58a49 to b279320)
--------------------------------------------------------------

Stage times, seconds: placement 1,215 to 1,313 and clock tree 689 to 806
over the run's starts, global route with repair 1,698 to 1,966, shift hold
stage 502.

The split (``split_slow_clock_nets``, now in ``flow/rxc_top/clock_split.tcl``)
first stopped the global-route session with a floating point exception
in the detailed placer (``Opendp::pointOffMacro``) inside
``insert_buffer``; commit b279320 puts a detailed placement ahead of it.
It then split three leaf nets of ``clk_spine_0_1_1_regs`` (registers of
``u_result`` and ``u_command``), whose register clock pins read up to
150.9 ps of slew at the slow corner on the global route's estimate, to at
most 43.8 ps at any register clock pin. After the stage's repair::

   with the split     func setup -37.1 ps, TNS -602.1 ps (slow)
   without the split  func setup -51.0 ps, TNS -780.2 ps (slow), on the same placement

The gain was the later clock at the capture of the ``res_ready`` paths.
Those registers take ``res_ready`` in shift mode too, and the shift hold
stage then read -22.5 ps at the fast corner after its rounds (7,813
func-critical nets held; the round's second pass changed nothing), past
the stage's 15 ps gate, where without the split it leaves -4.2 ps. The
split was therefore taken out of the global-route stage (commit c462393);
it stays in ``clock_split.tcl`` for the ECO round's func step.

The top without the split (commit c462393)
------------------------------------------

The placement (``4_place.odb`` sha256 8f1accc1...) is the one that run
make-signoff-10's start on commit ea47356 placed, and the one that the
split was judged on above; run make-signoff-14 placed the same file
again. The global route with repair read::

   func setup -51.0 ps, TNS -780.2 ps (slow)
   hold +20.2 ps (slow), +10.0 ps (fast)
   core_clk insertion 580.5 ps, skew 104.9 ps (slow, global route estimate)

and the shift hold stage passed its gate. The session ended in the top's
first detailed route; no stage after it ran.
