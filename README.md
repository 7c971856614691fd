# Ophiuchus-RXC

Ophiuchus-RXC is an ASAP7 block that cancels crosstalk between four
qubit-readout feedlines in the frequency domain. Each feedline arrives as a
lane of 64-bit words at 250 MS/s. Every lane is windowed and transformed in
blocks of 32 samples, each bin is corrected from the same bin of its own and
both neighbouring feedlines and its own previous block, and eight tones a
feedline are returned to baseband and integrated against matched envelopes.
The lane partition `rxc_lane` is hardened once and placed four times in the
top `rxc_top`, which holds 15 SRAM macros, deskew control, the command decoder
and the result stream. The core clock is 1.0625 GHz (941 ps).

![rxc_lane routed](runs/img/rxc_lane_route.png)

![rxc_top routed, run top-eco-flat-2](runs/img/rxc_top_eco_flat_2.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the chip's integration notes in
`doc/integration.rst`.

## Status

The top's RTL changed at commit e5f3c7a to mend three defects of its command
path, after its layout had been signed off, and at ea47356 for timing (see
RTL freeze).
The top is not yet signed off on the current RTL. `make signoff` (run
make-signoff-10, on a clean clone; see the open items) routed the top of
commit 83acf4f with no marker and streamed it to GDS, but its final stage
and the run that feeds the ECO round read func setup -178.8 ps at the slow
corner, from the corner turn's slot register into partition 2's `mx_a`
pins (the former layout read -74.7 ps there before its ECO rounds). Commit
ea47356 gives each lane its own slot-select registers, and the run was
started again on it: its global route with repair reads -51.0 ps (TNS
-0.78 ns) against -136.5 ps (TNS -23.0 ns) before. Until its counted run, the top's figures below are
those of the layout of the RTL before the change, at commit 58120e1. All twelve bench runs pass
at both levels on the current RTL (`make bench-top`, `make bench-lane`),
with 100% of lines and branches covered.

On the RTL of commit 58120e1, both levels gave **SIGNOFF PASS**: the
partition in run signoff-lane-5 and the top in run signoff-top-9 (30
checks passed, none failed or open), on the layout of the flat-timing ECO
round (run top-eco-flat-2). The project's own checks passed on it as well,
flat timing across the levels included, and `signoff/pending` is empty.
The partition's RTL has not changed since.

The partition `rxc_lane` is routed, filled and streamed to GDS, and its
whole `signoff run` in both modes gives **SIGNOFF PASS** (run
signoff-lane-5, on the database of the ECO round lane-eco-2); `make signoff`
from a clean checkout gave the same verdict and the same figures (run
make-signoff-1).

The top `rxc_top` is routed with no marker, filled and streamed to GDS
(run top-route-11), then taken through three ECO rounds on sign-off's
parasitics:

- The ECO round (`flow/rxc_top/eco.tcl`, run top-eco-1) repairs shift hold
  one corner a session, then func with SLVT cells allowed, splits the
  clock nets whose registers see too much slew, and routes every net again
  (`flow/rxc_top/eco_route.tcl`, 2 h on 14 threads), since its route of the
  changed nets alone stopped twice with DRT-1231 on untouched scan nets.
  The whole sign-off on that layout (run signoff-top-5) passes 28 checks
  and leaves slack open: func setup -16.0 ps at 8 endpoints, led by the
  `cmd_valid` port into `u_command`'s clock gates, and shift hold -3.1 ps
  at `res_ready` (fast), against -74.7 ps and -20.5 ps before the round
  (run signoff-top-4).
- The threshold-voltage round (`flow/rxc_top/eco_vt.py`, run
  top-eco-vt-1) changes only cells' threshold voltage, which the kit
  draws with the same outline, pins and obstructions, so no wire moves and
  no route follows. Its sessions read one mode and one corner with the
  parasitics before the constraints, as sign-off does. The ECO round of
  run top-eco-1 read the constraints first; a session in that order on its
  layout counted the port budgets from another register and read the
  `cmd_valid` paths 8 ps better than sign-off. It
  swapped 15 cells in two rounds, three of them the buffers that drive the
  partitions' `core_clk` pins, which brings the tree's insertion across
  the levels under its limit. The whole sign-off on the result (run
  signoff-top-7) passes every check: slack in every mode and corner (func
  setup +5.4 ps slow, func hold +3.4 ps fast, shift hold +2.5 ps fast),
  LVS, drc, ir (1.87% on both rails against 2.0%), clocks and the rest.
  The run before it on the same layout (signoff-top-6) was stopped after
  its slack check had passed every item and failed only on the pending
  row that had nothing left under it, which is removed.
- The flat-timing ECO round (`flow/rxc_top/eco_flat.py`, run
  top-eco-flat-2) mends the paths that the project's flat timing check
  failed on that layout (func setup -49.2 ps into partition 2's `mx_a`
  pins, where sign-off through the partition's view read +8.6 ps). A flat
  session of both netlists picks the launching top registers whose clock
  pins move one or two buffers up the tree (six, within the skew limit),
  and puts a repeater half-way along each long top-level wire on the paths
  still short (13, on wires of 30 to 61 ps). Scan inputs short of hold
  after the moves get delay cells of their own (two), and the whole top is
  routed again (2 h 5 min, no marker). Sign-off on the result (run
  signoff-top-9) passes every check: func setup +4.1 ps slow, func hold
  +3.3 ps fast, shift hold +2.6 ps fast, IR drop 1.871%. Its first form
  (run top-eco-flat-1) let the hold repair put a 107 ps delay cell on a
  moved register's output net and made func setup worse; it was not used.

The project's own checks on run top-eco-flat-2 (flat timing and the clock
tree on run signoff-top-9's netlist and parasitics, the cell mix and the
scan shift on the final databases and netlists) all pass. Flat timing:
func setup +4.1 ps (slow) on the top's own worst path, func hold +3.3 ps
(fast); in shift hold +17.2 ps slow and +3.3 ps fast, with the paths to
the scan flops' `D` pins set false since `scan_en` holds every scan flop's
`SE` at 1 (with them timed, run top-eco-vt-1 read -78.2 ps; commit 947a5da
changed the check). The clock tree: core_clk insertion 591.5 ps against
600 ps, skew 93.5 ps against 100 ps (62.8 ps before the round, which moved
clock pins earlier). The cell mix passes, and the scan shift passes
through all 18 top chains. On run top-eco-vt-1 the flat check had failed
in func at -49.2 ps (`runs/top-eco-flat-1.rst`).

The figures come from the runs in `runs/README.rst`, each named below. The
partition's runs lane-final-3, lane-eco-2, lane-final-4 and signoff-lane-5
used the flow of commit 1e78595 with the ECO stage of commit 37a8d01, and
make-signoff-1 the files of commit 7227ccd; the bench figures are from
signoff-lane-5. Run top-route-11 continued run top-route-10's build (the
flow of commit 515a193) from its global route with the shift hold stage of
commit 463f771; its final stage and GDS ran with the files of commit
4382b2c. Run signoff-top-4 ran the configuration of commit f5231f0 on it.
Run top-eco-1 routed the ECO round on top-route-11's layout with the files
of commit 3720ceb, and run signoff-top-5 ran the configuration of commit
5e123f8 on it. Run top-eco-vt-1 ran the threshold-voltage round, the final
stage and the GDS with the files of commit 9547818; run signoff-top-7 ran
the configuration of commit 9547818 with the pending row of the slack
check removed, and the own checks and the scan shift on it used the
scripts of that commit. Run top-eco-flat-2 ran the flat-timing ECO round,
the final stage and the GDS with the files of commit 8317b6e, and run
signoff-top-9 the configuration and own checks of that commit on it.
Earlier top runs are described in
`runs/top-route-8.rst` and `runs/signoff-top-3.rst`.


| target | limit | measured | from |
|---|---|---|---|
| lane sample rate, every lane at +100 ppm | at least 250 MS/s | 250.03 MS/s | signoff-lane-5, bench `+test=workload` |
| latency, last sample to last result word | at most 320 cycles | 189 cycles | signoff-lane-5, bench `+test=workload` |
| bit-exact with lanes skewed 80 ns and +/-100 ppm | every word | 12 of 12 runs pass, RTL and both netlists of the partition | signoff-lane-5, bench and gatesim |
| coverage, lines and branches | at least 90% | 100% and 100% at both levels | `make bench-top`, `make bench-lane` |
| setup, rxc_lane, extracted, every mode and corner | at least 0 | +3.0 ps (func, slow) | signoff-lane-5 |
| hold, rxc_lane | at least 0 | +4.9 ps (shift, fast) | signoff-lane-5 |
| setup and hold, rxc_top | at least 0 | +4.1 ps setup (func, slow); hold +3.3 ps (func, fast) and +2.6 ps (shift, fast). Flat across the levels: +4.1 ps setup (func, slow); hold +3.3 ps (func and shift, fast) | signoff-top-9; `check_flat_timing.py` on it |
| core_clk insertion, skew (top root to all registers) | 600 ps, 100 ps | 591.5 ps, 93.5 ps at the slow corner (routed, extracted) | `check_clock_tree.py` on signoff-top-9 |
| lane clock insertion, skew (from the partition pin) | 350 ps, 80 ps | 268.2 ps, 25.9 ps at the slow corner | lane-final-4 |
| Gray pointer bit delay, spread | 700 ps, 150 ps | 127.7 ps, 18.5 ps at the slow corner | `make check-gray` on signoff-lane-5 |
| SLVT share of cells | at most 25% | 0.4% (rxc_lane), 0.4% (rxc_top, 93 of 23,457 cells) | lane-final-4, `check_cell_mix.py` on top-eco-flat-2 |
| static IR drop a rail | 0.5% partition, 2.0% top | 0.495% (rxc_lane); 1.871% VDD, 1.871% VSS (rxc_top, on the bump map) | signoff-lane-5, signoff-top-9 |
| scan chains flushed | every chain | all 18 top chains, through the partitions, and the partition's 4, on the final netlists | `make scan-shift` on top-eco-flat-2 and lane-final-4 |
| partition size | 28,000 planned | 57,123 synthesized, 64,572 placed | signoff-lane-5 |

The top's figures rest on the partition's timing views and on the memories'
typical-only views, so they are estimates.

## RTL freeze

The RTL was frozen from commit 1e78595 on. Commit e5f3c7a changed the top's
command path (`rxc_window`, `rxc_command`, `rxc_pass` and the dropped-window
count in `rxc_result`), because three bench cases failed on it: the fifth
stream of `enable` (four queued windows that no release reaches stopped the
command stream), the third stream of `silent_lane` (a kernel write slipped
between back-to-back windows whose releases lay far apart) and the second
stream of `swap` (a late window at the queue's front made the windows behind
it late). Commit ec01dd4 restated one rule of `rxc_window` so that Icarus
elaborates it, and commits a18a650 and ea47356 shortened the slowest paths
that run make-signoff-10 reported (the window queue's release rule, and the
corner turn's slot select, now a register per lane and slot), each with the
same logic. No partition file changed. A later change
to `rtl/` needs a reason from a report, a review finding or a failing test,
named in its commit.

## Open items

- The partition's timing view does not carry what the flat check found
  on run top-eco-vt-1: its pin checks are scalar and written at no input
  slew (the first hold buffer behind a pin lost 37 ps to a 176 ps edge),
  and it has no derates on the partition's own delays (about 19 ps).
  Sign-off through the view read +8.6 ps where the flat check read
  -49.2 ps (`runs/top-eco-flat-1.rst`). The flat-timing ECO round closed
  those paths (run top-eco-flat-2), but sign-off alone would not have
  seen them; the flat check in `make signoff` is what guards them. A view
  indexed by slew, or a transition limit on the partition's input pins,
  would let sign-off and the top's own repair see the slew part.
- The flat-timing round brings moved registers' clocks earlier: the core
  tree's skew across the levels is 93.5 ps against its 100 ps limit on run
  signoff-top-9 (62.8 ps before), with `u_pass.mx_bin[2]` now the earliest
  clock pin. The round keeps each moved pin within 95 ps of the latest.
- The round's repeaters were judged before routing by a probe that read
  the placement estimate of the changed nets in the flat design; the
  estimate read the worst unchanged path 92 ps better than sign-off's
  extraction, since the long wires into the partition pins run on M2 and
  M4 with 1.2 to 1.7 times the estimate's resistance. Only the routed,
  extracted result (runs signoff-top-9 and the own checks on it) is
  counted.
- In shift the flat timing check sets false the paths to the `D` pins of the
  scan flops whose `SE` the case analysis holds at 1 (all 39,086), since
  those flops store `SI`; both levels' own sign-off runs still time `D` in
  shift. With `D` timed, the flat shift analysis of run top-eco-vt-1 read
  hold misses at the crossings' first stages and words inside the
  partitions (-78.2 ps at the slow corner) and from the `lane_data` ports
  (-40.8 ps at the fast corner): in shift both sides of a crossing run on
  `scan_clk` by separate branches of 800 to 1,000 ps whose 5% derates take
  about the crossings' data delay. A capture cycle, which is not one of the
  block's modes, would meet those paths: a test program that pulses one
  must mask the crossings' flops (`doc/checks.rst`).
- Shift hold at the ports: the flow's shift sessions before the ECO round
  (`grt_shift.tcl`) read the kit's clock gate view, so registers behind a
  gate are untimed there when SE is held at 1; they read the kit's view
  through `flow/common/views.tcl`, which every stage of both levels reads.
  The ECO rounds read a copy without the gate's falling-arc condition, as
  sign-off does. Every ECO round reads the parasitics before the
  constraints, as sign-off does, since commit c1cc0b7; run top-eco-1's
  round read them the other way round, so its port budgets counted from
  another register than sign-off's.
- The clock tree hangs 23 registers on a branch buffer (clock slew 79.9 ps
  at the typical corner against 60 ps on run signoff-top-4), and on run
  top-route-9 one register; the ECO round splits such nets (sign-off's
  clocks check passes on runs signoff-top-5 and signoff-top-7), and the
  tree builder's clustering that leaves them is not changed.
- The threshold-voltage round's rule for the partition clock pins (a pin
  more than 2 ps after the mean of the four gets a faster driver) moved
  all three later pins over two rounds, not only the latest; the setup
  repair took back the 10 ps that partitions 1 and 2 lost on their input
  paths.
- The ECO round's route of the changed nets alone stopped twice with
  DRT-1231 (a pin without access point) on scan nets that had not changed,
  in its third iteration; its cause is not understood, and the route step
  now routes every net again (1 h 59 min on 14 threads, run top-eco-1).
  `eco.tcl` still holds its former route step, which `make` no longer
  calls.
- Detailed routing of the top runs on 14 threads (8,766 s on run
  top-route-11).
- The top is not signed off on the current RTL. `make signoff` from a
  clean checkout takes longer than a working session here (about 16 hours
  on the former layout), so it resumes where it was stopped: every flow
  stage and sign-off run whose inputs have not changed is skipped, and each
  layout's final stage, GDS and partition views are kept per digest and
  restored (`flow/common/run_when_changed.sh`). On the RTL of commit
  58120e1, runs make-signoff-8 and make-signoff-9 (`runs/make-signoff-8.rst`,
  `runs/make-signoff-9.rst`) took it on a clean clone through the top's ECO
  and threshold-voltage rounds, with databases byte for byte those of the
  main build, but not to its end; the signed-off layout's steps ran one by
  one in the main build folder (runs top-route-11, top-eco-1, top-eco-vt-1,
  top-eco-flat-2 and the sign-off runs named above). Run make-signoff-10
  (`runs/make-signoff-10.rst`) runs it on the current RTL on a new clean
  clone. It rebuilt the partition with the same databases and its counted
  run passed, and it took the top to GDS (detailed route 3,994 s, no
  marker). Its run before the ECO round fails slack at -178.8 ps of func
  setup (1,278 endpoints, the `u_pass.current_slot` paths into the
  partitions' operand pins), -33.7 ps of func hold at the fast corner and
  one port register's clock skew. The ECO rounds gained about 80 ps on the
  former layout, so they were not run on it: commit ea47356 replaced the
  slot register's decode and buffer tree (500 ps of that path) with a
  select register per lane and slot, and the run started again there.
- A change to `rtl/rxc_window.sv` reruns the partition's synthesis, since
  the partition's file list in `flow/rxc_lane/config.mk` names that file
  although the partition does not use it. The netlist comes out the same,
  and the later stages are up to date.
- `flow/rxc_top/retired/` keeps the ECO route's list of nets by name on the
  former layout (DRT-1231 on run top-route-11's ECO round). No step reads it
  now; it is the list that `flow/rxc_top/eco_route_nets.txt` held at commit
  58120e1, where it runs.
- The partition's IR drop (0.495%) is just inside its 0.5% limit; its grid has
  one M6 pair a band period. The top's drop is 1.87% against 2.0% (run
  signoff-top-7).
- The partition's `core_clk` insertion (273.5 ps at the slow corner, run lane-final-4) is above
  the 250 ps aimed at for the partition's share of the 600 ps budget; the
  gated branches set it. The top's tree still meets 600 ps with it.
- About 6,000 hold buffers in the partition and 3,400 delay cells at the top
  (run top-route-5) sit mostly on scan links between flip-flops under
  different clock gates, because chains are ordered by place and not by
  clock leaf.
- The top's own chains hold 2,343 flip-flops each and the partitions' core
  chains 1,794: the 10% rule of the specification is met within each level,
  not across them. Chain 0 of each partition (3,219) sets the shift length.
- Mutants that survive the bench: at `rxc_lane`, three (the lane side's read
  pointer decode used only for the full flag, a transform stage's idle
  enable and an integrator enable); at `rxc_top`, two (a kernel-read enable
  and an integrator enable). Each is argued by reading the RTL to change no
  output, which is not a proof. Both levels pass the mutant bars.
- The planned partition size of 28,000 cells was missed (57,123 synthesized);
  the specification's size was corrected, and the count stays below the
  locked ceiling.
- The reset-minimum case covers lane 3's reset at minimum length only
  together with the others, because a case holds at most eight events.
- In shift mode the top times each partition through its func-mode timing
  view, with `scan_clk` named on the lane clock ports; a shift-mode view of
  the partition is not written.
- The own checks' self-test (`make own-checks-selftest`, ten bad inputs)
  passed with the flat check's shift treatment of commit 947a5da, whose
  new case leaves `scan_en` free in shift. It runs on placed data.

## Using the repository

The tools that the project needs are on the machine: the sign-off command
`signoff`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 (standard
library only). Only the `signoff` verdict SIGNOFF PASS counts as sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's unit tests, checks that the committed cases equal the
generator's output, runs `signoff run --only lock,design,bench,mutants,coverage`
at both levels, the four-state reset check and the floorplan check's
self-test, takes the partition through placement and writes its abstract,
holds the placed partition to the floorplan and scan targets, synthesizes
the top, and runs `signoff run --early` on the placed partition and the
synthesized top.

`make signoff` rebuilds both levels to GDS, runs `signoff run` at `rxc_lane`
and then at `rxc_top`, after each level's ECO rounds; only those two runs'
verdicts count. Each ECO round reads the parasitics of a run of the slack
and clocks checks alone on the layout before it: at the partition, its ECO
round; at the top, the ECO round, the threshold-voltage round
(`flow/rxc_top/eco_vt.py`) and the flat-timing ECO round
(`flow/rxc_top/eco_flat.py`, `make top-eco-flat`), which reads that run's
netlist as well. The partition's counted run goes beside the top's steps to
GDS. Then come the project's own checks (`doc/checks.rst`):
flat timing across the hierarchy, the clock trees of both levels together,
the Gray pointer buses, the cell mix, the scan shift through every chain and
the four-state reset simulation. It takes hours and runs outside CI. Every
step runs, and the target fails at the end if any did; misses that are
known stand in `signoff/pending`. A stopped `make signoff` resumes: a flow
stage or sign-off run whose inputs have not changed is not run again, and
each layout's final stage, GDS and partition views are kept under `kept/`
in the level's build folder and restored when the same inputs come back. A
counted run runs again when the committed sources, any uncommitted change
or the `signoff` version changed (`build/signoff/source.txt`).

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/` | the top-level testbench, memory models, kit cell models for Icarus |
| `model/` | the bit-exact Python reference model |
| `scripts/` | the case generator (`gen_cases.py`) and the project's own checks |
| `flow/` | ORFS synthesis settings, SDC by mode, and the OpenROAD stages of each level from floorplan to GDS and ECO |
| `signoff/` | sign-off configuration; the `.limits.toml` files are locked |
| `designs/` | design descriptions that the sign-off reads |
| `doc/` | specification, interface, integration notes, checks, design review |
| `runs/` | the run table and a record of each run that decided something |

`build/` holds everything that is built; it may be a link to a cache folder.
