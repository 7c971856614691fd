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

![rxc_top placed](runs/img/rxc_top_place.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the chip's integration notes in
`doc/integration.rst`.

## Status

The design is **not signed off**. The RTL, reference model, testbench and
constraints are complete at full size, and both levels are placed on their
designed floorplans. Clock trees, routing, GDS and the full `signoff run` are
not done yet. Each figure below names the run that made it; the bench
figures are from commit 161c6c4, the placement figures from the runs in
`runs/README.rst`, which give their commits.

| target | limit | measured | from |
|---|---|---|---|
| lane sample rate, every lane at +100 ppm | at least 250 MS/s | 250.025 MS/s | bench `+test=workload` |
| latency, last sample to last result word | at most 320 cycles | 189 cycles | bench `+test=workload` |
| bit-exact with lanes skewed 80 ns and +/-100 ppm | every word | 12 of 12 runs pass | `make bench-top` |
| setup, slow corner, rxc_lane | 0 ps | +32.5 ps after placement (ideal clocks) | run lane-place-3, `runs/lane-place-2.rst` |
| setup, slow corner, rxc_top | 0 ps | -10.3 ps after placement (ideal clocks) | run top-place-2, `runs/top-place-2.rst` |
| hold, both corners | 0 ps | not measured with a clock tree | |
| core_clk insertion, skew | 600 ps, 100 ps | no clock tree yet | |
| lane clock insertion, skew | 350 ps, 80 ps | no clock tree yet | |
| Gray pointer bit delay, spread | 700 ps, 150 ps | not measured (needs routing) | |
| SLVT share of cells | at most 25% | 0% (placed, both levels) | `runs/` |
| static IR drop a rail | 0.5% partition, 2.0% top | not run | |
| partition size | 28,000 planned | 57,123 synthesized | `runs/lane-place-2.rst` |

## Open items

- Clock trees, routing, GDS, abstract and timing views from the routed
  partition, and a whole `signoff run` at both levels. `make signoff` does not
  exist yet.
- The project's own scripts for clock insertion and skew, Gray-bus bounds,
  flat timing across the hierarchy and the scan shift simulation.
- Coverage is not in CI yet.
- Mutants that survive the bench: at `rxc_lane`, five (the lane side's read
  pointer decode used only for the full flag, a reset synchronizer stage, a
  transform stage's idle enable, a flush request and an integrator enable);
  at `rxc_top`, a kernel-read enable and an integrator enable, which by
  reading of the RTL change no output (extra reads of the same kernel word,
  and products into an accumulator that the next window clears). Each needs a
  better test or a proof of equivalence. Both levels pass the mutant bars.
- The planned partition size of 28,000 cells was missed: the first synthesis
  gave 60,037 cells, most of them in the multipliers of the matrix (two
  complex units) and of the first transform stages. The size was corrected in
  the specification, as the plan foresees, and stays below the locked
  ceiling.
- The reset-minimum case covers the core reset alone in another run and
  lane 3's reset at minimum length only together with the others, because a
  case holds at most eight events.
- In shift mode the top times each partition through its func-mode timing
  view, with `scan_clk` named on the lane clock ports; a shift-mode view of
  the partition is not written yet. OpenSTA's `check_setup` in shift on the
  placed partition lists 11,506 unconstrained endpoints (among them flops
  behind clock gates whose enable is held, which OpenSTA leaves untimed);
  they have not been traced. `signoff run --early` passes both modes at both
  levels.
- No bench run forces an overflow of a running lane; the lockstep limits drop
  a late lane before its neighbours can overflow, and `rejoin` covers a lane
  that overflows while it waits in start.

## Using the repository

The tools that the project needs are on the machine: the sign-off command
`signoff`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 (standard
library only). Only the `signoff` verdict SIGNOFF PASS counts as sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's unit tests, checks that the committed cases equal the
generator's output, runs `signoff run --only lock,design,bench,mutants` at both
levels, the four-state reset check and the floorplan check's self-test, takes
the partition through placement and writes its abstract, holds the placed
partition to the floorplan and scan targets, synthesizes the top, and runs
`signoff run --early` on the placed partition and the synthesized top.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/` | the top-level testbench, memory models, kit cell models for Icarus |
| `model/` | the bit-exact Python reference model |
| `scripts/gen_cases.py` | writes the bench cases in `tests/cases/` from the model |
| `flow/` | ORFS synthesis settings, SDC by mode, and the floorplan, grid and placement stages of each level |
| `signoff/` | sign-off configuration; the `.limits.toml` files are locked |
| `designs/` | design descriptions that the sign-off reads |
| `doc/` | specification, interface, integration notes, checks, design review |
| `runs/` | the run table and a record of each run that decided something |

`build/` holds everything that is built; it may be a link to a cache folder.
