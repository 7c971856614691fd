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

![rxc_top routed, the former RTL's layout, run top-eco-flat-2](runs/img/rxc_top_eco_flat_2.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the chip's integration notes in
`doc/integration.rst`.

## Status

The figures below come from the runs named beside them, and
`runs/README.rst` gives each run's commit. The current RTL's figures of the
top come from run make-signoff-11 (commit 93ba542, RTL of ea47356) and run
make-signoff-10's fourth start (commit ea47356); the
former RTL's, from runs top-eco-flat-2 and signoff-top-9 on commit 8317b6e.

Closed:

- The partition `rxc_lane` is signed off: its whole `signoff run` gives
  **SIGNOFF PASS** (run signoff-lane-5, on the layout of the ECO round
  lane-eco-2), and `make signoff` from a clean clone gave the same verdict
  and figures (runs make-signoff-1 and, on the current RTL, make-signoff-10).
  Its RTL has not changed since.
- The top's command path was mended at commit e5f3c7a (see RTL freeze). All
  twelve bench runs pass at both levels on the current RTL (`make bench-top`,
  `make bench-lane`), with 100% of lines and branches covered.

Open:

- The top `rxc_top` is not signed off on the current RTL (commit ea47356).
  Its best sign-off measurement so far is run make-signoff-11's run of the
  slack, clocks and parasitics checks on the threshold-voltage round's
  layout (`rxc_top_after_vt`): func setup -15.3 ps at the slow corner at
  one endpoint, from the `res_ready` port into `u_result.words_q[5]`,
  behind a hold buffer that the shift hold repair put ahead of every load
  of that port; every hold item passed (worst +8.5 ps) and so did the
  clocks check. This miss stands in `signoff/pending`. The ECO round's
  layout before it read -27.0 ps at 20 endpoints. The flat-timing round's
  first step (`unhold`, commit 6277a37) takes that buffer off; its steps
  estimate func setup +3.4 ps and hold +8.3 ps on the unrouted changed
  nets (run make-signoff-11). That round has not yet been routed and
  measured.
- `make signoff` from an empty build takes longer than a working session
  on this machine kind: on run make-signoff-10 the partition's steps took
  about an hour, and the top's first two detailed routes 71 and 62 minutes
  on 14 threads; the chain routes the top three times, besides the top's
  placement, clock tree, four final stages, three feeding runs and the
  counted runs. It resumes where it was stopped while its build folder
  lasts. Run make-signoff-11 runs it
  on commit 93ba542 from an empty build on a new machine
  (`runs/make-signoff-11.rst`): the partition's databases came out byte
  for byte as before and its counted run passed again, and the top
  repeated run make-signoff-10's figures through the threshold-voltage
  round. The flat-timing round's route was stopped with the session before
  its end, so the round's final stage, the top's counted run and the own
  checks did not run.
- `runs/signoff.csv` holds, for `rxc_top`, the figures of run signoff-top-7
  on the former RTL's layout; it is rewritten from the top's counted run on
  the current RTL when that run has been made.
- The top's figures in the table below, where they are not marked as the
  current RTL's, are those of the former RTL's layout (commit 58120e1, run
  top-eco-flat-2, whole sign-off run signoff-top-9: SIGNOFF PASS, 30
  checks).

| target | limit | measured | from |
|---|---|---|---|
| lane sample rate, every lane at +100 ppm | at least 250 MS/s | 250.03 MS/s | signoff-lane-5, bench `+test=workload` |
| latency, last sample to last result word | at most 320 cycles | 189 cycles | signoff-lane-5, bench `+test=workload` |
| bit-exact with lanes skewed 80 ns and +/-100 ppm | every word | 12 of 12 runs pass, RTL and both netlists of the partition | signoff-lane-5, bench and gatesim |
| coverage, lines and branches | at least 90% | 100% and 100% at both levels, current RTL | `make bench-top`, `make bench-lane` |
| setup, rxc_lane, extracted, every mode and corner | at least 0 | +3.0 ps (func, slow) | signoff-lane-5, make-signoff-10 |
| hold, rxc_lane | at least 0 | +4.9 ps (shift, fast) | signoff-lane-5, make-signoff-10 |
| setup, rxc_top | at least 0 | current RTL: **-15.3 ps** (func, slow; threshold-voltage round's layout). Former RTL: +4.1 ps, flat across the levels +4.1 ps | make-signoff-11 (`rxc_top_after_vt`); signoff-top-9 and `check_flat_timing.py` on it |
| hold, rxc_top | at least 0 | current RTL: every item passes, worst +8.5 ps. Former RTL: +3.3 ps (func, fast), +2.6 ps (shift, fast) | make-signoff-11 (`rxc_top_after_vt`); signoff-top-9 |
| core_clk insertion, skew (top root to all registers) | 600 ps, 100 ps | former RTL: 591.5 ps, 93.5 ps at the slow corner (routed, extracted) | `check_clock_tree.py` on signoff-top-9 |
| lane clock insertion, skew (from the partition pin) | 350 ps, 80 ps | 268.2 ps, 25.9 ps at the slow corner | lane-final-4 |
| Gray pointer bit delay, spread | 700 ps, 150 ps | 127.7 ps, 18.5 ps at the slow corner | `make check-gray` on signoff-lane-5 |
| SLVT share of cells | at most 25% | 0.4% (rxc_lane); former RTL's top 0.4% (93 of 23,457 cells) | lane-final-4, `check_cell_mix.py` on top-eco-flat-2 |
| static IR drop a rail | 0.5% partition, 2.0% top | 0.495% (rxc_lane); former RTL's top 1.871% VDD and VSS, on the bump map | signoff-lane-5, signoff-top-9 |
| scan chains flushed | every chain | the partition's 4 chains; former RTL's top, all 18 chains through the partitions | `make scan-shift` on lane-final-4 and top-eco-flat-2 |
| partition size | 28,000 planned | 57,123 synthesized, 64,572 placed | signoff-lane-5 |

The top's figures rest on the partition's timing views and on the memories'
typical-only views, so they are estimates.

The top's flow routes it and then takes it through three ECO rounds on
sign-off's parasitics, each on the layout before it:

- The ECO round (`flow/rxc_top/eco.tcl`) repairs shift hold one corner a
  session, then func with SLVT cells allowed, splits the clock nets whose
  registers see too much slew, and routes every net again
  (`flow/rxc_top/eco_route.tcl`).
- The threshold-voltage round (`flow/rxc_top/eco_vt.py`) changes only
  cells' threshold voltage, which the kit draws with the same outline,
  pins and obstructions, so no wire moves and no route follows.
- The flat-timing round (`flow/rxc_top/eco_flat.py`) first takes hold
  buffers off the setup paths that the slow corner reads short, then, from
  a flat session of both netlists, moves launching top registers' clock
  pins up the tree and puts repeaters half-way along long top-level wires
  on the paths into the partitions that stay short, repairs hold one scene
  a session, and routes every net again.

Every round reads one mode and one corner a session, with the parasitics
read before the constraints, as sign-off reads them.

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

Besides the top's sign-off (see Status):

- The partition's timing view has scalar pin checks written at no input
  slew and no derates on the partition's own delays, so sign-off at the top
  through the view can read a path better than the flat timing across the
  levels (+8.6 ps against -49.2 ps on the former RTL's layout,
  `runs/top-eco-flat-1.rst`). The project's flat timing check in
  `make signoff` guards those paths, and the flat-timing ECO round mends
  them.
- A route of the changed nets alone after an ECO stopped with DRT-1231 (a
  pin without access point) on scan nets that had not changed (runs
  top-eco-1 and top-eco-flat-1); the cause is not understood. The ECO
  rounds' route steps therefore take the wires off every net and route the
  top again on the round's global route. `eco.tcl` still holds the former
  route step, which `make` does not call, and `flow/rxc_top/retired/`
  keeps the list of nets by name that `flow/rxc_top/eco_route_nets.txt`
  held at commit 58120e1, where it runs.
- The clock tree builder leaves branch buffers with too many registers
  (24 pins at 89.6 ps of clock slew at the typical corner against 60 ps on
  run make-signoff-10's routed layout); the ECO round splits those nets, and
  the clustering is not changed.
- The flat-timing round's repeaters are judged before routing on the
  placement estimate of the changed nets, which read the worst unchanged
  path 92 ps better than sign-off's extraction on the former RTL's layout
  (long wires into the partition pins run on M2 and M4). Only the routed,
  extracted result counts. The round's register moves bring clocks
  earlier: the core tree's skew across the levels was 93.5 ps against
  100 ps on the former RTL's layout; the round keeps each moved pin within
  95 ps of the latest.
- The threshold-voltage round's rule for the partition clock pins (a pin
  more than 2 ps after the mean of the four gets a faster driver) moved all
  three later pins over two rounds on run top-eco-vt-1, not only the latest.
- In shift the flat timing check sets false the paths to the `D` pins of
  the scan flops whose `SE` the case analysis holds at 1, since those flops
  store `SI`; both levels' own sign-off runs still time `D` in shift. With
  `D` timed, the flat shift analysis of run top-eco-vt-1 read hold misses
  at the crossings (-78.2 ps at the slow corner, -40.8 ps at the fast
  corner from the `lane_data` ports). A capture cycle, which is not one of
  the block's modes, would meet those paths: a test program that pulses one
  must mask the crossings' flops (`doc/checks.rst`).
- In shift mode the top times each partition through its func-mode timing
  view, with `scan_clk` named on the lane clock ports; a shift-mode view of
  the partition is not written.
- The partition's file list in `flow/rxc_lane/config.mk` names
  `rtl/rxc_window.sv`, which the partition does not use, so a change to it
  reruns the partition's synthesis (the netlist comes out the same).
- The partition's IR drop (0.495%) is just inside its 0.5% limit; its grid
  has one M6 pair a band period.
- The partition's `core_clk` insertion (273.5 ps at the slow corner, run
  lane-final-4) is above the 250 ps aimed at for the partition's share of
  the 600 ps budget; the gated branches set it.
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
- The own checks' self-test (`make own-checks-selftest`, ten bad inputs)
  runs on placed data.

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
