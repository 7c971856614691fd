Ophiuchus-RXC specification
===========================

Ophiuchus-RXC cancels crosstalk between four qubit-readout feedlines in the
frequency domain. Each feedline arrives as a lane of 64-bit words, two complex
samples a word, at 250 MS/s. Every lane is cut into windowed blocks of 32
samples with a hop of 24, transformed, and each bin is corrected by a
four-term matrix row that uses the same bin of its own feedline, of both
neighbouring feedlines and of its own previous block. Four-bin inverse
transforms return eight tones a feedline to baseband, and each tone is
integrated against a matched envelope over a readout window. One 64-bit result
word a tone and lane leaves on the result stream.

The design is built for the ASAP7 kit in two levels. The lane partition
``rxc_lane`` is hardened once and placed four times (``u_lane0`` to
``u_lane3``, west to east). The top ``rxc_top`` holds the corner-turn,
coefficient and kernel memories, deskew control, the command decoder, the
result stream and the four partitions.

Rates and sizes
---------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core clock ``core_clk``
     - 1.0625 GHz, 941 ps
   * - lane clocks ``lane_rclk0`` to ``lane_rclk3``
     - 125 MHz +/-100 ppm, asynchronous
   * - scan clock ``scan_clk``
     - 100 MHz, shift only
   * - samples a lane
     - 250 MS/s, 2 a word
   * - block length, hop
     - 32 samples, 24 samples (96 ns, 102.0 core cycles)
   * - bins a block, tones a lane
     - 32, 8
   * - matrix units ``MAC_UNITS``
     - 2
   * - lane buffer
     - 48 words
   * - corner-turn memories
     - 12 of 32x46, three a lane
   * - coefficient memories
     - 2 of 64x256, active and shadow
   * - kernel memory
     - 1 of 256x64
   * - longest readout window
     - 42 blocks (4.03 us)
   * - size
     - 57,000 cells a partition, 16,000 of the top's own, 244,000 in all

Arithmetic
----------

All values are two's complement integers. A right shift ``>>>`` is arithmetic
and rounds toward minus infinity. ``sat(x, n)`` clamps ``x`` to the signed
``n``-bit range. Complex values are pairs (I, Q), and every operation applies
to both parts. This section is the bit-exact definition that the reference
model in ``model/`` implements.

Samples and blocks
~~~~~~~~~~~~~~~~~~

A lane word carries two samples. The earlier sample is in bits 31:0 (I in
15:0, Q in 31:16) and the later one in bits 63:32 (I in 47:32, Q in 63:48).
Sample ``2m`` of a stream is the earlier sample of word ``m``.

A stream starts with the first valid word after ``lane_valid`` has been low
for at least 16 lane cycles. Block ``b`` of a stream holds samples ``24b`` to
``24b+31``, which are words ``12b`` to ``12b+15``. The stream's words are
numbered from 0 at its start, and the blocks of the four lanes are aligned by
this number, never by arrival time.

Window
~~~~~~

Sample ``n`` of a block (0 to 31) is multiplied by the window weight ``w[n]``
and shifted: ``xw[n] = (x[n] * w[n]) >>> 15``. The weights are a symmetric
Hamming window, ``w[n] = floor(32767 * (0.54 - 0.46 cos(2 pi (n + 0.5) / 32)) + 0.5)``:

.. list-table::
   :header-rows: 1

   * - n
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - w[n] = w[31-n]
     - 2694
     - 3270
     - 4401
     - 6043
     - 8132
     - 10589
     - 13319
     - 16217
     - 19172
     - 22070
     - 24799
     - 27256
     - 29346
     - 30987
     - 32118
     - 32694

Forward transform
~~~~~~~~~~~~~~~~~

The 32-point transform is a radix-2 decimation in frequency with unscaled
stages. Starting from ``a = xw``, stage ``s`` (0 to 4) with ``h = 16 >> s``
updates every pair ``p = g + i``, ``q = p + h`` (``g`` a multiple of ``2h``,
``0 <= i < h``):

- ``a[p] = u + v``
- ``a[q] = cmul(u - v, T[i << s])``

where ``u`` and ``v`` are the old ``a[p]`` and ``a[q]``, and
``cmul(d, t) = ((d.I t.I - d.Q t.Q) >>> 14, (d.I t.Q + d.Q t.I) >>> 14)``.
After the last stage, bin ``k`` is ``X[k] = a[bitrev5(k)]``. The twiddles
``T[k] = (round(16384 cos(2 pi k / 32)), round(-16384 sin(2 pi k / 32)))``
are:

.. list-table::
   :header-rows: 1

   * - k
     - T[k]
     - k
     - T[k]
   * - 0
     - (16384, 0)
     - 8
     - (0, -16384)
   * - 1
     - (16069, -3196)
     - 9
     - (-3196, -16069)
   * - 2
     - (15137, -6270)
     - 10
     - (-6270, -15137)
   * - 3
     - (13623, -9102)
     - 11
     - (-9102, -13623)
   * - 4
     - (11585, -11585)
     - 12
     - (-11585, -11585)
   * - 5
     - (9102, -13623)
     - 13
     - (-13623, -9102)
   * - 6
     - (6270, -15137)
     - 14
     - (-15137, -6270)
   * - 7
     - (3196, -16069)
     - 15
     - (-16069, -3196)

A windowed sample has a magnitude of at most 46,341, so after stage ``s`` no
part exceeds ``2^(s+1) * 46,341`` plus a rounding error of a few units. The
bins therefore fit in 22 bits, and every value of the transform is held in 23
bits without saturation. A bin is stored as 46 bits, I in 22:0 and Q in
45:23.

Matrix
~~~~~~

The corrected bin ``k`` of lane ``n`` in block ``b`` is

``Y[n][k] = sat(P >>> 14, 24)`` with ``P = c0 z0 + c1 z1 + c2 z2 + c3 z3``,

where the products and the sum are exact complex products and sums, and

.. list-table::
   :header-rows: 1

   * - term
     - operand ``z``
   * - 0
     - bin ``k`` of lane ``n``, block ``b``
   * - 1
     - bin ``k`` of lane ``n-1`` (west), block ``b``
   * - 2
     - bin ``k`` of lane ``n+1`` (east), block ``b``
   * - 3
     - bin ``k`` of lane ``n``, block ``b-1`` of the same stream

An operand is zero when its lane did not take part in that block (see
`Lockstep`_), when it lies west of lane 0 or east of lane 3, and, for term 3,
when ``b`` is block 0 of its stream. A lane that did not take part in block
``b`` has all four operands zero, so its corrected bins are zero.

A coefficient ``c`` is a complex value of two signed 16-bit parts with 14
fraction bits (16384 is 1.0). Each block uses the coefficient set that was
active at its release (see `Coefficient sets`_).

Inverse transforms
~~~~~~~~~~~~~~~~~~

Tone ``t`` (0 to 7) of a lane is formed from bins ``4t`` to ``4t+3``. Its
baseband samples for the block are, for ``m`` = 0, 1, 2,

``s[t][m] = (sum over i = 0..3 of Y[4t+i] * j^(i m)) >>> 2``

where multiplication by ``j`` maps (I, Q) to (-Q, I). The sums are exact, and
the samples fit in 24 bits. The fourth sample of the inverse transform
(``m`` = 3) covers the 8 samples that the next block repeats, and is not
used. A block therefore gives three new baseband samples a tone, one for every
8 input samples.

Integration
~~~~~~~~~~~

A readout window of ``L`` blocks (1 to 42) starting at block ``B`` integrates
each tone against real kernel weights. For block ``j`` of the window
(``j`` = 0 to ``L-1``, block ``B+j`` of the stream):

``acc[t] = acc[t] + s[t][m] * wk[j][3t+m]`` for ``m`` = 0, 1, 2

with ``acc`` cleared at ``j`` = 0. The weights are signed 16-bit values.
The product of a complex sample with a real weight scales both parts. The
result of tone ``t`` is ``r[t] = acc[t] >>> 15``. Each part of ``acc`` is
below ``126 * 2^38`` in magnitude, so ``r`` fits in 32 bits without
saturation. The weights are the envelope of the resonator's response, used as
a filter matched to the pulse shape in the manner of the FIR peak detection
described in "Parallel cross strip readout with event timing", Section III,
and the running sums of "Evaluation of free-running ADCs for high resolution
PET data acquisition", Section II.B.

Kernel layout
~~~~~~~~~~~~~

The kernel memory holds 256 words of 64 bits. Weight ``p = 3t + m`` of block
``j`` of a window is bits ``16e+15:16e`` of word ``6j + u``, where
``p = 4u + e``. A block uses six words, so the longest window is 42 blocks
(252 words). All lanes and every window share the kernel.

Result words
~~~~~~~~~~~~

A window produces a header and 32 result words, in tone-major order: tone 0
of lanes 0 to 3, then tone 1, and so on. Result word ``4t + n`` of a window is
``{Q of r[t], I of r[t]}`` of lane ``n`` (I in bits 31:0). The header is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - window number, counted from 0 after core reset; every window command,
       of any length, receives the next window number
   * - 31:16
     - first block ``B``
   * - 37:32
     - length ``L``
   * - 43:40
     - lane flags: bit ``n`` is set when lane ``n`` did not take part in at
       least one block of the window
   * - 44
     - coefficient set used by the window's last block
   * - 45
     - set when the window's blocks did not all use the same set
   * - 46
     - set when a shadow write was discarded since the previous header
   * - 55:48
     - windows dropped since the previous header, saturating at 255
   * - 63:56
     - 0xA5
   * - 39:38, 47
     - zero

Lockstep
--------

Each lane has a buffer of 48 words between its lane clock and the core clock.
The lane side writes the words of a stream and a stream-start flag beside the
first word. The core side of each lane is in one of three states:

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - discard
     - out of the lockstep; words are removed until a word with the
       stream-start flag is at the head and the lane is enabled; a disabled
       lane removes that word too
   * - start
     - the head word starts a stream, and the lane offers block 0 once it
       holds 16 words with no later stream start among them. If a later
       stream start comes first, the lane goes to discard.
   * - run
     - the lane is in the lockstep; it offers its next block once it holds 12
       words with no stream start among them

A lane enters start from discard only while it is enabled, so a change of
lane enable takes effect at a stream start. Deskew control at the top releases
blocks. A release takes 16 words from a lane in start (which then runs) and 12
words from a lane in run. The transform keeps the last 8 samples of the
previous block, so every block has 32 samples. Lanes released together
process the same block number in the same cycles, from the transform to the
result.

Deskew control follows these rules each core cycle:

1. When no lane runs, the group is idle. Block 0 is released to every lane in
   start that offers it, either once all enabled lanes offer it or 128 cycles
   after the first one did. Those lanes run from then on, and the block
   number is 0.
2. When lanes run, the next block (block number plus one) is released to the
   running lanes once all of them offer it. 192 cycles after the first running
   lane offered it, the running lanes that still don't offer it are dropped,
   and the block is released to the rest. The count starts again at the next
   offer when no running lane offers the block.
3. When lanes run and none of them has offered a block for 256 cycles since
   the last release, all of them are dropped and the group is idle.
4. Releases are at least 80 cycles apart, the initiation interval of the
   pipeline.
5. A running lane leaves the lockstep on its own when a stream start appears
   among the words of its next block (its stream has ended), when its buffer
   holds 44 words or more (overflow), and when it is reset. After a stream end
   it goes to start, otherwise to discard. A dropped lane goes to discard.
6. A lane in start waits while other lanes run, and so it can only join at a
   block-0 release together with the rest. If it overflows first, it goes to
   discard and waits for its next stream start.

A lane takes part in a block when it was released for it and wrote all 32 of
its bins to the corner turn. A lane that takes part in no block of a window is
flagged in the header, and so is one that misses any block of it.

Derivation of the limits
~~~~~~~~~~~~~~~~~~~~~~~~

The four streams start within 80 ns (85 core cycles) of each other. A lane is
seen to hold a block up to 3 core cycles after the word arrives, because of
the pointer synchronizer, so the lag between the first and last lane to offer
block 0 is at most 88 cycles, below the limit of 128. The first lane then
holds 16 words plus 131 cycles of arrivals (16 words), 32 in all, below the
overflow mark of 44.

In a running stream the last lane offers each block with 12 words, and the
lag between lanes grows from the start skew by one word in 5,000 when two
lanes are 200 ppm apart. Once the first lane holds a whole block in reserve,
it offers each block right after the release, so rule 2's wait never grows
past one block period and never reaches 192 cycles. The first lanes' reserve
grows instead: they hold 12 words plus the lag, plus under one word that
arrives while the last lane's offer is seen and released, until they reach
the overflow mark of 44 and leave the lockstep. With lanes 80 ns apart at
+100 and -100 ppm, the lag grows from 10 words to about 31, and all four
lanes stay aligned for about 106,000 words (850 us); then the two +100 ppm
lanes overflow. Readout windows are at most 4 us.

The overflow mark of 44 keeps the lane side from ever finding the buffer full
while the core side still counts the lane as healthy. The core side sees the
write pointer at most 2 words late, and the lane side sees the read pointer
late by at most 3 lane cycles, so the lane side's count never exceeds the
core side's count plus 3 while the core side counts less than 44.

A silent lane among healthy ones is dropped by rule 2. With all four lanes
enabled and lane 3 silent, lanes 0 to 2 offer block 0, and after 128 cycles
block 0 is released to them with 32 words held. Later blocks are released
when the last running lane offers them. A lane that restarts alone while the
others run offers block 0 in start, waits, overflows and returns to discard,
so it rejoins only at a block-0 release with all the others, and its header
flag stays set until then.

Rule 3 ends a group whose running lanes have all stopped, for example when a
lane clock stops at the moment that the other streams restart. A running lane
offers each block at most 102 cycles after the last release, plus the lag,
which is well inside 256. Lanes in start hold 16 words at that time at the
earliest and wait at least 130 cycles before they overflow, because the 16
lane cycles of the stream gap lie before their first word.

The release spacing of rule 4 is below the 101.99 cycles between blocks of a
lane at +100 ppm. After a late lane has been dropped, the other lanes may hold
two blocks, and the 22 cycles gained at each later release bring them back
within 4 blocks.

Buffer pointers
~~~~~~~~~~~~~~~

The write pointer (lane to core) and the read pointer (core to lane) count
from 0 to 95, twice the buffer depth, so full and empty differ. Each crosses
as ``gray(count + 16)``, the 7-bit reflected Gray code of the count plus 16.
Code 111 (count 95) and code 16 (count 0) differ only in bit 6, so every step,
the wrap included, changes one bit. Entry ``count mod 48`` holds the word.

Commands
--------

The command stream carries 64-bit words. The operation is in bits 63:56.
Unknown operations are consumed and ignored.

.. list-table::
   :header-rows: 1

   * - operation
     - code
     - fields
     - payload words
   * - window
     - 0x10
     - first block in 15:0, length in 21:16
     - 0
   * - coefficient write
     - 0x20
     - word address in 5:0
     - 4 (payload ``i`` is bits ``64i+63:64i`` of the word)
   * - kernel write
     - 0x30
     - word address in 7:0
     - 1
   * - swap
     - 0x40
     - first block of the new set in 15:0
     - 0
   * - lane enable
     - 0x50
     - enable of lane ``n`` in bit ``n``
     - 0

Bits that no field uses are ignored.

Window commands
~~~~~~~~~~~~~~~

Every window command, of any length, receives the next window number. A
window command with length 0 or over 42 is dropped at once, and so is one
that acts while four windows are queued; any other joins the queue of four.
The command stream never waits for room in the queue.

A window is open from the release of its first block until it is closed or
aborted. At each release of block ``r`` the rules apply in this order:

1. A window that ended with block ``r-1`` is closed.
2. An open window whose last block has not been released is aborted and
   dropped at a block-0 release and when the group goes idle. One whose last
   block has been released is closed there and comes out.
3. Every window at the front of the queue that starts before ``r`` (as an
   unsigned 16-bit number), or that would overlap the open window, is
   dropped, up to the first window that does neither.
4. If no window is open and the queue's first window now starts at ``r``,
   it opens.

Dropped windows are counted in the next header. A queued window is kept
across a stream restart and is matched against the new stream's block
numbers.

Coefficient sets
~~~~~~~~~~~~~~~~

Coefficient word ``2k + h`` holds terms ``2h`` and ``2h+1`` of bin ``k`` for
all lanes: bits ``64n+31:64n`` hold term ``2h`` and ``64n+63:64n+32`` term
``2h+1`` of lane ``n``, each with I in the low 16 bits.

A coefficient write goes to the shadow set. A swap command names the first
block of the new set. At each release of block ``r``, if a swap is pending and
names ``r``, the shadow set becomes active for block ``r`` and later blocks,
and the swap is no longer pending. A new swap replaces a pending one, so a
swap whose block has passed is cancelled by sending another. A coefficient
write whose command word arrives while a swap is pending is consumed and
discarded, and header bit 46 reports it. The stream never stalls on a swap.
After core reset set 0 is active, no swap is pending, and the contents of
both sets are undefined.

Kernel writes
~~~~~~~~~~~~~

A kernel write waits in the decoder while a window is open, that is until
the release that closes the window (rule 1 of Window commands) or until the
group goes idle, and until the matrix pass of the window's last block has
ended. A window therefore sees the kernel as it was when its first block was
released, and integration reads always win the kernel memory's single port.
With back-to-back windows a kernel write waits until the windows end. The
kernel's contents are undefined after core reset.

Lane enable
~~~~~~~~~~~

The lane enable register is 1111 after core reset. A lane that is disabled
while running finishes its stream in the lockstep and does not enter start
again. An enabled lane joins at the next block-0 release.

Result stream
-------------

Results wait in a FIFO of 40 words. When a window's first result is ready, the
window is accepted only if the FIFO has room for its 33 words; otherwise all
its words are dropped, and it is counted in the next header. The lanes are
never stalled. ``res_valid`` and ``res_data`` hold while ``res_ready`` is low.

Resets
------

All resets are asynchronous and active low. Each is asserted asynchronously
at a two-stage reset synchronizer in each domain that it controls, and
released through it. The synchronizer's output resets that domain's
registers at their next clock edge, so that every register but the
synchronizers' own is a plain flip-flop that scan can replace.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``core_rst_n``
     - every core-clock register, the lane side of every buffer with both
       pointers, the command decoder, the registers and the result FIFO
     - 16 ns
   * - ``lane_rst_nN``
     - the lane side of lane N (stream detection), and lane N's core-side
       state, which goes to discard
     - 16 ns

The minimum length covers two lane clock cycles and the 3 core cycles in
which the core side sees a lane reset. A domain whose clock is stopped is
reset at its first clock edge, because its synchronizer holds the reset until
two edges after the release.

A lane reset is seen on the core side only through a synchronizer, for its
assertion too. It never clears a core-clock register asynchronously, so the
other lanes' lockstep is not disturbed. It does not clear the buffer
pointers, which only the core reset clears on both sides. While the core side
sees the lane in reset, it empties the buffer (read pointer equal to the
synchronized write pointer) and counts the lane as dropped. A block whose
read-out has begun is read to its end first, and the buffer is emptied after
it even when the reset has ended in the meantime.

The lane side accepts no word while it is in reset. After the reset ends, the
lane needs 16 lane cycles with ``lane_valid`` low before a stream can start,
so a word in the first cycle after the reset is ignored. The count begins
with the cycle that starts at the first lane clock edge after the reset ends.
``cmd_ready`` and ``res_valid`` are low from the first core clock edge after
the core reset is asserted until its synchronizer releases.
A command in the first cycle in which ``cmd_ready`` is high is accepted.

Latency
-------

The latency is counted from the last sample of a window's last block at the
latest lane's pins to the window's last result word, without backpressure.
The limit is 320 core cycles.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - capture of the last word, Gray write pointer, synchronizer, release
     - 14 (up to 8 a lane cycle, 3 synchronizer, 3 control)
   * - buffer read of 12 words, window and transform
     - 70
   * - last bin into the corner turn, start of the pass
     - 6
   * - matrix pass, 32 bins at 2 cycles
     - 64
   * - gather read, matrix pipeline, inverse transform, integration
     - 17
   * - last tone's four words through merge and FIFO
     - 10
   * - total, against 320
     - 181

Clocks and modes
----------------

``core_clk`` enters at the top's north edge and passes one scan clock mux. In
mode ``func`` the mux selects ``core_clk``; in mode ``shift`` it selects
``scan_clk``, and the partitions' ``core_clk`` pins carry the scan clock. Each
``lane_rclk`` enters its partition's south edge and passes the partition's
own scan clock mux to the lane side of the buffer.

.. list-table::
   :header-rows: 1

   * - mode
     - scan_mode, scan_en
     - clocks timed
   * - func
     - 0, 0
     - core_clk 941 ps, lane_rclk 7.999 ns
   * - shift
     - 1, 1
     - scan_clk 10 ns through every mux

Setup uncertainty is 28 ps on core_clk and 240 ps on the lane and scan
clocks. Hold uncertainty is 8 ps on all. Targets: core_clk insertion at most
600 ps from the top's root and skew at most 100 ps over all partitions and the
top; lane clock insertion at most 350 ps from the partition pin and skew at
most 80 ps.

Every clock-domain crossing lies in a lane buffer. Each Gray pointer bit has
a 700 ps maximum delay with no hold check, and its launch and capture flops
are placed together, so that the bits of a pointer arrive within 150 ps of
each other. Buffer words and stream-start flags cross as data qualified by
the synchronized write pointer, under a 941 ps bound.

Scan
~~~~

Scan chains stay inside one functional clock domain. No chain ends on a
synchronizer's first stage. Each partition has four chains: chain 0 on the
lane clock, chains 1 to 3 on the core clock. Chains of one domain differ in
length by at most 10%. The top has two chains of its own
on the core clock. The top's ``scan_in`` and ``scan_out`` are 18 bits: bits
``4n`` to ``4n+3`` belong to lane ``n``, and bits 16 and 17 to the top. Clock
gates are integrated clock-gating cells with ``scan_en`` on the test enable.

Floorplan
---------

The partition is a rectangle of width twice its height, sized for 58%
utilization. Lane pins, ``lane_rclk`` and the buffer are at the south edge.
The transform is in the middle. The corner-turn, gather, coefficient and
kernel ports, the results and ``core_clk`` are on the north edge, with the
matrix, the inverse transforms and integration under them. The partition
routes on M1 to M6 with supply pins on M6, and leaves a third of its M6 tracks
free in regular bands for the top's buses.

The top places the partitions in a row along the south edge, west to east,
with channels of at most 12 um. Each lane's three corner-turn memories stand
north of its partition. The coefficient pair and the kernel memory stand at
the centre over the channel between lanes 1 and 2. The command decoder and
the result stream sit at the north edge centre beside their ports. The top
routes to M7.

Power
~~~~~

The static drop limit of 2.5% a rail is shared as 0.5% in the partition and
2.0% at the top. Partition straps run on M5 and M6. The top's mesh runs on M7
and above and is fed at a bump grid, with dense M5 and M6 grids over every
SRAM. Each 64x256 or 256x64 memory counts 6 mW and each 32x46 counts 2 mW.
