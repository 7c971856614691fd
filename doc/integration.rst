Integration notes
=================

Ophiuchus-RXC is delivered as one hardened top, ``rxc_top``, which contains
four copies of the hardened lane partition ``rxc_lane``. The chip places four
such tops to serve 16 feedlines. This manual gives what the chip needs to
place, connect, time and test one top.

Views
-----

``make views`` writes the hand-off views from the routed databases into
``build/views/``:

.. list-table::
   :header-rows: 1

   * - view
     - top
     - partition
   * - layout
     - ``rxc_top.gds``
     - ``rxc_lane.gds``
   * - abstract
     - ``rxc_top.lef``
     - ``rxc_lane.lef``
   * - timing model
     - ``rxc_top_{slow,fast,typical}.lib``
     - ``rxc_lane_{slow,fast,typical}.lib``
   * - netlist
     - ``rxc_top.v``
     - ``rxc_lane.v``
   * - parasitics
     - ``rxc_top_{slow,fast}.spef``
     - ``rxc_lane_{slow,fast}.spef``
   * - constraints
     - ``rxc_top_func.sdc``, ``rxc_top_shift.sdc``
     - ``rxc_lane_func.sdc``, ``rxc_lane_shift.sdc``

Each timing model is written in an OpenROAD session of its own with one
corner loaded, from constraints without a driving cell on the clock port.
With several corners loaded, the fast view would receive the slow corner's
clock-to-output delay and hide hold violations at the next level.

``scripts/gray_bus_report.tcl`` reports, from the routed database, every bit of
the four lanes' Gray pointer buses: its delay from launch to capture and the
arrival spread across the bits of each bus, against 700 ps and 150 ps.

Placement
---------

The top routes on M1 to M7 and has its supply pins on M7 straps. The chip's
mesh continues above M7 and feeds the top at its bump grid. The lane ports of
lane N lie on the top's south edge under partition N, and the command,
result, clock, reset and scan ports on its north edge.

Clocks
------

``core_clk`` comes from the chip PLL and enters at the centre of the north
edge. Its insertion inside the top is at most 600 ps from the port, and the
skew over the top's registers and the four partitions at most 100 ps. Each
``lane_rclkN`` comes from its PHY's clock recovery and needs no balancing
with any other clock. ``scan_clk`` runs only in shift mode.

Ports
-----

The lane words change 0.4 to 4.0 ns after the rising lane clock at the pin,
because the PHY launches on the edge that it forwards. The command stream is
timed against a 376 ps input and output delay from the sequencer beside the
north edge, and the result stream against 470 ps, because the feedback
controller sits across the die. Both count from the mean arrival of
``core_clk`` at the port registers.

The resets are asynchronous and active low, with a minimum length of 16 ns.
A lane reset removes only its own lane from the lockstep. After the core
reset, the host must load a coefficient set into the shadow memory, swap it in
for block 0 and load the kernel before the streams start.

Test
----

In shift mode ``scan_mode`` and ``scan_en`` are 1, and ``scan_clk`` drives
every register through the clock muxes. The top has 18 chains: bits 4N to
4N+3 of ``scan_in`` and ``scan_out`` belong to lane N (chain 4N on the lane
clock's registers, the other three on the core clock's), and bits 16 and 17
to the top's own registers. Chains invert, because the kit's scan flip-flop
has only an inverted output.
