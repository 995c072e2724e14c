Carmine-MCE specification
=========================

Carmine-MCE is the multisample color compression encoder of a shader core.
It takes a 16x16-pixel tile with four RGBA8 samples a pixel (32,768 bits) on a
1024-bit flush port in 32 beats, stages it in SRAM, codes it as sixteen 4x4
blocks in eight identical tile partitions, and sends the bit-packed blocks on
a 512-bit stream port toward the L2 write path. The core clock ``clk`` runs at
1.125 GHz (period 888 ps). A register port runs on ``reg_clk`` (200 MHz),
asynchronous to ``clk``.

The design has two levels.

========== ============ ========================= =====================================
Level      Module       Instances                 Memories
========== ============ ========================= =====================================
partition  ``mce_tile`` 8 (``u_tile0`` to         none
                        ``u_tile7``)
top        ``mce_top``  1                         8 ``fakeram7_64x256`` (staging),
                                                  4 ``fakeram7_64x28`` (planes)
========== ============ ========================= =====================================

Ports and registers are specified in the interface document (Carmine-MCE
interface, sections "Ports" and "Registers"). This document gives the coding
rules, the internal structure and the rates.

Data formats
------------

Beats and pixels
~~~~~~~~~~~~~~~~

Beat ``b`` (0 to 31) of a tile carries half a pixel row: row ``y = b / 2`` and
pixels ``x = 8h`` to ``8h + 7`` with ``h = b mod 2``. Pixel ``x - 8h`` of the
beat occupies bits ``128(x - 8h)`` to ``128(x - 8h) + 127``. In a pixel, sample
``s`` is at bits ``32s`` to ``32s + 31``, and a sample holds R, G, B and A from
its low byte up. Channel ``c`` (0 R, 1 G, 2 B, 3 A) of a sample is its byte
``c``.

The 1024 bits of a beat are four 256-bit words. Word ``w`` holds pixels
``2w`` and ``2w + 1`` of the half row, so words 0 and 1 belong to block column
``2h`` and words 2 and 3 to block column ``2h + 1``.

Block ``i`` (0 to 15) of a tile lies at block row ``i / 4`` and block column
``i mod 4``. Its pixel ``(x, y)`` with ``x, y`` in 0 to 3 is tile pixel
``(4(i mod 4) + x, 4(i / 4) + y)``. Pixel index ``p = 4y + x`` orders the
pixels of a block. A block row (4 pixels, 512 bits) is two words of one beat,
pixel ``x`` at bits ``128x`` to ``128x + 127``.

Fragment reduction
~~~~~~~~~~~~~~~~~~

Every pixel is reduced to:

- color 0, its sample 0;
- color 1, the lowest-numbered sample that differs from color 0 (zero when
  every sample equals color 0);
- the 4-bit mask whose bit ``s`` is set when sample ``s`` differs from
  color 0. Bit 0 is always clear.

A pixel is two-color when its mask is not zero. A pixel whose samples take
three or more distinct values is three-color, and makes its block raw.

Planes and residuals
~~~~~~~~~~~~~~~~~~~~

A plane holds, for each channel, an 8-bit base ``B`` and two signed 10-bit
gradients ``Gx`` and ``Gy`` in units of a quarter step a pixel. The prediction
at block position ``(x, y)`` is::

    P(x, y) = (B + ((Gx*x + Gy*y + 2) >>> 2)) mod 256

where ``>>>`` is an arithmetic shift (floor division by 4), so predictions
round half up. The residual of a value ``v`` is ``R = (v - P) mod 256``, read
as a signed 8-bit number.

The width of one residual is 0 when ``R = 0``, else the least ``w`` in 1 to 8
with ``-2^(w-1) <= R <= 2^(w-1) - 1``. The width ``W`` of a channel of a block
is the largest width among its 16 residuals. A residual is stored as the low
``W`` bits of ``R`` and is read back by sign extension.

A plane is 28 bits a channel: bits 0 to 7 ``B``, bits 8 to 17 ``Gx``, bits 18
to 27 ``Gy``. A whole plane is 112 bits, channel ``c`` at bits ``28c`` to
``28c + 27``.

Fitters
~~~~~~~

A tile holds ``NUM_FITTERS`` fitters (parameter of ``mce_tile``, 2 to 6,
set to 4). Fitter ``k`` derives a plane from the color 0 values
``v(x, y)`` of one channel by the rule below, independently for every channel.
All arithmetic is on signed integers wide enough to hold every intermediate
value exactly; ``>>>`` is an arithmetic shift, ``sat(z)`` clamps ``z`` to
-512 to 511, and a base is taken modulo 256.

``S`` is the sum of the 16 values and ``M = (S + 8) >>> 4`` their rounded mean.

=== ================= =========================================================
k   Name              Rule
=== ================= =========================================================
0   mean              ``Gx = Gy = 0``, ``B = M``
1   origin            ``B = v(0,0)``,
                      ``Gx = sat(4(v(1,0) - v(0,0)))``,
                      ``Gy = sat(4(v(0,1) - v(0,0)))``
2   origin span       ``B = v(0,0)``,
                      ``Gx = sat((171(v(3,0) - v(0,0)) + 64) >>> 7)``,
                      ``Gy = sat((171(v(0,3) - v(0,0)) + 64) >>> 7)``
3   edge sums         ``Dx`` is the sum over ``y`` of ``v(3,y) - v(0,y)``,
                      ``Dy`` the sum over ``x`` of ``v(x,3) - v(x,0)``;
                      ``Gx = sat((171 Dx + 256) >>> 9)``,
                      ``Gy = sat((171 Dy + 256) >>> 9)``,
                      ``B = M - ((3(Gx + Gy) + 4) >>> 3)``
4   least squares     ``Lx`` is the sum over all 16 pixels of ``(2x - 3) v(x,y)``,
                      ``Ly`` the same with ``(2y - 3)``;
                      ``Gx = sat((205 Lx + 1024) >>> 11)``,
                      ``Gy = sat((205 Ly + 1024) >>> 11)``,
                      ``B = M - ((3(Gx + Gy) + 4) >>> 3)``
5   far corner        ``Gx = sat((171(v(3,3) - v(0,3)) + 64) >>> 7)``,
                      ``Gy = sat((171(v(3,3) - v(3,0)) + 64) >>> 7)``,
                      ``B = v(3,3) - ((3Gx + 3Gy + 2) >>> 2)``
=== ================= =========================================================

The factor 171/128 approximates 4/3 (a span of three pixels in quarter steps),
171/512 the same over four rows, and 205/2048 the least-squares factor 1/10.
Fitter 5 makes the prediction at ``(3, 3)`` exact.

Candidate choice
~~~~~~~~~~~~~~~~

The candidates of a block are, in index order:

1. fitter ``k`` for each ``k < NUM_FITTERS`` whose bit is set in
   ``fitter_enable``;
2. the stored plane, the plane chosen for the same block of the previous
   tile, when ``candidate_enable`` is set and that plane is valid.

When this list is empty, fitter 0 is the only candidate. Every candidate is
evaluated on the 16 color 0 values of each channel. Each channel independently
takes the candidate with the least width ``W``, the lowest index winning a
tie. The chosen plane is the four chosen channel planes together, and ``W_c``
are their widths.

The stored plane of a block is the chosen plane of that block in the previous
coded tile. It is valid when that block was coded uniform, plane or edge, and
invalid when it was raw, when no tile has been coded since the core reset, or
when the previous tile was dropped by a reset.

Modes
~~~~~

=========== ===== ==============================================================
Mode        Code  Taken when
=========== ===== ==============================================================
uniform     0     every one of the 64 samples of the block is equal
plane       1     no pixel is two-color or three-color
edge        2     some pixel is two-color, none is three-color, and
                  ``edge_enable`` is set
raw         3     some pixel is three-color, or some pixel is two-color and
                  ``edge_enable`` is clear
=========== ===== ==============================================================

The rows are tried in order and the first that applies is taken. This is the
smallest applicable mode, since the sizes below never overlap in the wrong
order (uniform 34 bits, plane at most 642, edge at most 1,218, raw 2,050).

Block layout
~~~~~~~~~~~~

A coded block is a bit string, bit 0 first. Fields are placed in the order
below, each with its least significant bit first. ``n2`` is the number of
two-color pixels.

======= ======================================================= ====================================
Mode    Fields in order                                         Length in bits
======= ======================================================= ====================================
uniform mode (2), color (32, sample 0 of pixel 0)                34
plane   mode (2), plane (112), widths ``W_0`` to ``W_3``        ``130 + 16 (W_0 + W_1 + W_2 + W_3)``
        (4 each), residuals of channel 0 for pixels 0 to 15
        (``W_0`` each), then channels 1, 2 and 3 likewise
edge    as plane for color 0, then the masks of pixels 0 to 15  ``194 + 16 (W_0 + ... + W_3) + 32 n2``
        (4 each), then color 1 (32) of each two-color pixel
        in pixel order
raw     mode (2), block rows 0 to 3 as staged (512 each)        2,050
======= ======================================================= ====================================

Stream
~~~~~~

The blocks of a tile are concatenated in block order from bit 0 of the tile's
first stream beat, with nothing between them. Stream bit ``q`` of a tile is bit
``q mod 512`` of its beat ``q / 512``. The last beat of a tile is padded with
zeros, ``stream_last`` marks it, and every beat of the tile carries the tile's
``flush_tag`` as ``stream_tag``. A tile of ``T`` bits takes ``ceil(T / 512)``
beats. The next tile starts in a new beat.

Structure
---------

Staging
~~~~~~~

The top counts accepted, correctly framed tiles from 0 after each core reset.
Tile ``n`` is staged in bank group ``n mod 2`` (banks 0 to 3 or 4 to 7) at
slot ``(n / 2) mod 2``, so four tiles can be resident. Beat ``b`` of the tile,
at row ``y`` and half ``h``, is written to address ``{slot, y[3:0], h}`` of
the four banks of its group, word ``w`` to bank ``4(n mod 2) + w``. No bank
takes part of a word, so the banks need no write mask.

A tile is framed by ``flush_last``. A beat with ``flush_last`` set ends the
tile being received. When it is beat 31, the tile is complete and is coded.
When it is any other beat, or when beat 31 arrives without ``flush_last``,
the tile is dropped, the framing error bit is set, and the next beat is taken
as beat 0 of a new tile with its own tag. A dropped tile gives no output and
does not count as a tile. Block reads of a tile start only after it is
complete, so a dropped tile never reaches a partition.

Each group has one arbiter. Each cycle it grants its four banks to one
request, the oldest tile first: a raw re-read, then a block read, then a
write. The first beat of tile ``m`` is not written until the block read of
tile ``m - 2`` has ended. Every stall is taken ahead of the cycle-0 register
below, so the read path keeps its fixed length. No bank is ever given two
requests in a cycle, which an assertion in the RTL checks.

A tile's slot and configuration copy are freed only after its last block has
left on the stream.

Read path
~~~~~~~~~

The block read of a tile replays its beats in block order, a block pair at a
time. Pair ``j`` (0 to 7) is blocks ``2j`` and ``2j + 1``, at block row
``r = j / 2`` and half ``h = j mod 2``. It reads rows ``y = 4r`` to
``4r + 3`` at half ``h``, one beat a cycle. Words 0 and 1 of each read are a
row of block ``2j`` and go on the north bus, words 2 and 3 are a row of block
``2j + 1`` and go on the east bus. Tile partition ``p`` codes blocks ``p`` and
``p + 8``, so the north arm holds partitions 0, 2, 4 and 6, the east arm 1, 3,
5 and 7, and every partition takes one block in every 16 cycles at full rate.

The path from SRAM read to a partition's input register is exactly four
cycles. An assertion in the RTL checks it.

===== ============================================= ==============================
Cycle Register                                      Place
===== ============================================= ==============================
0     bank address and enable                       beside each bank pair
1     SRAM output (``rd_out``)                      inside the macro
2     bus entry register, north and east            elbow edge toward each arm
3     spine register                                middle of each arm's spine
4     partition input register                      inside the partition, at its pins
===== ============================================= ==============================

With the encoder idle and ``stream_ready`` high, the first stream beat of a
tile of sixteen uniform blocks is sent exactly 59 cycles after the edge that
takes its last flush beat. The bench checks this figure, which holds the read
path at its fixed length.

The read mux between ``rd_out`` and the bus entry register selects the bank
group. Banks ``2k`` and ``2k + 1`` share their address and enable registers,
and the write data register of word ``w`` serves banks ``w`` and ``w + 4``,
which face each other across a channel. A beat refused by the arbiter waits in
the write data registers, so the flush port needs no skid register.

Candidate planes
~~~~~~~~~~~~~~~~

The four plane SRAMs hold one channel each (28 bits) at address
``{n mod 4, block}`` for tile ``n``. A valid bit for each of the 64 entries is
cleared by a core reset and set or cleared when the entry is written (set for
a coded block, clear for a raw one).

The candidate for block ``i`` of tile ``n + 1`` is read from slot ``n mod 4``
and travels on the bus with its block. A read waits until the plane of the
same block of tile ``n`` has been written, so the coding never depends on
timing. Reads keep a fixed phase beside the block reads (cycles 0 and 1 of
each pair), and writes take every other cycle through a two-entry write
buffer.
A counter of candidate waits is kept for test (register ``CAND_WAITS``), and
stays at zero at full rate.

Partitions
~~~~~~~~~~

A partition takes the four rows of each block from its bus, reduces each row
as it arrives, and keeps the fragment colors in one of two fragment buffers.
It fits and evaluates the candidates, chooses the planes and the mode, and
writes the coded block into one of two packed-block buffers. It then offers a
header (mode, length, number of words, chosen plane) to the top and sends the
block's 256-bit words when the packer asks for them. The top sends a block to
a partition only while fewer than four of that partition's blocks are
outstanding (sent and not yet released by the packer).

The partition's ports and their cycle-level protocol are given in the
interface document (section "Partition ports").

Packer
~~~~~~

The packer keeps a 4,096-bit window (sixteen 256-bit words, eight beats) and
a 12-bit running offset. Its loop adds each block's length to the offset in
one cycle, in block order, and the registered offset selects the shift of
the next words. Three 256-bit writers place words in the window, each block
going in order to the first free writer, one word a cycle. A raw block takes
two writers together and is fed from staging one 512-bit row a cycle (bank
pair 0-1 of its group for an even block, 2-3 for an odd one).

A 13-bit count of unsent bits holds back every word that would end more than
4,096 bits past the oldest unsent bit. Space is reserved when a word is
requested, so a word that arrives is always placed. A beat is sent when all
its bits are placed, or when the tile's last block is placed.

A 2,048-bit window with an 11-bit offset is too small. With read and request
loops of four to six cycles it holds too few beats in flight: an edge-heavy
32-beat tile would take about 37 cycles and an all-raw tile about 87 (design
review, case R2-3). The loop stays a single-cycle add.

Configuration
~~~~~~~~~~~~~

The configuration (``CONFIG``) is copied into ``clk`` by a request and
acknowledge handshake. It is captured with the first beat of a tile into a
copy for that tile's staging slot, and travels with the tile's blocks on the
buses, so every block of a tile is coded under one configuration.

Rates
-----

With ``stream_ready`` high and beats offered in every cycle, a stream of like
tiles, each with ``r`` raw blocks and ``B`` stream beats, runs at a
steady-state period ``P`` (cycles a tile) of::

    P = max(32, B)                       when r = 0
    max(32 + 2r, B) <= P <= max(32 + 4r, B)   when r > 0

and an all-raw tile (16 blocks of 2,050 bits, 65 beats) takes 65 cycles.

The term 32 is the flush port. The staging banks give the bound ``32 + 2r``:
each group serves every other tile with 32 writes, 32 block reads and four
re-read rows for each raw block. A re-read takes its group at once, so when it
falls in the group's write phase it holds the flush port for a cycle, and a
raw block then costs up to four cycles instead of two. With many raw blocks
the stream is the limit and the re-reads fill cycles in which the banks would
otherwise wait. The bench allows one cycle over these bounds for arbitration.

Clocks, resets and test
-----------------------

=========== ============================== ======================================
Clock       Period                         Domain
=========== ============================== ======================================
``clk``     888 ps (``func``), 10 ns       staging, buses, partitions, packer
            (``shift``)
``reg_clk`` 5 ns (``func``), 10 ns         register block
            (``shift``)
=========== ============================== ======================================

Each domain has its own active-low reset (``rst_n``, ``reg_rst_n``). The reset
controller asserts a reset synchronously to its clock whenever that clock runs
(within 200 ps after a rising edge) and may assert it at any time when the
clock is stopped. Each reset is synchronized in its domain by two unscanned
flip-flops with asynchronous clear, which assert at once and release after two
rising edges. The logic uses the synchronized reset synchronously. The
synchronized reset also gates ``flush_ready``, ``stream_valid`` and
``reg_ack`` directly, so no port accepts or offers a transfer from the moment
its reset is asserted. The path from the reset pin through the synchronizer's
clear to these outputs is timed, so that they fall within the cycle in which
the reset is asserted and meet the neighbour's setup time.

A core reset alone drops every resident tile and the tile being received,
cuts the stream (a tile in progress ends without ``stream_last``), clears the
candidate valid bits, the core's counters and error bits. When it ends, the
core requests the whole configuration from the register block and holds
``flush_ready`` low until it has arrived. A register reset alone is given in
the interface document (section "Resets").

Mode ``shift`` holds ``scan_en`` at 1 and runs both clocks at 100 MHz. Both
modes come from one netlist. Every flip-flop is scanned except the two stages
of each synchronizer. Each partition has 8 chains, each on its own top-level
port pair. The top has 16 chains on ``clk`` and 1 on ``reg_clk``. No chain is
longer than 1,000 flip-flops. Clock gates are inferred for the rarely loaded
register banks and use ``mce_clock_gate``, whose test enable is ``scan_en``.

SRAMs, clock gates and synchronizers are instantiated only through
``mce_sram_stage``, ``mce_sram_plane``, ``mce_clock_gate`` and ``mce_sync``.
