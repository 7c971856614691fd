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

First start, commit ec01dd4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's synthesis gave 17,214 cells in its flat netlist, the window queue
(``u_window``) 2,193 of them. Its placement (856 s) read::

   setup slow: WNS -20.9 ps, TNS -66.6 ps
   hold (ideal clocks) slow: WNS 21.2 ps, fast: WNS -42.7 ps
     -20.9   13  u_pass.current_slot[1]$_SDFFE_PN0P_ -> u_lane2/mx_a[36]
      -3.6   29  u_window.head_q[0]$_SDFF_PN0_ -> u_window.last_q[14]$_DFFE_PP_/D
      -1.8   28  u_window.head_q[0]$_SDFF_PN0_ -> u_result.dropped_q[3]$_SDFF_PN0_/D

and its clock tree stage (758 s), after repair::

   slow  setup WNS -37.7 ps, TNS -368.1 ps  hold WNS 18.7 ps, TNS 0.0 ps
   fast  setup WNS 181.2 ps, TNS 0.0 ps  hold WNS 7.2 ps, TNS 0.0 ps
     -37.7   28  u_window.head_q[0]$_SDFF_PN0_ -> u_result.dropped_q[5]$_SDFF_PP0_/D
      -9.3   14  u_pass.current_slot[1]$_SDFFE_PN0P_ -> u_lane2/mx_a[29]
      -9.1   30  u_window.head_q[0]$_SDFF_PN0_ -> u_window.last_q[14]$_DFFE_PP_/D

The window queue's release rule, which now compares the released block with all
four queued windows, led: its head pointer reached the compare inputs
through the 38-bit rotation of the queue, an XOR and a buffer tree, 178 ps
from its clock pin to the first compare gate. Commit a18a650 compares the
stored entries directly and puts only the four one-bit results in queue
order, with the same logic (the bench, its mutants and the four-state reset
check pass on it). The global route stage had read -149.3 ps before its
repair, on the ``mx_a`` and ``mx_b`` paths as on the former layout, when
the run was stopped for that change.

Second start, commit a18a650
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was started again on commit a18a650. The partition's
steps were up to date.
Synthesis gives 16,219 cells in the flat netlist, ``u_window`` 1,549 of them
(2,193 at the first start). Placement (744 s) reads::

   setup slow: WNS -1.8 ps, TNS -3.3 ps
   hold (ideal clocks) slow: WNS 20.9 ps, fast: WNS -42.7 ps
   cells 18937 (taps 10105 apart): flops 4689 (scan 4687), buffers 4044, inverters 1914
     -1.8   25  u_window.last_q[9]$_DFFE_PP_ -> u_result.dropped_q[3]$_SDFF_PN0_/D
     -1.3   16  u_pass.current_slot[1]$_SDFFE_PN0P_ -> u_lane2/mx_a[32]

The window queue's paths now start at the open window's last block
(``last_q``), which the overlap compare reads, and no longer at the head
pointer.

The clock tree stage (589 s) ends at func setup -77.9 ps (slow), led by
``u_pass.current_slot[1]`` into partition 0's ``mx_b`` pins, and global
route with its repair (1,225 s, ``ROUTE_ANYWAY=1``) at::

   before repair: setup slow WNS -194.0 ps, hold slow WNS 8.2 ps, fast WNS -5.7 ps, slew violations 30
   after repair:  setup slow WNS -136.5 ps (TNS -22992.2 ps), hold slow WNS 23.4 ps, fast WNS 9.1 ps, slew violations 4
   core_clk   slow  insertion  606.1  skew  121.1 (top and partition registers)
     -136.5   16  u_pass.current_slot[1]$_SDFFE_PN0P_ -> u_lane1/mx_b[28]
     -122.5   17  u_pass.current_slot[1]$_SDFFE_PN0P_ -> u_lane2/mx_a[0]

Every path of the first ten runs from the corner-turn slot register through
the bank multiplexers into the partitions' operand pins, the path family
that the ECO rounds closed on the former layout, where global route's
repair had left -93.5 ps. Here it leaves 43 ps more.

The shift hold stage then stopped the chain. Its two repair rounds, with
the 9,143 nets that func setup can't spare held, left::

   shift: round 1, hold slow WNS 10.5 ps, fast WNS -7.3 ps
   shift: round 2, hold slow WNS 10.5 ps, fast WNS -7.3 ps
   Error: grt_shift.tcl, 96 shift: hold still missed after repair

The status file read ``FAIL  top to GDS``, and every top step after it
failed for want of its inputs; the partition's counted run passed again.
A session on the failed database with a fresh global route of its own read
every fast shift hold path met, the worst at +2.2 ps (``scan_in[6]`` into
partition 1), and the endpoints that the stage had read short at +7.9 ps
(``res_ready`` into ``u_result.header_sent_q``) and +8.2 ps (``cmd_valid``
into ``u_command.held_q[0]``). Commit 83acf4f leaves a miss of up to 15 ps
to the ECO round's shift steps, which repair on sign-off's parasitics at
each corner, and ``make signoff`` was started again on it.

Third start, commit 83acf4f
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift hold stage (332 s) ended at the same figures and went on::

   shift: after repair, hold slow WNS 10.5 ps, fast WNS -7.3 ps, setup slow WNS 397.2 ps
   shift: hold missed by less than 15.0 ps, left to the ECO round

Detailed routing (3,994 s on 14 threads) went from 12,374 violations after
its first iteration to none, the final stage took 638 s and the GDS 30 s.
The partition's counted run passed once more, since the commit had
changed. The status file then read::

   pass  partition to GDS and views
   pass  partition ECO round and its views
   pass  top to GDS
   pass  signoff run rxc_lane

The final stage reads, on its own extraction::

   core_clk   slow  insertion  589.7  skew  111.4 (top and partition registers)
   slow  setup WNS -178.8 ps, TNS -35910.6 ps  hold WNS -25.9 ps, TNS -149.2 ps
   fast  setup WNS 173.4 ps, TNS 0.0 ps  hold WNS -33.7 ps, TNS -675.2 ps
     -178.8   19  u_pass.current_slot[1]$_SDFFE_PN0P_ -> u_lane2/mx_a[39]

and the run that feeds the ECO round (slack and clocks, 985 s) reads the
same setup on sign-off's extraction::

   fail setup/func/SS: -0.17878 ns (at least 0), u_pass.current_slot[1]$_SDFFE_PN0P_/QN to u_lane2/mx_a[39]; 1278 of 11912 endpoints miss, by 35.93 ns in all
   fail hold/func/FF: -0.033694 ns (at least 0), u_result.header_q[38]$_DFFE_PP_/QN to u_result.res_data[10]$_DFF_P_/D; 38 of 11904 endpoints miss, by 0.6752 ns in all
   fail port_skew/func/SS/core_clk: 0.053654 ns (at most 0.04705), u_window.entry_q[58]$_DFFE_PP_/CLK at 0.4983, mean 0.5519; 1 of 219 port registers over

On the former layout the same stage and run read -74.7 ps (run
top-route-11, run signoff-top-4), and the three ECO rounds gained about
80 ps. The slot register's paths into partition 2's ``mx_a`` pins are
104 ps worse here. Whether the ECO rounds close them was not known when
this record was written. The ECO round had begun its shift steps (121
cells new, moved or resized at the fast corner).

.. image:: img/rxc_top_make_signoff_10.png

The run was stopped in the ECO round's shift steps. Of the worst path's
858 ps from clock to pin, 500 ps lay between ``u_pass.current_slot[1]``
and the first bank multiplexer, in the slot decode and the buffer tree that
carried it to the banks of all four lanes, so the ECO rounds, which had
gained about 80 ps on the former layout, were not run on this one. Commit
ea47356 gives each lane a select register per slot for the current and the
previous block, loaded at the start of the pass, with the same values in
every cycle (the bench, its mutants and the four-state reset check pass).

Fourth start, commit ea47356
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` was started again on commit ea47356.
Its placement (796 s) reads func setup -0.7 ps, and the clock tree stage
(419 s), after repair::

   slow  setup WNS -52.0 ps, TNS -310.7 ps  hold WNS 24.3 ps, TNS 0.0 ps
   fast  setup WNS 159.5 ps, TNS 0.0 ps  hold WNS 9.6 ps, TNS 0.0 ps
     -52.0    0  u_result.words_q[5]$_SDFF_PN0_ -> u_result.words_q[5]$_SDFF_PN0_/D
     -50.7   15  u_command.taken_left_q[2]$_SDFFE_PN0P_ -> u_window.number_q[15]$_SDFFE_PN0P_/D

No path into the partitions' operand pins is among the worst ten; the
third start's clock tree stage had read -77.9 ps on them.

Global route with its repair (831 s, ``ROUTE_ANYWAY=1``)::

   before repair: setup slow WNS -130.4 ps, hold slow WNS 10.1 ps, fast WNS -9.4 ps, slew violations 12
   after repair:  setup slow WNS -51.0 ps (TNS -780.2 ps), hold slow WNS 20.2 ps, fast WNS 10.0 ps, slew violations 3
   core_clk   slow  insertion  580.5  skew  104.9 (top and partition registers)
     -51.0    0  u_result.words_q[5]$_SDFF_PN0_ -> u_result.words_q[5]$_SDFF_PN0_/D
     -47.3   12  u_pass.current_pick[1]$_DFFE_PP_ -> u_lane0/mx_a[31]

.. list-table::
   :header-rows: 1

   * - after global route and repair
     - func setup slow (ps)
     - TNS (ps)
   * - former layout (run top-route-11)
     - -93.5
     - 
   * - third start (commit 83acf4f)
     - -136.5
     - -22,992.2
   * - fourth start (commit ea47356)
     - -51.0
     - -780.2

The shift hold stage (263 s) left -4.2 ps of fast shift hold to the ECO
round (slow +7.1 ps, shift setup +434.4 ps), and detailed routing began.
Detailed routing (4,233 s at 14 threads) ended with no marker. The final
stage (540 s) and the GDS (29 s) read::

   func   slow  setup WNS -47.8 ps, TNS -170.2 ps  hold WNS 12.9 ps
   func   fast  setup WNS 166.3 ps                 hold WNS -4.0 ps, TNS -7.1 ps
   shift  fast  hold WNS -15.3 ps, TNS -74.9 ps
   cell area 124554.7 um2, utilization 97.4%, no slew or capacitance violation
     -47.8    0  u_result.words_q[5]$_SDFF_PN0_ -> u_result.words_q[5]$_SDFF_PN0_/D
     -26.0    0  u_command.cmd_ready$_SDFF_PN0_ -> u_command.cmd_ready$_SDFF_PN0_/D

(The report's list names the endpoint's register as the start of a path
from a port; the full path of the worst starts at ``res_ready``.) The third
start had read -178.8 ps (TNS -35.9 ns) at this point, and the former layout
-74.7 ps. The worst paths now end at registers behind the result and command
ports, whose budgets count from the tree's mean arrival (557.4 ps at launch
against 478.9 ps at capture for ``words_q[5]``); no path into the
partitions' operand pins is among them.

The feeding run of the slack and clocks checks (``rxc_top_before_eco``,
910 s) failed as expected, with:

- setup func SS -47.7 ps, 6 of 11,945 endpoints, TNS -169.7 ps;
- hold func FF -4.0 ps (``u_command`` entry into the kernel store's write
  data), shift TT -4.7 ps, shift FF -16.6 ps (``scan_in[14]`` into
  partition 3), shift output hold FF -9.8 ps;
- clock slew at TT 89.6 ps against 60 ps at 24 of 4,707 clock pins. Fifteen
  of them hang on ``clknet_3_7_0_clknet_clk_spine_0_1_1_regs``, whose
  BUFx12f stands at (330.6, 106.1) um, about 85 um from its registers of
  ``u_command`` and ``u_result``; it reads 30 ps at the driver and up to
  92.8 ps at the slow corner on the registers. The ECO round's clock step
  splits such nets (``flow/rxc_top/eco.tcl``);
- port skew 12.3 ps against 47.1 ps, clock skew 32.8 ps.

.. image:: img/rxc_top_make_signoff_10_final.png

ECO round
~~~~~~~~~

The round read the feeding run's parasitics (``flow/rxc_top/eco.tcl``)::

   eco shift: before, fast setup WNS 670.6 ps, hold WNS -16.6 ps
   eco shift: 46 cells new, moved or resized, 91 nets to route again
   eco shift: after, with the changed nets unextracted, fast ... hold WNS 10.0 ps
   eco shift: before, typical ... hold WNS 15.7 ps          (no change)
   eco shift: before, slow ... hold WNS 23.6 ps             (no change)
   eco func: before, slow setup WNS -183.0 ps, hold WNS 23.6 ps, fast ... hold WNS 8.3 ps
   eco func: clock net clknet_3_7_0_clknet_clk_spine_0_1_1_regs, 15 registers up to 92.8 ps of slew at the slow corner, split in two
   eco func: clock net clknet_3_6_0_clknet_clk_spine_0_1_1_regs, 10 registers up to 71.8 ps of slew at the slow corner, split in two
   eco func: 55 cells new, moved or resized, 114 nets to route again
   eco func: after, with the changed nets unextracted, slow setup WNS 14.9 ps, hold WNS 25.1 ps, fast ... hold WNS 10.0 ps
   eco route: wires taken off 24863 nets
   eco route: detailed route, 0 violation markers

The func step reads -183.0 ps where sign-off had read -47.7 ps. It reads
after the fast shift step, whose 46 new or resized cells sit on nets
without extracted parasitics, as on run top-route-11 (-101.9 ps against
-74.7 ps). The corners loaded are not the cause: on the ECO round's final
layout and parasitics, a session with the slow corner alone and one with
the slow and fast corners (``/tmp`` scripts, not kept) chose reference
registers for the port budgets whose slow arrivals differ by 0.03 ps, and
both read the same slow setup WNS of -22.5 ps. The func step's repair was
made against the -183.0 ps reading. The
func step took 839 s and the route 3,712 s; the final stage (555 s) read
func setup -27.0 ps (TNS -201.5 ps), fast hold +8.5 ps, core clock skew
69.9 ps at the slow corner. The worst paths now start at
``u_command.read_index_q``, one of the registers that the clock split moved
behind a new buffer, and end at ``u_result.dropped_q`` (19 levels) and
``u_window``.

The feeding run ``rxc_top_after_eco`` (slack and clocks) failed on one
item: setup func SS -27.0 ps, 20 of 11,945 endpoints, TNS -0.201 ns.
Every hold item passed (func FF +8.5 ps, shift TT +13.6 ps), and the clocks
check passed: clock slew 34.0 ps, port skew 16.4 ps, clock skew 31.9 ps.

Threshold-voltage round
~~~~~~~~~~~~~~~~~~~~~~~

The round (``flow/rxc_top/eco_vt.py``, on the ``rxc_top_after_eco``
parasitics) swapped 11 cells to a faster threshold voltage in its first
round and converged::

   round 1: setup session (func, slow): 11 cells faster
     before: setup WNS -27.0 ps, TNS -201.0 ps, 20 endpoints
     after 11 new swaps: setup WNS -15.3 ps, TNS -15.3 ps, 1 endpoints
     worst setup -15.3 ps at u_result.words_q[5]$_SDFF_PN0_/D
   hold sessions (func and shift, slow, typical and fast): 0 cells slower

The one endpoint left is ``res_ready`` into ``u_result.words_q[5]``, 13
levels with every cell SLVT. Sign-off's timing report of the
``rxc_top_after_eco`` run shows the path (-15.2 ps)::

   0.4700    1.0273 v input external delay
   0.0014    1.0287 v res_ready (in)
   0.0279    1.0566 v hold13765/Y (BUFx4_ASAP7_75t_SL)
   0.0188    1.0755 v input9363/Y (BUFx12f_ASAP7_75t_SL)
   0.0521    1.1276 ^ _21795_/Y (NAND2x2_ASAP7_75t_SL)
   ...
   0.0105    1.3766 ^ _24722_/Y (NOR2x1_ASAP7_75t_SL)

``hold13765`` is a hold buffer between the port and its input buffer,
ahead of every load. A session on the threshold-voltage layout with the
after-ECO parasitics read the port's hold paths through it at +17.6 ps
(shift, fast), +19.6 ps (shift, typical) and +24.7 ps (shift, slow), the
shortest into ``words_q[0]``, which leaves the long path after three shared
gates. Commit 6277a37 adds a first step to the flat-timing round (below).

Flat-timing round
~~~~~~~~~~~~~~~~~

The round of commit dbabfb1 was stopped in its move step, and the chain
was started again on commit 6277a37, whose first step (``unhold``, in
``flow/rxc_top/eco_flat.tcl``) takes hold buffers off the setup paths that
the slow corner reads short and keeps those paths' nets dont_touch in the
round's hold steps. A trial of the new steps on the threshold-voltage
layout (the ``rxc_top_after_vt`` parasitics, the joined net unrouted, no
moves applied) read::

   eco flat unhold: before, setup WNS -15.3 ps, hold WNS 25.1 ps
   eco flat unhold: hold13765 removed from u_result.words_q[5]$_SDFF_PN0_/D (-15.3 ps), its loads joined to res_ready
   eco flat unhold: 1 setup paths under 0.0 ps, 1 hold buffers removed, 14 nets kept; after, ... setup WNS 3.4 ps
   eco flat shift fast: before, ... hold WNS 0.7 ps
   eco flat shift fast: 1 cells new, moved or resized; after, ... hold WNS 8.5 ps

and, after the five hold steps, slow func setup +8.2 ps at ``words_q[5]``
(worst +3.4 ps elsewhere) and shift hold +10.3 ps at the fast corner.

The flat session chose five register moves (among them
``u_command.read_index_q``, one level up) and four repeaters.

The rest of the chain (the flat-timing round's route, final stage and GDS,
the top's counted run and the own checks) had not run when this record was
written.
