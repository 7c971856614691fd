Make signoff 11: the current RTL on a new machine, from an empty build
=====================================================================

Run make-signoff-11 is ``make signoff`` on a new clean clone of commit
93ba542 with an empty build folder, on a new machine of the same kind
(15 cores, 48 GiB), at low CPU priority. The machine of run
make-signoff-10 and its build folders were gone, so every stage of both
levels ran from the committed files. The top's RTL is that of commit
ea47356, and the flat-timing round has the ``unhold`` step of commit
6277a37, whose route run make-signoff-10 did not reach.

The partition
-------------

The partition's stages wrote the databases of the earlier builds: the ECO
round's ``5_eco.odb`` has sha256 1e2f86fa..., as in runs make-signoff-10,
make-signoff-8 and make-signoff-1's main build. Stage times
(``runtimes.txt``), seconds::

   synthesis 111, floorplan 26, grid 53, placement 380, clock tree 178,
   global route 133, detailed route 1,126, final stage 237, GDS 17, views 117
   ECO round 640, final stage 257, GDS 13, views 114

The run that feeds the ECO round read what it read in run make-signoff-10::

   PASS  slack        33 of 33 items passed, 116 s
   PASS  clocks       13 of 13 items passed, 326 s
   figures: period_ns=0.941 setup_slack_ns=0.003715 hold_slack_ns=0.000715

and the partition's counted run passed with the figures of runs
signoff-lane-5 and make-signoff-10::

   figures: bench_lane_msps=250.03 bench_latency_cycles=189 synth_cells=57123 ... power_mw=13.495 period_ns=0.941 setup_slack_ns=0.003042 hold_slack_ns=0.00491 ...
   SIGNOFF PASS rxc_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

The top
-------

Stage times, seconds::

   synthesis 39, floorplan 15, grid 20, placement 814, clock tree 494,
   global route with repair 1,085

The placement read func setup -0.7 ps (TNS -1.2 ps) at the slow corner and
the clock tree stage core_clk insertion 513.0 ps, skew 73.1 ps (slow); the
shift hold stage's second round read hold -4.2 ps at the fast corner, as
on run make-signoff-10's fourth start.
