Ophiuchus-RXC floorplan and reset checks
========================================

Two checks of the project's own sit beside the sign-off. The floorplan check
reads a placed database of either level and compares it with the floorplan,
scan and routing targets of the specification. The reset check is a short
four-state simulation of ``rxc_top`` that looks for unknown values on the
control outputs after reset. Each prints one verdict line, exits non-zero on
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
