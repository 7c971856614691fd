Integration notes
=================

Ophiuchus-RXC is delivered as one hardened top, ``rxc_top``, which contains
four copies of the hardened lane partition ``rxc_lane``. The chip places four
such tops to serve 16 feedlines. This manual gives what the chip needs to
place, connect, time and test one top.

Views
-----

The hand-off views of the partition come from its routed and filled
database: ``make lane-abstract`` writes the LEF abstract and the timing models
at the slow, typical and fast corners into ``build/flow/rxc_lane/``, beside
the GDS (``6_final.gds``), the netlist (``6_final.v``) and the SPEF. The
views of the partition's ECO layout are committed in ``views/rxc_lane/``,
which the top's flow and sign-off read; ``make lane-views-check`` fails
unless the views just built equal those copies. The top's GDS merges the
partition's. The constraints by mode are in
``flow/rxc_lane/`` and ``flow/rxc_top/`` (``func.sdc`` and ``shift.sdc``).
``make lane-abstract-placed`` writes the views from the placed database
instead, which is what CI uses.

Each timing model is written in an OpenROAD session of its own with one
corner loaded, from constraints without a driving cell on the clock port.
With several corners loaded, the fast view would receive the slow corner's
clock-to-output delay and hide hold violations at the next level.

Placement
---------

The top is 743.04 by 174.69 um and routes on M1 to M7. Its power mesh
continues on M8 and M9 and is fed at a bump grid. Each rail's bumps stand
50.4 um apart in rows 50.4 um apart, every other row shifted by 25.2 um, and
the rows of the two rails alternate 25.2 um apart, centred on the die: VSS
rows at y = 11.745, 62.145, 112.545 and 162.945 um, VDD rows at 36.945,
87.345 and 137.745 um. Each bump lands a 16 um pad on an M9 strap of its
rail. ``make top-bumps`` writes the map from the grid stage, as feed points
1 um apart under each pad, to ``signoff/rxc_top.bumps.toml``. The lane ports of
lane N lie on the top's south edge under partition N, and the command,
result, clock, reset and scan ports on its north edge.

Clocks
------

``core_clk`` comes from the chip PLL and enters at the centre of the north
edge. Its insertion inside the top must stay within 600 ps from the port, and
the skew over the top's registers and the four partitions within 100 ps. The
top's tree feeds the partitions' ``core_clk`` pins from a trunk of its own and
balances its registers and memories to the partition's own insertion, which
its timing views give. Each ``lane_rclkN`` comes from its PHY's clock
recovery, reaches its partition pin without a buffer and needs no balancing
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
to the top's own registers. The kit's scan flip-flop has only an inverted
output, so a chain with an odd number of flip-flops inverts. Both resets are
held released while the chains shift.

The block is signed off in two modes, func and shift; a capture cycle
(``scan_mode`` 1, ``scan_en`` 0, one ``scan_clk`` pulse) is not one of them.
In such a cycle both sides of each partition's buffer run on ``scan_clk``,
reaching the partition by separate branches, and the project's flat timing
analysis with the ``D`` pins timed in shift read hold misses of up to
-78.2 ps at the Gray pointers' first synchronizer stages, the reset level's
first stage and the buffer words (slow corner), and of up to -40.8 ps from
the ``lane_data`` and ``lane_valid`` ports into the lane side's input
registers (fast corner), on run top-eco-vt-1. A test program that pulses a
capture must mask those flip-flops' captured values.
