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

![rxc_top routed, after the flat-timing round, run make-signoff-11 on commit 343bdbb](runs/img/rxc_top_make_signoff_11.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the chip's integration notes in
`doc/integration.rst`.

## Status

The figures below come from the runs named beside them, and
`runs/README.rst` gives each run's commit. The top's come from run
make-signoff-11: `make signoff` on commit 343bdbb, the last commit whose
top layout was finished and judged by a counted run
(`runs/make-signoff-11.rst`). The current commit builds the top in another
way from the threshold-voltage round's layout on (see below), and that
layout has not been measured yet.

Closed:

- The partition `rxc_lane` is signed off: its whole `signoff run` gives
  **SIGNOFF PASS** with 26 checks (run make-signoff-11, on commits 343bdbb,
  90f4532 and a154a16, and run make-signoff-12 on 22b5412, with the same
  figures as runs signoff-lane-5 and make-signoff-10). Its RTL has not changed since it was first signed off.
- The top's command path was mended at commit e5f3c7a (see RTL freeze). All
  twelve bench runs pass at both levels on the current RTL (`make bench-top`,
  `make bench-lane`), with 100% of lines and branches covered.

Open:

- The top `rxc_top` is **not signed off** on the current RTL. The last
  finished layout is that of commit 343bdbb (run make-signoff-11, after the
  flat-timing round). Its misses:
  - sign-off: the counted run passed 28 checks and failed `clocks`, the
    clock slew at one of 4,707 register clock pins,
    `u_command.read_index_q`: 61.5 ps at the typical corner, in func and
    shift, against 60 ps (`signoff/pending`). The round had moved that
    register's clock pin onto a net whose BUFx12f stands about 85 um from
    its loads.
  - the project's flat timing check: func setup -7.3 ps at the slow corner
    (total -7.6 ps) from `u_pass.current_pick[4]` into
    `u_lane2/pass_b[0]`, which sign-off, timing the partition through its
    view, reads as met (`signoff/pending`, row `own-checks:flat_timing:rxc_top`, a
    key of the project's own that sign-off does not judge). The path read +32.4 ps before the round. The round
    moved `u_pass.current_pick[1]` onto the input net of its leaf buffer,
    a BUFx2, whose load rose from 2.7 to 6.4 fF, so every other register
    on the leaf, `current_pick[4]` among them, is clocked 16.5 ps later;
    the round's route, which lays every net again, added 7.2 fF to one net
    of the path (27 ps).
  - the clock tree (insertion and skew), Gray bus and cell mix checks, the
    scan shift through every chain and the four-state reset check passed
    there. The clock slew check (`scripts/check_clock_slew.py`, every pin
    of both levels' clock trees at each corner and mode) is newer than
    that layout and has not run on a routed layout.
- The current commit changes the flat-timing round and the rounds after it:
  - the round's choice of clock pin moves (`flow/rxc_top/eco_flat.py`)
    costs each move on the clock nets: the load that the moved pin and its
    wire add to the tap net's driver, the later clock of every register and
    memory below that net and the earlier one below the net that the pin
    leaves, and the slew at the moved pin, and refuses a move that brings
    another register under its target or that slew over 60 ps at the
    typical corner (sign-off's limit), read by a second flat session there;
  - the clock buffer move of commit 90f4532 (which ran from 90f4532 and
    again from a154a16 to 22b5412) and the second threshold-voltage
    round's clock step (commits 11a17ca and 22b5412) are kept in
    `flow/rxc_top/retired/` and run nowhere;
  - the second threshold-voltage round gains a flat step
    (`flow/rxc_top/eco_flat_vt.py`): the top cells on the paths that flat
    timing reads under +5 ps after the round's route take the SLVT flavour
    ahead of the round's own swaps.
  Runs make-signoff-12 and make-signoff-14 build it from an empty build
  (`runs/make-signoff-12.rst`, `runs/make-signoff-14.rst`, the latter on
  commit cf11c86): the partition again passes its counted run with the
  same figures, and the top's first routed layout repeats run
  make-signoff-11's (func setup -47.8 ps before the ECO rounds). Neither
  has reached the ECO rounds' layouts, on which the changes above act.
  Run make-signoff-13 (`runs/make-signoff-13.rst`) tried a clock net
  split in the top's global-route stage, which gained setup there but
  left shift hold at -22.5 ps at the fast corner, and is not in the flow. A trial of the new choice of moves
  on that run's globally routed top (placement parasitics, not the layout
  that the round reads) moved four registers and refused every move of
  `u_pass.current_pick[1]`, the register of the flat miss above, which
  stayed at -28.3 ps there.
- `make signoff` from an empty build takes longer than a working session:
  about nine hours on run make-signoff-11's machine (the top's three
  detailed routes 65 to 80 minutes each on 14 threads) and about twice
  that on run make-signoff-12's. It resumes where it was stopped while its
  build folder lasts.

| target | limit | measured | from |
|---|---|---|---|
| lane sample rate, every lane at +100 ppm | at least 250 MS/s | 250.03 MS/s | signoff-lane-5, bench `+test=workload` |
| latency, last sample to last result word | at most 320 cycles | 189 cycles | signoff-lane-5, bench `+test=workload` |
| bit-exact with lanes skewed 80 ns and +/-100 ppm | every word | 12 of 12 runs pass, RTL and both netlists of the partition | signoff-lane-5, bench and gatesim |
| coverage, lines and branches | at least 90% | 100% and 100% at both levels, current RTL | `make bench-top`, `make bench-lane` |
| setup, rxc_lane, extracted, every mode and corner | at least 0 | +3.0 ps (func, slow) | signoff-lane-5, make-signoff-10 |
| hold, rxc_lane | at least 0 | +4.9 ps (shift, fast) | signoff-lane-5, make-signoff-10 |
| setup, rxc_top | at least 0 | +7.2 ps (func, slow) through the partition's views; flat across the levels **-7.3 ps** (func, slow) | make-signoff-11, counted run on 343bdbb and `check_flat_timing.py` on it |
| hold, rxc_top | at least 0 | +8.7 ps (func and shift, fast); flat across the levels +8.7 ps (func, fast) | make-signoff-11, counted run on 343bdbb and `check_flat_timing.py` on it |
| core_clk insertion, skew (top root to all registers) | 600 ps, 100 ps | 584.3 ps, 85.3 ps at the slow corner (routed, extracted) | `check_clock_tree.py` on make-signoff-11's counted run on 343bdbb |
| clock slew at register clock pins, rxc_top | at most 60 ps | **61.5 ps** at one of 4,707 pins (typical corner) | make-signoff-11, counted run on 343bdbb |
| clock slew at every clock tree pin, both levels, each corner and mode | at most 320 ps; register clock pins at most 60 ps at the typical corner | not yet run on a routed layout | `check_clock_slew.py` |
| lane clock insertion, skew (from the partition pin) | 350 ps, 80 ps | 268.2 ps, 25.9 ps at the slow corner | lane-final-4 |
| Gray pointer bit delay, spread | 700 ps, 150 ps | 127.7 ps, 18.5 ps at the slow corner | `make check-gray` on signoff-lane-5 |
| SLVT share of cells | at most 25% | 0.4% (rxc_lane, 283 of 64,572 cells); top 0.2% (49 of 23,548 cells) | `check_cell_mix.py` on make-signoff-11's final layouts (343bdbb) |
| static IR drop a rail | 0.5% partition, 2.0% top | 0.495% (rxc_lane); former RTL's top 1.871% VDD and VSS, on the bump map | signoff-lane-5, signoff-top-9 |
| scan chains flushed | every chain | the partition's 4 chains; the top's 18 chains through the partitions | `make scan-shift` on make-signoff-11's final layouts (343bdbb) |
| partition size | 28,000 planned | 57,123 synthesized, 64,572 placed | signoff-lane-5 |

The top's figures rest on the partition's timing views and on the memories'
typical-only views, so they are estimates.

The top's flow routes it and then takes it through four ECO rounds on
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
  pins up the tree where the clock nets' model says that no other register
  and no clock slew suffers, and puts repeaters half-way along long
  top-level wires on the paths into the partitions that stay short,
  repairs hold one scene a session, and routes every net again.
- The second threshold-voltage round first gives the top cells on the
  paths that flat timing reads short after that route the SLVT flavour
  (`flow/rxc_top/eco_flat_vt.py`), then swaps as the first one does.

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
  through the view can read a path better than flat timing across the
  levels does (see Status). The project's flat timing check in
  `make signoff` guards those paths, and the flat-timing ECO round is
  there to mend them.
- The flat-timing round chooses its clock-pin moves and repeaters on the
  layout before it. Its model of a move's clock net (drive resistance
  times the added pin and wire capacitance, an Elmore stub, ln 9 for slew)
  is an estimate, and the route that follows, which lays every net again,
  is not counted at all; the second threshold-voltage round's flat step is
  there for the paths that it leaves short. Neither has been measured on
  a layout that the round reads; a trial on a globally routed layout is in
  `runs/make-signoff-12.rst`. The flat step swaps cells of the top only, so
  a path whose short part lies inside a partition stays short.
- A route of the changed nets alone after an ECO stopped with DRT-1231 (a
  pin without access point) on scan nets that had not changed (runs
  top-eco-1 and top-eco-flat-1); the cause is not understood. The ECO
  rounds' route steps therefore take the wires off every net and route the
  top again on the round's global route. `eco.tcl` still holds the former
  route step, which `make` does not call, and `flow/rxc_top/retired/`
  keeps the list of nets by name that `flow/rxc_top/eco_route_nets.txt`
  held at commit 58120e1, where it runs.
- The clock tree builder leaves branch buffers with too many registers,
  some far from them (24 pins at 89.6 ps of clock slew at the typical
  corner against 60 ps on run make-signoff-11's routed layout, before the
  ECO round); the ECO round splits those nets, and the clustering is not
  changed.
- A sign-off run that feeds an ECO round writes its parasitics with the
  time in their header, so when that run is made again the round and every
  stage after it run again, with the same result.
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
- The own checks' self-test (`make own-checks-selftest`, eleven bad inputs)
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
at both levels, the four-state reset check, the floorplan check's
self-test and that of the flat-timing round's choice of moves and of the
second threshold-voltage round's flat step (`flow/rxc_top/eco_flat_selftest.py`),
takes the partition through placement and writes its abstract,
holds the placed partition to the floorplan and scan targets, synthesizes
the top, and runs `signoff run --early` on the placed partition and the
synthesized top.

`make signoff` rebuilds both levels to GDS, runs `signoff run` at `rxc_lane`
and then at `rxc_top`, after each level's ECO rounds; only those two runs'
verdicts count. Each ECO round reads the parasitics of a run of the slack
and clocks checks alone on the layout before it: at the partition, its ECO
round; at the top, the ECO round, the threshold-voltage round
(`flow/rxc_top/eco_vt.py`), the flat-timing ECO round
(`flow/rxc_top/eco_flat.py`, `make top-eco-flat`) and the second
threshold-voltage round (`make top-eco-flat-vt`), the last two of which
read that run's netlist as well. The top is built on the partition's
committed views (`views/rxc_lane/`) while the partition is rebuilt beside
it; a step checks that the views that it builds equal those copies, and the
top's final stage waits for the partition's GDS. The partition's counted
run goes beside the top's steps. Then come the project's own checks
(`doc/checks.rst`): flat timing across the hierarchy, the clock trees of
both levels together, the slew at every pin of those trees, the Gray
pointer buses, the cell mix, the scan shift through every chain and the
four-state reset simulation. It takes hours and runs outside CI. Every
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
| `views/` | the partition's hand-off views (LEF, Liberty), generated by its flow and committed for the top |
| `designs/` | design descriptions that the sign-off reads |
| `doc/` | specification, interface, integration notes, checks, design review |
| `runs/` | the run table and a record of each run that decided something |

`build/` holds everything that is built; it may be a link to a cache folder.
