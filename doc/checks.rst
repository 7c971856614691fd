Ophiuchus-RXC own checks
========================

Several checks of the project's own sit beside the sign-off. The floorplan
check reads a placed database of either level and compares it with the
floorplan, scan and routing targets of the specification. The reset check is
a short four-state simulation of ``rxc_top`` that looks for unknown values on
the control outputs after reset. Five timing-side checks read the final
layouts of both levels for what the sign-off does not judge: timing across
the hierarchy, the clock trees of both levels together, the slew at every
pin of those trees, the Gray pointer buses and the cell mix. Each check prints one verdict line, exits non-zero on
failure and fails when it cannot run, for example when a file is missing or a
setting cannot be read. Each has a self-test that runs it on bad inputs and
requires it to fail.

Floorplan check
---------------

The check is run on the placed database of a level::

   scripts/check_floorplan.py rxc_lane build/flow/rxc_lane/4_place.odb
   scripts/check_floorplan.py rxc_top build/flow/rxc_top/4_place.odb

The database is read through OpenROAD. The flow's settings are taken from the
level's ``config.mk`` and from the Tcl stage files of the level and of
``flow/common``. Only the variables that ``config.mk`` sets itself are used,
because the platform defaults do not apply to the Tcl stages. The check prints
one line for each failure, followed by ``CHECK PASS`` or ``CHECK FAIL``.

.. list-table::
   :header-rows: 1

   * - option
     - use
   * - ``--flow DIR``
     - flow settings, ``flow`` by default
   * - ``--work DIR``
     - scratch files, ``build/checks/LEVEL`` by default
   * - ``--floorplan ODB``
     - partition database before placement, ``2_floorplan.odb`` beside the
       placed database by default

Settings read
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - value
     - taken from, in order
   * - starting utilization
     - ``initialize_floorplan -utilization``, the ``utilization`` variable of
       the stage files, ``CORE_UTILIZATION`` (a value of 1 or less is a
       fraction)
   * - memory halo
     - ``tapcell -halo_width_x`` and ``-halo_width_y``, ``MACRO_ROWS_HALO_X``
       and ``MACRO_ROWS_HALO_Y``, the instance halo in the database
   * - top routing layer
     - every one found of ``set_routing_layers -signal``,
       ``MAX_ROUTING_LAYER`` and the layer stored in the database
   * - memory orientation
     - ``place_macro`` and ``place_inst`` lines that name an instance and an
       orientation

A stage-file value may be a number or a variable that the stage files set to
one number. Any other form counts as unreadable.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - ``rxc_lane``
     - ``rxc_top``
   * - utilization
     - The starting utilization of the flow is within 1 point of 58%. When a
       floorplan database is found, its cell area over the core area is also
       within 1 point of 58%. The die is twice as wide as it is high, within
       2%.
     - There are four partitions, and the channel between two neighbours is
       at most 12 um.
   * - keepouts
     - no memories
     - Each memory has a halo, and no placed standard cell and no row lies
       inside it.
   * - pins
     - ``lane_data``, ``lane_valid``, ``lane_rclk`` and ``lane_rst_n`` are on
       the south edge and every other signal pin is on the north edge.
       ``core_clk`` is within a tenth of the die width of the north centre.
     - As for the partition, with each lane pin also inside the span of its
       own partition.
   * - orientation
     - no memories
     - There are 12 corner-turn, 2 coefficient and 1 kernel memories. Each is
       placed, has its origin on the manufacturing grid and an orientation of
       R0, MX, MY or R180 (or the one stated in the flow). The edge that
       holds its signal pins faces its logic. The partitions are R0 or MY, so
       that their lane pins stay at the south.
   * - scan
     - Four chains, chain 0 on the lane clock and chains 1 to 3 on the core
       clock.
     - Two chains of the top's own on the core clock. Bits ``4n`` to
       ``4n+3`` of ``scan_in`` and ``scan_out`` reach the four chains of
       ``u_laneN``.
   * - layers
     - Every setting found is M6 and no signal pin lies above it. Supply
       wires stay on M6 or below, and ``VDD`` and ``VSS`` have pins on M6. At
       least a third of the M6 tracks are free, in bands at a regular pitch.
     - Every setting found is M7 and no signal pin lies above it.

A memory's logic is the placed standard cells that drive its inputs and load
its outputs, leaving out its clock and any net of more than 64 pins. Partition
pins and ports count only for a memory that has no such cells. The pins face
away from the logic when the centre of those cells lies beyond the memory's
opposite edge. Logic above or below a memory with its pins on a side is as
near to either side and passes.

A chain is traced from a ``scan_in`` bit through the ``SI`` pins of scan
flip-flops, buffers and inverters until it reaches a ``scan_out`` bit. The
clock domain of a flip-flop is the set of clock ports reached backwards from
its clock pin through buffers, clock gates and the scan clock mux, leaving out
``scan_clk``. A chain must keep to one domain, and the longest and shortest
chains of a domain must differ by at most 10% of the longest. The last flip-flop of a
chain must not be the first stage of a synchronizer, that is a flip-flop whose
data comes, through buffers only, from a flip-flop of another domain, or a
reset synchronizer stage with a tied data input.

An M6 track is free when it lies under an M6 obstruction across the whole die
width and under no M6 supply wire. One track a band may be lost to the band
edges. The bands cut by the die edge are left out of the pitch, and the
pitches of the others may differ by two tracks at most.

Bad inputs
~~~~~~~~~~

``scripts/check_floorplan_selftest.sh`` builds a small partition and a small
top from the netlists and scripts in ``tests/cases/bad_floorplan/base``. The
partition has four short scan chains, a synchronizer and the M6 bands, and the
top has the fifteen memories, four copies of the small partition and two
chains. Both must pass. Each bad input then changes one thing in the settings
or in the database before it is written, and the check must fail with the
line given below. All databases are built under ``build/checks/selftest``.

.. list-table::
   :header-rows: 1

   * - case
     - level
     - bad input
     - expected failure
   * - ``utilization``
     - partition
     - ``CORE_UTILIZATION`` of 50
     - utilization: starting utilization
   * - ``unparsed``
     - partition
     - ``CORE_UTILIZATION`` set from an undefined variable
     - utilization: no starting utilization
   * - ``aspect``
     - partition
     - die widened to 3:1
     - utilization: die
   * - ``channel``
     - top
     - ``u_lane3`` moved 6 um east, a 14 um channel
     - utilization: channel
   * - ``keepout``
     - top
     - a flip-flop placed in the halo of ``u_ct1_1``
     - keepouts
   * - ``pin_side``
     - partition
     - ``lane_valid`` on the north edge
     - pins: lane_valid
   * - ``orientation``
     - top
     - ``u_ct2_0`` placed MY where the flow states R0
     - orientation: u_ct2_0
   * - ``scan_sync_end``
     - partition
     - the last flip-flop of chain 3 fed by a lane clock flip-flop
     - scan: ends on synchronizer stage
   * - ``scan_domain``
     - partition
     - one flip-flop of chain 2 moved to the lane clock
     - scan: spans clock domains
   * - ``layer_setting``
     - partition
     - ``MAX_ROUTING_LAYER`` of M7
     - layers: routes up to M7
   * - ``m6_bands``
     - partition
     - M6 obstructions removed
     - layers: tracks kept free
   * - missing database
     - partition
     - no database file
     - database: missing

Reset check
-----------

``scripts/reset_xcheck.sh`` simulates ``rxc_top`` with Icarus in four-state
mode and prints ``XCHECK PASS`` or ``XCHECK FAIL``. The design files are those
listed under ``files`` in the design description of ``rxc_top``, or
``rtl/*.sv`` while there is none. The memory models come from ``tb/macros``.
The three kit cells that the RTL instantiates have behavioural models in
``tb/cells``, with the clock gate's enable latched while the clock is low.
Concurrent assertions are left out, because Icarus does not support them.
``--rtl DIR`` takes the files listed under ``rtl/`` from a copy, and ``--out
DIR`` moves the scratch files from ``build/checks/xcheck``.

The testbench ``tb/rxc_reset_xcheck_tb.sv`` runs every clock from the start,
with every input at 0.

.. list-table::
   :header-rows: 1

   * - clock or reset
     - stimulus
   * - ``core_clk``
     - 941 ps
   * - ``lane_rclk0`` to ``lane_rclk3``
     - 8 ns at +100, -100, +50 and -50 ppm, each with its own phase
   * - ``scan_clk``
     - 10 ns
   * - ``core_rst_n``, ``lane_rst_n0`` to ``lane_rst_n3``
     - high for 20 ns, so that every register starts unknown, then low for
       16 ns, the minimum length, and released together

From the release on, ``cmd_ready``, ``res_valid`` and every bit of
``scan_out`` must be 0 or 1 for 5 us. They are sampled at each falling edge of
``core_clk`` and at every change. A failure gives the number of unknown
samples, the time of the first after the release and the signals involved.

``scripts/reset_xcheck_selftest.sh`` first requires the design as it is to
pass. It then copies the RTL to ``build/checks/xcheck_selftest``, deletes the
reset of ``res_valid`` in the result stream with ``sed``, checks that exactly
one line was removed, and requires the check to fail with ``res_valid``
unknown.

Timing-side checks
------------------

The flat timing, clock tree, clock slew and Gray bus checks read the folders
that a whole ``signoff run`` leaves for each level, ``build/signoff/rxc_lane``
and ``build/signoff/rxc_top``. Each holds the netlist ``layout/final.v`` and
the extracted parasitics ``parasitics/SS.spef``, ``parasitics/TT.spef`` (read
by the clock slew check alone) and ``parasitics/FF.spef``. Each
corner is timed in an OpenSTA session of its own, on one thread, because
generated-clock latencies mix when several corners are loaded.

.. list-table::
   :header-rows: 1

   * - corner
     - Liberty
     - parasitics
   * - slow
     - the kit's SS views of LVT, RVT and SLVT cells
     - ``SS.spef``
   * - typical
     - the kit's TT views
     - ``TT.spef``
   * - fast
     - the kit's FF views
     - ``FF.spef``

The kit has one set of extraction rules, which serves every corner. The
memories have one typical view, which is read at every corner as well. The clock
gates' sequential Liberty is read from a copy in the check's work folder
with the condition on the falling-only arc removed, as the sign-off does,
because OpenSTA would otherwise let that condition disable the default arc of
a gate that is held open. The committed constraints are read after
``clock_tree_built`` is set, so every clock is propagated, and each query in
them must match something. A session fails the check when
``report_parasitic_annotation`` finds a driver that is unannotated or only
partly annotated, and the first few are listed.

.. list-table::
   :header-rows: 1

   * - option
     - use
   * - ``--lane DIR``, ``--top DIR``
     - the level folders, ``build/signoff/rxc_lane`` and
       ``build/signoff/rxc_top`` by default (the Gray bus check reads the
       partition only)
   * - ``--corner slow|typical|fast``
     - one corner only (may be repeated); slow and fast by default, and
       the typical corner as well for the clock slew check
   * - ``--work DIR``
     - session scripts, logs and Liberty copies, under
       ``build/checks/own`` by default

Flat timing
~~~~~~~~~~~

``scripts/check_flat_timing.py`` links the top's netlist with the
partition's netlist as the module of ``u_lane0`` to ``u_lane3``, so no timing
view takes part. The top's parasitics are read at the top and the
partition's once for each copy with ``read_spef -path``. A SPEF whose names
are divided by anything but ``/`` cannot be placed in the hierarchy and fails
the session.

The constraints of each mode are the top's ``func.sdc`` and ``shift.sdc``. In
``func`` the partition's crossing exceptions are set on every copy as well:
the sections ``buffer pointers``, ``lane reset level`` and ``buffer words`` of
the partition's ``func.sdc`` are taken from the committed file, with its
periods, and read under ``current_instance``. A missing section fails the
check. ``shift`` takes none of them, because one scan clock reaches every
flop.

In ``shift`` the case analysis holds ``scan_en`` at 1, so every scan flop
stores its ``SI`` and the value at its ``D`` pin is not stored (the cell's
function is SE ? SI : D). The kit's scan flops give their ``D`` checks
Liberty conditions on ``!SE``, which the case analysis turns off, but each
also carries an unconditioned copy of the check, which OpenSTA keeps. The
check therefore sets the paths to ``D`` false on each scan flop whose ``SE``
pin the case analysis holds at 1, as OpenSTA's simulated value on that pin
shows, and prints how many of all scan flops that is. A scan flop whose
``SE`` is not held at 1 would not shift, and fails the check. ``SI``, the
scan ports, the flops without scan and every other check stay timed. Both
levels' own sign-off runs keep timing ``D`` in ``shift``. A capture cycle,
in which ``scan_en`` is 0 and both sides of the partition's crossings run
on the scan clock, is not one of the block's modes: on run top-eco-vt-1
the flat ``shift`` analysis with ``D`` timed read hold misses of up to
-78.2 ps at the crossings' first stages and words (slow corner), and of up
to -40.8 ps from ``lane_data`` ports at the fast corner, all at ``D`` pins.
A test program that pulses a capture must mask those flops.

For each mode and corner the check prints the worst setup and hold slack,
with endpoint, startpoint and total negative slack. OpenSTA's worst slack of
a side includes recovery, removal and clock gating checks. Any negative slack
fails, and so does a side with no timed path. ``--mode func|shift`` limits
the run to one mode, and ``--sdc DIR`` reads ``func.sdc`` and ``shift.sdc``
from another folder. A session takes about four minutes.

Clock trees
~~~~~~~~~~~

``scripts/check_clock_tree.py`` loads the same flat design in ``func`` at
both corners. A sink is a register or memory clock pin, and clock gates are
not sinks. The latency of a sink is the late arrival of the clock edge that
is active at the pin, with the constraints' derates. Insertion is the
highest latency and skew is the highest less the lowest.

``core_clk`` is measured from the top's port over the sinks of the top and of
all four partitions, and the check fails when the top or a partition has
none. Each lane clock is measured over the sinks of its own partition, from
its arrival at the driver of the net that reaches ``u_laneN/lane_rclk`` (the
top's port or the last buffer of the top), so the top's wire up to the pin
counts to the partition.

.. list-table::
   :header-rows: 1

   * - clock
     - from
     - insertion
     - skew
   * - ``core_clk``
     - port ``core_clk``
     - at most 600 ps
     - at most 100 ps
   * - ``lane_rclk0`` to ``lane_rclk3``
     - ``u_laneN/lane_rclk``
     - at most 350 ps
     - at most 80 ps

Clock slew
~~~~~~~~~~

``scripts/check_clock_slew.py`` loads the same flat design in ``func`` and in
``shift``, each at the slow, typical and fast corners (six sessions, each on
sign-off's parasitics of that corner). From each clock's source it follows
the clock through every cell whose output the clock reaches (buffers,
inverters, clock gates, the scan clock muxes and the partitions' ports) to
the register and memory clock pins, and reads the slew at every pin on the
way. The constraints set no slew limit of their own on clock paths, so two
limits apply:

.. list-table::
   :header-rows: 1

   * - pins
     - corners
     - at most
     - source of the limit
   * - every pin of the clock trees
     - slow, typical, fast
     - 320 ps
     - the constraints' ``set_max_transition``
   * - register and memory clock pins, both levels
     - typical
     - 60 ps
     - sign-off's clock slew limit, which it applies to the top's own
       register clock pins

The worst slew of the trees and of the clock pins is reported at every
corner and mode, the clock pins' at the slow and fast corners without a
limit. The check fails when no clock source reaches a net or no register
clock pin is reached.

Gray buses
~~~~~~~~~~

``scripts/check_gray_bus.py`` times the partition alone from its own netlist
and parasitics under ``flow/rxc_lane/func.sdc``, at both corners. Each
pointer crosses as 7 bits into the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - bus
     - launched on
     - synchronizer
   * - write pointer
     - ``lane_rclk``
     - ``u_buffer_read.u_write_sync``
   * - read pointer
     - ``core_clk``
     - ``u_buffer_write.u_read_sync``

The delay of a bit is its arrival at the first stage's ``D`` pin less the
arrival of the launch edge at the launching flop's clock pin, that is
clock-to-output and wire, from the late path under the constraints' 700 ps
bound. The spread of a bus is the highest less the lowest late arrival at
``D`` over its bits, with the launch clock's latency included. A bit fails
above 700 ps and a bus fails above a spread of 150 ps. The check also fails
when a bus has other than 7 first-stage bits, when a bit has no timed path or
when a bit is launched on the wrong clock.

Cell mix
~~~~~~~~

``scripts/check_cell_mix.py`` reads the final databases,
``build/flow/rxc_lane/6_final.odb`` and ``build/flow/rxc_top/6_final.odb``
by default (``--lane ODB`` and ``--top ODB``), through OpenROAD. Cells are the
standard cell instances with signal pins, leaving out taps, fillers and
other physical cells. The threshold flavour is read from the master's name
(``_L``, ``_R`` or ``_SL``), and a cell of another flavour fails. SLVT cells
may be at most 25% of the cells of each level. Utilization is the cell area
over the core area outside the macros, and it is reported with the 58% for
which the partition was sized.

Development inputs
~~~~~~~~~~~~~~~~~~

Before routing the checks can run on inputs written from the flow's
databases. ``scripts/placed_inputs.sh DIR`` writes the netlist of each level
and its parasitics estimated from placement into ``DIR/rxc_lane`` and
``DIR/rxc_top``, from ``4_place.odb`` unless ``LANE_STAGE`` or ``TOP_STAGE``
names another stage, and ``LEVELS`` can limit it to one level. Each folder
gets a file ``DEVELOPMENT``, and a check that reads such a folder prints a
``DEVELOPMENT`` line saying that its result is not a sign-off result. The
estimates leave a few port nets partly annotated (the partition's and the
top's ``scan_out``), so the timing checks fail on annotation with these
inputs.

Bad inputs
~~~~~~~~~~

``scripts/own_checks_selftest.py`` writes development inputs from the placed
databases into ``build/checks/own/selftest/inputs`` (``--inputs DIR`` takes
existing ones) and runs every check on them once at the slow corner, the
flat timing in ``func`` and in ``shift``. The clock slew check reads
inputs written the same way from the clock tree stages (``5_cts`` of both
levels) into ``build/checks/own/selftest/tree_inputs``, since the placed
databases have no clock trees, and runs in ``func``. It then makes one bad copy at a time and runs
the check on it. The check must fail with the line given below, and the run
on the unchanged inputs must not show that line, so that the failure comes
from the change. The bit used is ``u_buffer_read.u_write_sync.stage[3]`` and
the leaf is ``u_buffer_write.g_entry[0].stored_data[0]``. The self-test takes
about half an hour.

.. list-table::
   :header-rows: 1

   * - case
     - check
     - bad input
     - expected failure
   * - ``flat_missing_parasitics``
     - flat timing
     - the top's ``SS.spef`` missing
     - inputs: missing
   * - ``flat_net_removed``
     - flat timing
     - the partition's parasitics without the net into the bit's ``D``
     - func slow: drivers unannotated
   * - ``flat_slow_gray_bit``
     - flat timing
     - that net's capacitance multiplied by a million
     - func slow: setup, at the bit's ``D`` in a partition
   * - ``flat_unreadable_mode``
     - flat timing
     - constraints that name a port ``scan_mode_renamed``
     - func slow: cannot run
   * - ``flat_shift_enable_free``
     - flat timing
     - the top's ``shift.sdc`` without its case analysis on ``scan_en``
     - shift slow: scan flops have SE not held at 1
   * - ``gray_slow_bit``
     - Gray buses
     - as ``flat_slow_gray_bit``
     - write pointer bit over 700 ps
   * - ``gray_missing_bit``
     - Gray buses
     - the bit's flop renamed ``spare[3]`` in the netlist
     - write pointer has 6 first-stage bits
   * - ``clocks_moved_leaf``
     - clock trees
     - the leaf's clock pin behind 16 extra buffers, with lumped parasitics
       on the new nets
     - lane clock insertion at the leaf
   * - ``clock_slew_heavy_net``
     - clock slew
     - the leaf's clock net's capacitance multiplied by 10,000
     - func slow: tree pins in a partition over 320 ps
   * - ``cells_slvt_heavy``
     - cell mix
     - a third of the partition's cells swapped to SLVT in a copy of the
       placed database
     - rxc_lane: SLVT over 25%
   * - ``cells_missing_database``
     - cell mix
     - no top database
     - rxc_top: missing

Make targets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``check-flat``, ``check-clocks``, ``check-clock-slew``,
       ``check-gray``, ``check-cells``
     - one check on the sign-off runs' folders and the final databases
   * - ``own-checks``
     - all five, each to its end, failing if any fails
   * - ``own-checks-placed``
     - all five on development inputs (the clock slew at the slow and fast
       corners), from ``4_place`` unless ``OWN_LANE_STAGE`` or
       ``OWN_TOP_STAGE`` names another stage
   * - ``own-checks-selftest``
     - the self-test

Scan shift check
----------------

``scripts/scan_shift.py`` simulates a level's final netlist in shift mode with
Verilator and flushes a known sequence through every scan chain. From the
flush it measures the length and polarity of each chain and compares them
with the chains traced in the level's database. At ``rxc_top`` the
partition's netlist is linked as the module of ``u_lane0`` to ``u_lane3``,
so bits 0 to 15 are flushed through the partitions. The check prints a table
of the chains, one line for each failure and ``SCAN PASS`` or ``SCAN FAIL``::

   scripts/scan_shift.py rxc_lane
   scripts/scan_shift.py rxc_top

.. list-table::
   :header-rows: 1

   * - option
     - use
   * - ``--netlist V``
     - the level's netlist, ``build/flow/LEVEL/6_final.v`` by default
   * - ``--db ODB``
     - the level's database, ``build/flow/LEVEL/6_final.odb`` by default
   * - ``--lane-netlist V``, ``--lane-db ODB``
     - the partition's, for ``rxc_top``, the partition's ``6_final`` files by
       default
   * - ``--out DIR``
     - models, bench build, stimulus and samples, ``build/checks/scan/LEVEL``
       by default

``make scan-shift`` runs both levels one after the other.
``make scan-shift SCAN_STAGE=4_place`` first writes netlists from the placed
databases into ``build/checks/scan`` with ``scripts/scan_netlist.tcl`` and
runs on those, which serves until the levels are routed. A run takes about
two minutes at the partition and five at the top, nearly all of it in the
Verilator build. ``make scan-shift-selftest`` runs the self-test.

Models
~~~~~~

Cell models are written into the work folder at every run. Yosys reads the
kit's typical Liberty of each threshold flavour found in the netlists
(``read_liberty`` with the cells' functions) and writes them as Verilog. It
does not read the clock gates' state table, so every ``ICGx*`` master gets a
model written by the script, with the enable and test enable latched while
the clock is low. Cells without signal pins (taps and fillers) get an empty
module. The memories take their models from ``tb/macros``. A master with
signal pins and no model fails the check.

The C++ is compiled without optimization and Verilator's data-flow
optimization is turned off, because both cost minutes on a model that runs
for about a second.

Testbench
~~~~~~~~~

``tb/scan/rxc_scan_tb.sv`` holds either level (``SCAN_TOP`` defined for the
top) in shift mode.

.. list-table::
   :header-rows: 1

   * - input
     - value
   * - ``scan_clk``
     - 10 ns
   * - ``scan_mode``, ``scan_en``
     - 1
   * - ``core_clk``
     - ``scan_clk`` at the partition, as the top's clock mux gives it, and 0
       at the top
   * - lane clocks
     - 0
   * - resets
     - 1 (released)
   * - every other input
     - 0

``scan_in`` changes after the falling edge of ``scan_clk``, and ``scan_out``
is sampled just before the rising edge, so a chain of n flip-flops repeats
its input n samples later.

Flush
~~~~~

Each chain gets 64 zeros, 64 ones and then a sequence of the 31-bit LFSR
x^31 + x^28 + 1, seeded differently for each chain. The run lasts for the
longest chain in the database plus 128 cycles for the two runs, 128 for the
search window and a margin of 256 cycles or a tenth of the chain, whichever
is more.

The last 128 samples of ``scan_out`` are searched for in the chain's own
input and in its complement. The offset of the single match is the chain's
length in flip-flops, and the complement matching means that the chain
inverts. Every sample from that offset to the end, the zeros and ones
included, must then equal the delayed input. When no match is found, the
check reports whether the output stays at one value, follows another chain's
input or just differs.

Verilator has two states, so the bench is run twice, with every register and
undriven net starting at 0 and then at 1. A sample after the flush that
differs between the two runs counts as unknown.

Chains in the database
~~~~~~~~~~~~~~~~~~~~~~

The database is read through OpenROAD. A chain is traced from each
``scan_in`` bit through the ``SI`` pins of ``SDFH`` flip-flops, buffers and
inverters until it reaches a ``scan_out`` bit. A net that reaches more than
one scan load ends the trace as broken. At the top a chain enters
``u_laneN`` at ``scan_in[c]`` and continues from its ``scan_out[c]``, and the
partition's chain ``c`` is added to it. The expected polarity follows from
the number of flip-flops (each ``QN`` inverts) and inverters on the chain.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - files
     - a netlist, database or Liberty file is missing, or OpenROAD, Yosys,
       Verilator or the bench cannot run
   * - database
     - a chain does not end at its own ``scan_out`` bit, has no flip-flops,
       or at the top a bit ``4n+c`` does not pass chain ``c`` of ``u_laneN``
       (bits 16 and 17 pass no partition)
   * - data
     - ``scan_out`` does not follow ``scan_in`` after the flush, or differs
       from it in any sample
   * - unknown
     - a sample after the flush differs between the two runs
   * - length, polarity
     - they differ from the database's
   * - balance
     - the level's own chains of one clock domain differ by more than 10% of
       the longest

The balance is counted over the level's own flip-flops, as in the floorplan
check. At the top it covers chains 16 and 17, and the partitions' chains are
judged in the partition.

Bad inputs
~~~~~~~~~~

``scripts/scan_shift_selftest.sh`` writes the netlists of both levels from
``build/flow/rxc_lane/4_place.odb`` and ``build/flow/rxc_top/4_place.odb``
(or the databases given as its two arguments) and requires the check to pass
on them at both levels. It then edits copies, checks that exactly the lines
named below changed, and requires the check to fail as listed, while the
chains that were not changed pass. The missing-file cases run on the
unchanged partition. The self-test takes about 15 minutes.

.. list-table::
   :header-rows: 1

   * - case
     - level
     - bad input
     - expected failure
   * - ``cut_chain``
     - partition
     - the last flip-flop of chain 1 with its ``SI`` on an undriven net, and
       ``scan_out[3]`` taken from the ``SI`` net of chain 3's last flip-flop
       (three lines)
     - chain 1 fails, and chain 3 has one flop fewer than the database
   * - ``missing_netlist``
     - partition
     - no netlist
     - missing netlist
   * - ``missing_database``
     - partition
     - no database
     - missing database
   * - ``top_crossed``
     - top
     - ``u_lane1`` with its ``scan_out[1]`` and ``scan_out[2]`` connections
       exchanged (two lines)
     - ``scan_out[5]`` follows ``scan_in[6]``, or the reverse
