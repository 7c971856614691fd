Ophiuchus-RXC interface
=======================

This manual gives what is seen at the ports of ``rxc_top`` and of the lane
partition ``rxc_lane``, and the registers that the command stream writes. The
function and the arithmetic behind them are in the specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - timing
   * - ``core_clk``
     - in
     - 1
     -
     - north, centre
     - 941 ps period
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - 16 ns minimum
   * - ``cmd_data``, ``cmd_valid``
     - in
     - 64, 1
     - core_clk
     - north
     - 376 ps input delay
   * - ``cmd_ready``
     - out
     - 1
     - core_clk
     - north
     - 376 ps output delay
   * - ``res_data``, ``res_valid``
     - out
     - 64, 1
     - core_clk
     - north
     - 470 ps output delay
   * - ``res_ready``
     - in
     - 1
     - core_clk
     - north
     - 470 ps input delay
   * - ``lane_rclk0`` to ``lane_rclk3``
     - in
     - 1
     -
     - south, under lane N
     - 125 MHz +/-100 ppm
   * - ``lane_data0`` to ``lane_data3``, ``lane_valid0`` to ``lane_valid3``
     - in
     - 64, 1
     - lane_rclkN
     - south, under lane N
     - change 0.4 to 4.0 ns after the clock at the pin
   * - ``lane_rst_n0`` to ``lane_rst_n3``
     - in
     - 1
     - async
     - south
     - 16 ns minimum
   * - ``scan_clk``
     - in
     - 1
     -
     - north
     - 10 ns, shift only
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - static
     - north
     - 0 in func, 1 in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18
     - scan_clk
     - north
     - bits 4N to 4N+3 are lane N's chains, 16 and 17 the top's

Command stream
~~~~~~~~~~~~~~

A word is transferred in each cycle in which ``cmd_valid`` and ``cmd_ready``
are both high. ``cmd_ready`` is driven by a flip-flop, and ``cmd_data`` and
``cmd_valid`` go only to flip-flops, so no path runs from a command input to an
output. Transferred words wait in a buffer of two words and are taken in order,
one a cycle, and a word acts in the cycle after it is taken. The oldest word is
held back while it is the command or payload word of a kernel write and a
window is open (until the release that closes it or the group goes idle, as
the specification gives under Window commands) or the matrix pass of its last
block has not ended, and while it is the fourth payload word of a coefficient
write that goes to the shadow set and a pending or running matrix pass reads
that set. A window command is never held: one that acts while four windows are
queued is dropped and counted. A coefficient write that is discarded because a
swap is pending is never held.

``cmd_ready`` is low from the first ``core_clk`` edge after ``core_rst_n``
falls until the first edge after the reset synchronizer releases, which is the
third edge after ``core_rst_n`` rises. After reset it is low exactly in the
cycles in which the buffer holds two words. It falls in the cycle after a word
is transferred while the oldest word is held back, and it rises in the cycle
after that word is taken. When no word is held back, a word can be transferred
in every cycle. ``cmd_ready`` never depends on a pending swap. The operations
and their fields are given in the specification under Commands.

Result stream
~~~~~~~~~~~~~

A word is transferred in each cycle in which ``res_valid`` and ``res_ready``
are both high. ``res_valid`` rises when a word is ready, whatever the level
of ``res_ready``, and a host may wait for ``res_valid`` before it raises
``res_ready``. ``res_valid`` and ``res_data`` hold until the word is taken.
A window is a header followed by 32 result words, and windows never
interleave. ``res_valid`` is low during core reset.

Registers
---------

The registers are written by the command stream and are not read back; their
effect is seen in the result headers.

.. list-table::
   :header-rows: 1

   * - register
     - reset
     - written by
     - effect
   * - lane enable (4 bits)
     - 1111
     - lane enable command
     - sampled by a lane when it reaches a stream start
   * - active set (1 bit)
     - 0
     - a pending swap at the release of its block
     - selects the coefficient memory that the matrix reads
   * - pending swap (valid, 16-bit block)
     - not pending
     - swap command
     - replaced by the next swap command; cleared when applied
   * - shadow write discarded (1 bit)
     - 0
     - coefficient write while a swap is pending
     - reported in header bit 46, cleared by the header
   * - window number (16 bits)
     - 0
     - every window command, of any length, receives the next window number
     - reported in header bits 15:0
   * - dropped windows (8 bits)
     - 0
     - each dropped window
     - reported in header bits 55:48, cleared by the header

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - kernel write and an integration read
     - the read wins; the write waits in the decoder until no window
       is open, so a window sees the kernel as it was at its first release
   * - window command while four windows are queued
     - dropped at once and counted; the command stream goes on
   * - coefficient write while a swap is pending
     - the write is consumed and discarded, header bit 46 is set
   * - swap command while a swap is pending
     - the new swap replaces the pending one
   * - swap and a running matrix pass
     - the set is chosen at each release; a pass uses the set of its block
   * - window command and a stream restart
     - an open window whose last block has not been released is aborted and
       counted as dropped, one whose last block has been released comes out;
       queued windows stay and are matched against the new stream's block
       numbers
   * - window command naming a block already released
     - dropped at the next release and counted; at that release every such
       window at the front of the queue goes, and the first one left opens if
       it starts at the released block
   * - lane enable change and a running stream
     - takes effect at the lane's next stream start
   * - command in the first cycle after core reset
     - accepted as in any other cycle once ``cmd_ready`` is high
   * - result FIFO without room for a whole window
     - the window is dropped and counted; lanes are never stalled

Partition ports
---------------

``rxc_lane`` has the ports below. Except for clocks, resets and scan, every
output is driven by a flip-flop and every input is captured by a flip-flop in
the partition, so that a partition boundary never lies inside a path of more
than one cycle. All signals are on ``core_clk`` unless stated.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``lane_rclk``, ``scan_clk``
     - in
     - 1
     - clocks; ``lane_rclk`` passes the partition's scan clock mux
   * - ``core_rst_n``, ``lane_rst_n``
     - in
     - 1
     - resets
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan; chain 0 is on the lane clock
   * - ``lane_data``, ``lane_valid``
     - in
     - 64, 1
     - lane words on ``lane_rclk``
   * - ``lane_enable``
     - in
     - 1
     - this lane's bit of the lane enable register
   * - ``st_ready``
     - out
     - 1
     - the lane offers a block (its next block in run, block 0 in start)
   * - ``st_first``
     - out
     - 1
     - the lane is in start
   * - ``st_exit``
     - out
     - 1
     - one-cycle pulse: the lane left run on its own (stream end, overflow or
       lane reset)
   * - ``rel_valid``
     - in
     - 1
     - one-cycle pulse: release; a lane that offers a block takes it
   * - ``drop``
     - in
     - 1
     - one-cycle pulse: a running lane goes to discard
   * - ``ct_valid``, ``ct_last``, ``ct_bin``, ``ct_data``
     - out
     - 1, 1, 5, 46
     - corner-turn write of one bin; ``ct_last`` marks the 32nd bin of a
       block, at most ``CT_LAST_CYCLES`` (72) after ``rel_valid`` arrived
   * - ``mx_valid``, ``mx_phase``, ``mx_bin``
     - in
     - 1, 1, 5
     - matrix pass: bin ``mx_bin``, phase 0 carries terms 0 and 1, phase 1
       terms 2 and 3; phase 0 and 1 of a bin are in consecutive cycles
   * - ``mx_a``, ``mx_b``
     - in
     - 46, 46
     - operands: phase 0 own and west current bins, phase 1 east current and
       own previous bins; zero where the specification says so
   * - ``mx_coef``
     - in
     - 64
     - this lane's 64 bits of the coefficient word ``2 mx_bin + mx_phase``
   * - ``mx_integrate``, ``mx_clear``, ``mx_emit``
     - in
     - 1, 1, 1
     - constant through a pass: the block is in an open window, it is the
       window's first block, it is the window's last block
   * - ``mx_kern_valid``, ``mx_kern``
     - in
     - 1, 64
     - kernel word ``6j + u`` of the block, given with bin ``4u`` in phase 0
       (u = 0 to 5)
   * - ``res_valid``, ``res_tone``, ``res_data``
     - out
     - 1, 3, 64
     - result word of a tone after the window's last block; all lanes give
       tone ``t`` in the same cycle, tones in order, at least 4 cycles apart

The matrix pass of a block starts ``PASS_START_CYCLES`` (80) after its
release at the partition's ``rel_valid`` input and gives one bin every two
cycles, bins 0 to 31 in order. Passes are at least 80 cycles apart.
