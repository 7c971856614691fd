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

![rxc_top routed, run top-eco-1](runs/img/rxc_top_route.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the chip's integration notes in
`doc/integration.rst`.

## Status

The design is **not signed off**. The RTL is frozen (see below). The
partition `rxc_lane` is routed, filled and streamed to GDS, and its whole
`signoff run` in both modes gives **SIGNOFF PASS** (run signoff-lane-5, on
the database of the ECO round lane-eco-2); `make signoff` from a clean
checkout gave the same verdict and the same figures (run make-signoff-1).
The top `rxc_top` is routed with no marker, filled and streamed to GDS
(run top-route-11): the scan trunk, repeaters on long nets, the transition
limit on every pin, the denser grid over the 32x46 memories, and a shift
hold stage that leaves alone the nets whose func setup can't spare a delay
cell. Its whole `signoff run` in both modes (run signoff-top-4) gives
**SIGNOFF FAIL** with 24 checks passed. Equivalence, the RTL comparison,
the benches on RTL and netlists, coverage, mutants, crossings, LVS, drc,
the grid, power, ir (1.86% on both rails against 2.0%), routing and the SDC
checks pass. ir and electrical failed only on pending rows that had
nothing left under them, and those rows are removed; levels failed only
because that run's second checkout held no run of the partition. Open on
that run: slack (func setup -74.7 ps from `u_pass.current_slot[1]` into
partition 2's `mx_a` pins; shift hold on ports at every corner, worst
-20.5 ps at the fast corner) and clocks (clock slew up to 79.9 ps against
60 ps at the typical corner at 23 registers that hang on one branch buffer
of the tree); the ECO round below took the clock slew miss away. The tree reads 74.7
ps of skew in the flow's report and 73.9 ps in the own check, whose
insertion, 601.2 ps, misses 600 ps by 1.2 ps. Flat timing misses the same
func path and, in shift, the Gray pointers inside the partitions (-86.5 ps,
against -705.0 ps before the scan trunk).

The top's ECO round (`flow/rxc_top/eco.tcl`, commit 86aff20) is routed
with no marker, filled and streamed to GDS (run top-eco-1, files of commit
3720ceb). On sign-off's parasitics of run signoff-top-4 it repairs shift
hold one corner a session, as sign-off reads it, then func with SLVT cells
allowed, and splits the clock nets whose registers see too much slew. Its
route of the changed nets alone stopped twice with DRT-1231 on untouched
scan nets, so the route step (`flow/rxc_top/eco_route.tcl`) routes every
net again on the repaired global route (2 h on 14 threads). The flow's
final report on that layout reads func setup -13.9 ps (six endpoints,
against -74.7 ps before the round), func hold +3.4 ps and shift hold
+4.8 ps at the fast corner, and 73.8 ps of skew. Sign-off's slack and
clocks checks alone (a partial run, so no sign-off) read func setup
-16.0 ps at 8 endpoints, led by the `cmd_valid` port's paths into
`u_command`, and shift hold -3.1 ps at one port path (fast), against
-74.7 ps and -20.5 ps before the round; the clock slew miss is gone and
its pending row removed. The whole sign-off has not run on the ECO'd
layout, so the other sign-off figures below are run signoff-top-4's on the
layout before the round. The flow's shift sessions
before routing (the shift hold stage and the final report) read the kit's
clock gate view, with which OpenSTA leaves the registers behind a gate
untimed when SE is held at 1; the ECO reads a copy without that
condition, as sign-off does, and the other stages do not yet.

The figures come from the runs in `runs/README.rst`, each named below. The
partition's runs lane-final-3, lane-eco-2, lane-final-4 and signoff-lane-5
used the flow of commit 1e78595 with the ECO stage of commit 37a8d01, and
make-signoff-1 the files of commit 7227ccd; the bench figures are from
signoff-lane-5. Run top-route-11 continued run top-route-10's build (the
flow of commit 515a193) from its global route with the shift hold stage of
commit 463f771; its final stage and GDS ran with the files of commit
4382b2c. Run signoff-top-4 ran the configuration of commit f5231f0 on it,
and the own checks on signoff-top-4 used the scripts of that commit. Run
top-eco-1 routed the ECO round on top-route-11's layout with the files of
commit 3720ceb. The
scan shift figures are from run top-eco-1 (`make scan-shift` with the files
of commit 3720ceb); the scan shift was not run on top-route-11. Earlier top runs are described in
`runs/top-route-8.rst` and `runs/signoff-top-3.rst`.


| target | limit | measured | from |
|---|---|---|---|
| lane sample rate, every lane at +100 ppm | at least 250 MS/s | 250.03 MS/s | signoff-lane-5, bench `+test=workload` |
| latency, last sample to last result word | at most 320 cycles | 189 cycles | signoff-lane-5, bench `+test=workload` |
| bit-exact with lanes skewed 80 ns and +/-100 ppm | every word | 12 of 12 runs pass, RTL and both netlists of the partition | signoff-lane-5, bench and gatesim |
| coverage, lines and branches | at least 90% | 100% and 100% at both levels | `make bench-top`, `make bench-lane` |
| setup, rxc_lane, extracted, every mode and corner | at least 0 | +3.0 ps (func, slow) | signoff-lane-5 |
| hold, rxc_lane | at least 0 | +4.9 ps (shift, fast) | signoff-lane-5 |
| setup and hold, rxc_top | at least 0 | after the ECO round: -16.0 ps setup (func, slow, 8 endpoints); hold met in func, -3.1 ps in shift (fast, one port path). Before it: -74.7 ps setup (func); -5.6 / -11.7 / -20.5 ps shift hold (slow, typical, fast); flat across the levels -124.8 ps setup (func), -86.5 ps hold (shift) | slack check of signoff run `--only slack,clocks` on top-eco-1; signoff-top-4 and `check_flat_timing.py` on it |
| core_clk insertion, skew (top root to all registers) | 600 ps, 100 ps | 601.2 ps, 73.9 ps at the slow corner (routed, extracted) | `check_clock_tree.py` on signoff-top-4 |
| lane clock insertion, skew (from the partition pin) | 350 ps, 80 ps | 268.2 ps, 25.9 ps at the slow corner | lane-final-4 |
| Gray pointer bit delay, spread | 700 ps, 150 ps | 127.7 ps, 18.5 ps at the slow corner | `make check-gray` on signoff-lane-5 |
| SLVT share of cells | at most 25% | 0.4% (rxc_lane), 0.1% (rxc_top) | lane-final-4, top-eco-1's final report |
| static IR drop a rail | 0.5% partition, 2.0% top | 0.495% (rxc_lane); 1.86% VDD, 1.86% VSS (rxc_top, on the bump map) | signoff-lane-5, signoff-top-4 |
| scan chains flushed | every chain | all 18 top chains, through the partitions, and the partition's 4, on the final netlists | `make scan-shift` on top-eco-1 and lane-final-4 |
| partition size | 28,000 planned | 57,123 synthesized, 64,572 placed | signoff-lane-5 |

The top's figures rest on the partition's timing views and on the memories'
typical-only views, so they are estimates.

## RTL freeze

The RTL is frozen from commit 1e78595 on. No RTL file changed in the runs
recorded here. A later change to `rtl/` needs a reason from a report, a
review finding or a failing test, named in its commit.

## Open items

- The top has no database that passes. Run signoff-top-4's open checks
  and the own checks' misses (flat timing, clock tree) are in
  `signoff/pending`, `runs/top-route-11.rst` and `runs/signoff-top-4.rst`.
  Func setup is set by wire-heavy LVT paths from `u_pass.current_slot[1]`
  into partition 2 (45 endpoints); the ECO round's func step with SLVT
  cells reached +15.1 ps on its estimate and is not yet routed.
- Shift hold at the ports: the flow's shift sessions before the ECO round
  (`grt_shift.tcl`, `mode_report.tcl`) read the kit's clock gate view, so
  registers behind a gate are untimed there when SE is held at 1, and
  the port budgets count from another register than sign-off's. They
  read the kit's view through `flow/common/views.tcl`, which every stage
  of both levels reads; the ECO reads a copy without the gate's
  falling-arc condition, as sign-off does.
- The clock tree hangs 23 registers on a branch buffer (clock slew 79.9 ps
  at the typical corner against 60 ps on run signoff-top-4), and on run
  top-route-9 one register; the ECO round splits such nets (sign-off's
  clocks check passes on run top-eco-1), and the tree builder's clustering
  that leaves them is not changed.
- Flat timing misses in shift inside the partitions, between the Gray
  pointers' two sides (-86.5 ps at the slow corner, run signoff-top-4;
  -705.0 ps before the scan trunk), which the partition's own run and the
  sign-off through its views do not see.
- The ECO'd top (run top-eco-1) has had only sign-off's slack and clocks
  checks: func setup -16.0 ps at 8 endpoints (the `cmd_valid` port's paths
  into `u_command`, which the flow's report read 11 ps better, and
  `u_pass.current_slot[0]` into partition 1) and shift hold -3.1 ps at
  `res_ready`, fast. The whole sign-off, the own checks and a further ECO
  round on its parasitics have not run.
- The ECO round's route of the changed nets alone stopped twice with
  DRT-1231 (a pin without access point) on scan nets that had not changed,
  in its third iteration; its cause is not understood, and the route step
  now routes every net again (1 h 59 min on 14 threads, run top-eco-1).
  `eco.tcl` still holds its former route step, which `make` no longer
  calls.
- Detailed routing of the top runs on 14 threads (8,766 s on run
  top-route-11).
- `make signoff` has run from a clean checkout through the partition's
  steps (run make-signoff-1); its top steps have not, since the top's flow
  changed after that commit.
- The partition's IR drop (0.495%) is just inside its 0.5% limit; its grid has
  one M6 pair a band period. The top's drop is 1.86% against 2.0%.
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
- The own checks' self-test (`make own-checks-selftest`, nine bad inputs)
  passed again after the annotation rule changed to count only loaded drivers (the
  tree builder's dummy clock loads carry no wire). It runs on placed data.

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
and then at `rxc_top`, each level once before and once after its ECO round
(which reads the parasitics of the first run; only the second run's verdict
counts), and then the project's own checks (`doc/checks.rst`):
flat timing across the hierarchy, the clock trees of both levels together,
the Gray pointer buses, the cell mix, the scan shift through every chain and
the four-state reset simulation. It takes hours and runs outside CI. Every
step runs, and the target fails at the end if any did; misses that are
known stand in `signoff/pending`.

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
