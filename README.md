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

![rxc_top routed, run top-route-4](runs/img/rxc_top_route.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the chip's integration notes in
`doc/integration.rst`.

## Status

The design is **not signed off**. The RTL is frozen (see below). The
partition `rxc_lane` is routed, filled and streamed to GDS, and its whole
`signoff run` in both modes gives **SIGNOFF PASS** (run signoff-lane-5, on
the database of the ECO round lane-eco-2); `make signoff` from a clean
checkout gave the same verdict and the same figures (run make-signoff-1).
The top `rxc_top` has its first routed layout and GDS (run top-route-4):
detailed routing ended with no marker, and the extracted flow timing reads
-35.0 ps setup and -43.1 ps hold in func mode and -527.6 ps hold in shift
mode, with the core clock's insertion at 699.1 ps and skew at 158.3 ps,
all of which miss. Its floorplan was changed after runs top-route-1 to
top-route-3 stopped: the channel above the partitions is now 21.6 um and
every memory stands on the M4 tracks, and global routing clears in seconds
instead of minutes. The clock tree with its gates split by spine tap meets
the insertion and skew targets on the placement estimate (run top-cts-9),
and run top-route-5, on that tree, passed its global route (-12.6 ps
setup, +10.0 ps hold) and was in its detailed route. The top's first whole `signoff run`, on run
top-route-4, had not ended when these figures were taken, so the top has
no sign-off figures yet.

The figures come from the runs in `runs/README.rst`, each named below. The
partition's runs lane-final-3, lane-eco-2, lane-final-4 and signoff-lane-5
used the flow of commit 1e78595 with the ECO stage of commit 37a8d01, and
make-signoff-1 the files of commit 7227ccd; the bench figures are from
signoff-lane-5. The top's runs top-route-4 and top-cts-6 to top-cts-9 used
the flow of commits cd8fd5b and f0a1e86.

| target | limit | measured | from |
|---|---|---|---|
| lane sample rate, every lane at +100 ppm | at least 250 MS/s | 250.03 MS/s | signoff-lane-5, bench `+test=workload` |
| latency, last sample to last result word | at most 320 cycles | 189 cycles | signoff-lane-5, bench `+test=workload` |
| bit-exact with lanes skewed 80 ns and +/-100 ppm | every word | 12 of 12 runs pass, RTL and both netlists of the partition | signoff-lane-5, bench and gatesim |
| coverage, lines and branches | at least 90% | 100% and 100% at both levels | `make bench-top`, `make bench-lane` |
| setup, rxc_lane, extracted, every mode and corner | at least 0 | +3.0 ps (func, slow) | signoff-lane-5 |
| hold, rxc_lane | at least 0 | +4.9 ps (shift, fast) | signoff-lane-5 |
| setup and hold, rxc_top | at least 0 | extracted, flow: -35.0 ps setup, -43.1 ps hold (func), -527.6 ps hold (shift); run top-route-5 after global route: -12.6 ps setup, +10.0 ps hold | top-route-4, top-route-5 |
| core_clk insertion, skew (top root to all registers) | 600 ps, 100 ps | extracted: 699.1 ps, 158.3 ps at the slow corner (top-route-4); before routing with the split gates: 530.3 ps, 87.7 ps | top-route-4, top-cts-9 |
| lane clock insertion, skew (from the partition pin) | 350 ps, 80 ps | 268.2 ps, 25.9 ps at the slow corner | lane-final-4 |
| Gray pointer bit delay, spread | 700 ps, 150 ps | 127.7 ps, 18.5 ps at the slow corner | `make check-gray` on signoff-lane-5 |
| SLVT share of cells | at most 25% | 0.4% (rxc_lane), 0% (rxc_top after global route) | lane-final-4, top-route-5 |
| static IR drop a rail | 0.5% partition, 2.0% top | 0.495% (rxc_lane); top not run | signoff-lane-5 |
| scan chains flushed | every chain | 4 of 4 partition chains on the final netlist; the top's not run | `scripts/scan_shift.py` on lane-final-4 |
| partition size | 28,000 planned | 57,123 synthesized, 64,572 placed | signoff-lane-5 |

The top's figures rest on the partition's timing views and on the memories'
typical-only views, so they are estimates.

## RTL freeze

The RTL is frozen from commit 1e78595 on. No RTL file changed in the runs
recorded here. A later change to `rtl/` needs a reason from a report, a
review finding or a failing test, named in its commit.

## Open items

- The top's whole `signoff run` in both modes, on run top-route-4, and the
  own checks that read both levels (flat timing, the clock trees across
  the hierarchy, the cell mix of the top, the top's scan chains), which
  need the top's sign-off folder.
- Run top-route-4 misses in its flow timing: func setup -35.0 ps and hold
  -43.1 ps, shift hold -527.6 ps on the four ports of the partitions' lane
  chains (budgets count from the top's tree, which the scan clock reaches
  through 400 ps of small buffers, and no stage repairs hold in shift),
  and the core clock's insertion (699.1 ps) and skew (158.3 ps). Run
  top-route-5 has the tree fix and was in its detailed route; the scan
  clock's buffering and a shift-mode hold repair are not written yet.
- `make signoff` has run from a clean checkout through the partition's
  steps (run make-signoff-1); its top steps have not, since the top's flow
  changed after that commit.
- The top's tree copies a clock gate for each spine tap that its registers
  lie under (run top-cts-7); sign-off's equivalence check has not yet judged
  a netlist with such copies.
- The partition's IR drop (0.495%) is just inside its 0.5% limit; its grid has
  one M6 pair a band period. The top's drop, with its bump feed points, has
  not been computed.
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
