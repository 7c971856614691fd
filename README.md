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

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the chip's integration notes in
`doc/integration.rst`.

## Status

The design is **not signed off**. The RTL is frozen (see below). The
partition `rxc_lane` is routed, filled and streamed to GDS, and its whole
`signoff run` in both modes (run signoff-lane-3) passes 25 of 26 checks that
apply; the one failure is a missing buffer on its two reset ports, which the
ECO stage adds. The top `rxc_top` has its designed clock tree but is not yet
routed: two detailed routes stopped in the memories' pin channels, and a
third build, with all pin channels at 10.8 um, stopped in the clock tree's
balancing step (see the open items). No whole `signoff run` of the top has
been made yet.

The figures come from the runs in `runs/README.rst`, each named below. The
partition's runs lane-*-3 and signoff-lane-3 used the flow of commit
1e78595; the bench figures are from the same sign-off run.

| target | limit | measured | from |
|---|---|---|---|
| lane sample rate, every lane at +100 ppm | at least 250 MS/s | 250.03 MS/s | signoff-lane-3, bench `+test=workload` |
| latency, last sample to last result word | at most 320 cycles | 189 cycles | signoff-lane-3, bench `+test=workload` |
| bit-exact with lanes skewed 80 ns and +/-100 ppm | every word | 12 of 12 runs pass, RTL and both netlists of the partition | signoff-lane-3, bench and gatesim |
| coverage, lines and branches | at least 90% | 100% and 100% at both levels | `make bench-top`, `make bench-lane` |
| setup, rxc_lane, extracted, every mode and corner | at least 0 | +3.7 ps (func, slow) | signoff-lane-3 |
| hold, rxc_lane | at least 0 | +0.7 ps (func and shift, fast) | signoff-lane-3 |
| setup and hold, rxc_top | at least 0 | after the tree: -1.4 ps setup, +4.5 ps hold (estimate on the partition's views, not extracted) | top-cts-2 |
| core_clk insertion, skew (top root to all registers) | 600 ps, 100 ps | 545.4 ps, 72.5 ps at the slow corner (flow estimate before routing) | top-cts-2 |
| lane clock insertion, skew (from the partition pin) | 350 ps, 80 ps | 266.0 ps, 26.0 ps at the slow corner | lane-final-3 |
| Gray pointer bit delay, spread | 700 ps, 150 ps | 127.5 ps, 18.1 ps at the slow corner | `make check-gray` on signoff-lane-3 |
| SLVT share of cells | at most 25% | 0.4% (rxc_lane), 0% (rxc_top after the tree) | lane-final-3, top-cts-2 |
| static IR drop a rail | 0.5% partition, 2.0% top | 0.495% (rxc_lane); top not run | signoff-lane-3 |
| scan chains flushed | every chain | 4 of 4 partition chains on the final netlist | `scripts/scan_shift.py` on lane-final-3 |
| partition size | 28,000 planned | 57,123 synthesized, 64,390 placed | signoff-lane-3 |

The top's figures rest on the partition's timing views and on the memories'
typical-only views, so they are estimates.

## RTL freeze

The RTL is frozen from commit 1e78595 on. No RTL file changed in the runs
recorded here. A later change to `rtl/` needs a reason from a report, a
review finding or a failing test, named in its commit.

## Open items

- The top's third build (all memory pin channels at 10.8 um, the partition's
  views of lane-final-3) stopped in `cts.tcl`: its register tree gave one last
  stage at 1,668 ps at the slow corner, against about 540 ps in top-cts-2,
  and the balancing found no spine above one of its delay buffers
  (`clock: no spine above clk_delay_141`). The cause is being traced.
- The top's detailed route, final stage and GDS, and its whole `signoff run`
  in both modes. The own checks that read both levels (flat timing, the clock
  trees across the hierarchy, the cell mix of the top, the top's scan
  chains) need the top's sign-off folder and have run only on placed data.
- The partition's last sign-off failure, `electrical`: `core_rst_n` and
  `lane_rst_n` reach the reset synchronizers without a buffer. The ECO stage
  (`make lane-eco ECO_MODE=func`) adds one to each; it is listed in
  `signoff/pending` until a sign-off run passes on its result.
- `make signoff` runs the partition's flow without the ECO round, which reads
  a sign-off run's parasitics. The round and the final stage on its result
  are run by hand after the first sign-off run (`make lane-eco`, then
  `make lane-final lane-abstract LANE_ROUTED=5_eco`).
- The partition's IR drop (0.495%) is just inside its 0.5% limit; its grid has
  one M6 pair a band period.
- The partition's `core_clk` insertion (272 ps at the slow corner) is above
  the 250 ps aimed at for the partition's share of the 600 ps budget; the
  gated branches set it. The top's tree still meets 600 ps with it.
- About 6,000 hold buffers in the partition and 5,000 at the top sit mostly on
  scan links between flip-flops under different clock gates, because chains
  are ordered by place and not by clock leaf.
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
- The own checks' self-test was last run before the annotation rule changed
  to count only loaded drivers (the tree builder's dummy clock loads carry no
  wire); the case that removes a loaded net's parasitics was not run again.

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
and then at `rxc_top`, and then the project's own checks (`doc/checks.rst`):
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
