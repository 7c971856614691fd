Make signoff 10: the current RTL on a new machine, from an empty build
=====================================================================

Run make-signoff-10 is ``make signoff`` on a new clean clone with an empty
build folder, on a new machine of the same kind (15 cores), at low CPU
priority. The machine of runs make-signoff-8 and make-signoff-9 and its
build folders were gone, so every stage of both levels ran from the
committed files.

The partition's three steps of ``make signoff`` (its flow to GDS and
views, the run that feeds its ECO round, and the ECO round with its views)
were started first on commit 58120e1, with the same commands as the target,
while the top's RTL change was being tested. ``make signoff`` itself was
then started on commit ec01dd4, the first with the current RTL, and found
them up to date or restored them from their kept copies.

The partition
-------------

The partition's RTL did not change, and its stages wrote the databases of
the earlier builds: the ECO round's ``5_eco.odb`` has sha256 1e2f86fa...,
as in runs make-signoff-8 and make-signoff-1's main build, and the final
stage of the routed layout was kept under the digest e1823e71..., as in
run make-signoff-8. Stage times (``runtimes.txt``):

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 87
   * - floorplan, grid, placement
     - 21, 50, 371
   * - clock tree, global route, detailed route
     - 170, 94, 1,174
   * - final stage, GDS, views
     - 227, 16, 96
   * - ECO round, final stage, GDS, views
     - 567, 268, 16, 121

The run that feeds the ECO round read what it read in run make-signoff-8::

   PASS  slack        33 of 33 items passed, 102 s
   PASS  clocks       13 of 13 items passed, 300 s
   figures: period_ns=0.941 setup_slack_ns=0.003715 hold_slack_ns=0.000715

The partition's counted run, on commit ec01dd4 and so with the bench cases
of the current RTL (the partition's bench runs the whole top), passed with
the figures of run signoff-lane-5 in about 13 minutes::

   figures: bench_lane_msps=250.03 bench_latency_cycles=189 synth_cells=57123 ... power_mw=13.495 period_ns=0.941 setup_slack_ns=0.003042 hold_slack_ns=0.00491 ...
   SIGNOFF PASS rxc_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

The top
-------

The top's synthesis on the current RTL gives 17,214 cells in its flat
netlist. The window queue (``u_window``) maps to 2,193 cells; it now
compares the released block with all four queued windows at once. Its
placement (856 s) reads::

   setup slow: WNS -20.9 ps, TNS -66.6 ps
   hold (ideal clocks) slow: WNS 21.2 ps, fast: WNS -42.7 ps
     -20.9   13  u_pass.current_slot[1]$_SDFFE_PN0P_ -> u_lane2/mx_a[36]
      -3.6   29  u_window.head_q[0]$_SDFF_PN0_ -> u_window.last_q[14]$_DFFE_PP_/D
      -1.8   28  u_window.head_q[0]$_SDFF_PN0_ -> u_result.dropped_q[3]$_SDFF_PN0_/D

The worst paths still run from ``u_pass`` into the partitions' ``mx_a``
pins, as on the former layout. Behind them come the window queue's release
rule, from the queue's head pointer through the four comparisons to the
open window's last block and the dropped-window count, with 28 to 33 logic
levels.
