Make signoff 12: the reworked flat-timing round, from an empty build
====================================================================

Run make-signoff-12 is ``make signoff`` on a new clean clone of commit
22b5412 with an empty build folder, on a new machine of the same kind (15
cores, 48 GiB), at low CPU priority. The machine of run make-signoff-11 and
its build folders were gone. The clone was brought forward to the later
commits while the run went on (``git pull`` between stages; the
partition's stages and the top's stages up to the detailed route read none
of the files that those commits changed). The top's RTL is that of commit
ea47356.

This machine runs the flow about twice as slowly as run make-signoff-11's
(the partition's synthesis 229 s against 111 s, placement 673 s against
380 s, detailed route 2,440 s against 1,126 s), so ``make signoff`` from an
empty build takes about eighteen hours here.

The partition
-------------

Stage times (``runtimes.txt``), seconds::

   synthesis 229, floorplan 45, grid 103, placement 673, clock tree 394,
   global route 242, detailed route 2,440, final stage 293, GDS 19, views 151
   ECO round 1,052, final stage 385, GDS 27, views 220

The ECO round wrote the database of the earlier builds: ``5_eco.odb`` has
sha256 1e2f86fa..., as in runs make-signoff-11, make-signoff-10,
make-signoff-8 and make-signoff-1's main build. The run that feeds the ECO
round read what it read before::

   PASS  slack        33 of 33 items passed, 156 s
   PASS  clocks       13 of 13 items passed, 500 s
   figures: period_ns=0.941 setup_slack_ns=0.003715 hold_slack_ns=0.000715

and the partition's counted run (on the tree of commit 22b5412, which
``make signoff`` wrote to ``build/signoff/source.txt`` at its start)
passed with the figures of runs signoff-lane-5, make-signoff-10 and
make-signoff-11::

   figures: bench_lane_msps=250.03 bench_latency_cycles=189 synth_cells=57123 ... power_mw=13.495 period_ns=0.941 setup_slack_ns=0.003042 hold_slack_ns=0.00491 ...
   SIGNOFF PASS rxc_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

The top
-------

Stage times, seconds::

   synthesis 65, floorplan 24, grid 44, placement 1,344, clock tree 796,
   global route with repair 1,829, shift hold stage 519

The clock tree stage read what runs make-signoff-10 and make-signoff-11
read (slow corner)::

   core_clk   slow  insertion  513.0  skew   73.1 (top and partition registers)

and the later stages took (seconds)::

   detailed route 11,685 (14 threads, no marker), final stage 1,103, GDS 52

Detailed routing went from 11,890 violations after its first iteration to
1,939, 1,552, 73 and 11, then stayed at 8 before it reached none, as on
run make-signoff-11. The final stage read what runs make-signoff-10 and
make-signoff-11 read::

   func: timing, extracted
   slow  setup WNS -47.8 ps, TNS -170.2 ps  hold WNS 12.9 ps, TNS 0.0 ps
   fast  setup WNS 166.3 ps, TNS 0.0 ps  hold WNS -4.0 ps, TNS -7.1 ps
   core_clk   slow  insertion  550.9  skew   69.7 (top and partition registers)

The run that feeds the ECO round (``rxc_top_before_eco``) was running when
this record was written; the session's end stops the run there.

Trial of the flat-timing round's choice of moves
------------------------------------------------

The round's choice (``flow/rxc_top/eco_flat.py`` at commit 2f42f95) was
tried on the top's globally routed layout of this run (``5_1_grt``), with
the partition's counted run's netlist and parasitics, and with the top's
netlist and parasitics written from that database by
``scripts/placed_inputs.sh`` (placement-based estimates, a development
input). That writes no typical corner, so the trial's second session read
the slow corner's estimated parasitics under the typical corner's Liberty.
The layout is not the one that the round reads in ``make signoff`` (that
comes after the ECO and threshold-voltage rounds, on sign-off's
parasitics), so the figures below say only what the choice does, not what
the round will find. The first try stopped in the move session at a clock
buffer's unconnected output, which commit 2f42f95 mends; the second ran
through (session at the slow corner 331 s)::

   eco flat: 22 endpoints under +5 ps, worst -28.3 ps
   eco flat: u_pass.current_pick[1]$_DFFE_PP_: no tap 1 buffers up, above clkbuf_3_2_0_clknet_clk_spine_0_1_1_regs: 7.2 ps earlier, 3.54 fF on clknet_clk_delay_144 (18.4 um), 20.6 ps later there, 59.9 ps of slew: it would take u_pass.current_pick[4]$_DFFE_PP_ launches paths at +8.6 ps
   eco flat: u_pass.current_pick[1]$_DFFE_PP_: no tap 3 buffers up, above clk_delay_102: 84.6 ps earlier, 1.25 fF on clknet_0_clknet_clk_spine_0_1_1_regs (4.1 um), 1.4 ps later there, 56.6 ps of slew: it would take its inputs to +4.8 ps
   eco flat: u_pass.current_pick[1]$_DFFE_PP_ launches 12 paths to -28.3 ps and cannot move (inputs +89.4 ps); with the other moves' clock shift, -28.3 ps
   eco flat: u_pass.mx_bin[4]$_DFF_P_ launches 1 paths to -22.2 ps (inputs +633.3 ps): clock pin 2 buffers up, above clk_delay_104: 47.9 ps earlier, 4.12 fF on clknet_0_clknet_clk_spine_1_1_0_regs (22.9 um), 4.5 ps later there, 30.3 ps of slew
   eco flat: u_pass.mx_bin[2]$_DFF_P_ launches 1 paths to -10.8 ps (inputs +734.7 ps): clock pin 2 buffers up, above clk_delay_111: 51.7 ps earlier, 4.35 fF on clknet_0_clknet_clk_spine_0_0_1_regs (24.3 um), 4.7 ps later there, 31.5 ps of slew
   eco flat: u_pass.mx_bin[3]$_DFF_P_ launches 1 paths to -7.4 ps (inputs +712.6 ps): clock pin 2 buffers up, above clk_delay_111: 46.6 ps earlier, 4.48 fF on clknet_0_clknet_clk_spine_0_0_1_regs (25.3 um), 9.6 ps later there, 42.0 ps of slew
   eco flat: u_pass.mx_bin[1]$_DFF_P_ launches 1 paths to -5.9 ps (inputs +581.3 ps): clock pin 2 buffers up, above clk_delay_111: 42.5 ps earlier, 3.19 fF on clknet_0_clknet_clk_spine_0_0_1_regs (17.1 um), 13.0 ps later there, 49.2 ps of slew
   eco flat: 4 moves written to ...
   eco flat: 7 repeaters written to ...

The choice refused the move of ``u_pass.current_pick[1]`` onto the BUFx2's
net ``clknet_clk_delay_144``, the move that gave run make-signoff-11's
flat miss, because ``current_pick[4]`` on the same leaf would launch its
paths at +8.6 ps, under the target of +5 ps plus the 5 ps margin. Before
the typical corner's session was added (commit 2f42f95), the same trial
with the slow corner's slews against the 60 ps limit moved only
``mx_bin[4]``: the third tap of ``current_pick[1]`` read 63.9 ps (60.5 ps
at the slow corner at ``clk_delay_129/A``), and ``mx_bin[1]`` had no tap
within the limit, so the choice's protection of a launching register that
the others' moves clock later kept ``mx_bin[2]`` and ``mx_bin[3]`` on
their leaf, since moving those two alone would have clocked ``mx_bin[1]``
later, to -13.5 ps. With the typical corner's slews the
three move together. ``current_pick[1]`` stays at -28.3 ps on this
layout, and the second threshold-voltage round's flat step is the step
that would take such a path on.

Own checks' self-test
---------------------

``scripts/own_checks_selftest.py`` (commit bc90510, with the clock
slew check's inputs written from the clock tree stages ``5_cts`` of both
levels of this run) passed: every bad input failed with its expected line,
among them the new clock slew case::

   base  clock_slew: CHECK PASS
   ok    clock_slew_heavy_net fails: FAIL clock slew func slow: tree: worst 145675.7 ps at u_lane3/u_buffer_write.g_entry[0].stored_data[37]$_DFF_P_/CLK of 54308 pins: 52 pins over 320 ps
   SELFTEST PASS

An earlier start on the placed databases alone, which have no clock trees,
read 32,587.6 ps at the partitions' clock pins in the base run, so the bad
input could not be told from it; that start was stopped, and the self-test
now writes the inputs from the clock tree stages.
