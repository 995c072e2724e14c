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
takes its last flush beat (``stream_valid`` is high in the cycle that begins
at edge E + 59, E being the edge that takes the last flush beat). The bench
checks this figure, which holds the read path at its fixed length.

The read mux between ``rd_out`` and the bus entry register selects the bank
group. Banks ``2k`` and ``2k + 1`` share their address and enable registers,
and the write data register of word ``w`` serves banks ``w`` and ``w + 4``,
which face each other across a channel. A beat refused by the arbiter waits in
the write data registers, so the flush port needs no skid register.

Candidate planes
~~~~~~~~~~~~~~~~

The four plane SRAMs hold one channel each (28 bits) at address
``{n mod 4, block}`` for tile ``n``. A valid bit for each of the 64 entries is
cleared by a core reset. A coded block writes its plane into its entry and
sets the valid bit. A raw block only clears the valid bit and leaves the
SRAM word as it was.

The candidate for block ``i`` of tile ``n + 1`` is read from slot ``n mod 4``
and travels on the bus with its block. A read waits until the entry of the
same block of tile ``n`` has been updated, so the coding never depends on
timing. Reads keep a fixed phase beside the block reads (cycles 0 and 1 of
each pair), and writes take every other cycle through a two-entry write
buffer.
A counter of candidate waits is kept for test (register ``CAND_WAITS``), and
stays at zero at full rate while no tile needs more than 32 stream beats.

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
a running offset, both in stream bits modulo 16,384. Its loop adds each
block's length to the offset in one cycle, in block order, and the
registered offset selects the shift of the next words. A block is taken from
the header queue into one of six block contexts once it starts within twelve
beats of the oldest unsent beat and no context holds a block of its
partition. Each context asks its partition for one word a cycle, at most
three words are asked for in a cycle and at most two on each arm, and three
256-bit writers place them in the window. Each arm's first word goes to its
own writer and a second word to the third writer. A raw block takes two
writers together and is fed from staging one 512-bit row a cycle (bank pair
0-1 of its group for an even block, 2-3 for an odd one), and a coded word
then takes the third writer alone.

A word is asked for only when it ends within 4,096 bits of the oldest unsent
bit. Space is thus reserved when a word is requested, so a word that arrives
is always placed. It is placed five cycles after the request. A beat is sent
when all its bits are placed, or when the tile's last block is placed.

With the window full, the words of a beat can be asked for only in the four
cycles from the departure of the beat eight places earlier, and a partition
sends one word a cycle, so a block of 1,218 bits needs five cycles for its
2.4 beats. The contexts therefore ask in order of urgency: the beat in which
a block's last word starts, less the words the block has left, with ties to
the older block. Where the oldest block asks first, or four contexts take
blocks within ten beats, tiles with a few short blocks at their start or
together among edge blocks run at 33 to 35 cycles (design review, case
R2-3).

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
otherwise wait. The bench holds each tile without raw blocks that follows
tiles like it to ``P`` exactly, and allows one cycle over the bounds of a tile
with raw blocks for arbitration.

Size
----

The requirements estimate 24,000 cells for a partition and 18,000 for the
top's own logic, and sign-off's size check allows 1.5 times a planned count
(36,000 cells for the top, twice the estimate). The partition synthesizes
to 23,647 cells (sign-off run at 9cbdb84). The top's count follows from its
registers, which the table counts bit by bit from the RTL of commit
d9e7f78, with the partitions and memories as boxes.

================================================ ==========
Registers                                        Bits
================================================ ==========
packer window, sixteen 256-bit words             4,096
packer writers, three 256-bit words and places   886
packer block contexts, raw jobs and frontiers    528
packer spines, two lanes of 512 bits             1,024
packer spines, headers and requests              310
bus spine registers (cycle 3), 640 an arm        1,280
bus entry registers (cycle 2), both arms         1,054
raw row register                                 512
staging write data, four 256-bit words           1,024
staging addresses, enables and read tags         56
flush port register (beat, tag, configuration)   1,050
tag and configuration copies, four slots         96
flush framing and counts                         24
block read sequencer and credits                 36
plane store (write buffer, candidates, valid)    788
header collector                                 217
stream output register                           532
register block and configuration crossing        160
synchronizer stages                              14
**total**                                        **13,687**
================================================ ==========

Of these, 49 bits of the packer's frontier pipelines are never read, and
synthesis keeps the other 13,638 under their own names. At commit 6193b67
the top synthesizes to 47,593 cells, 3.49 cells a register. Of these, 13,638
are the flip-flops, 4,723 inverters and 22,030 AND-OR gates (``AO`` and
``OA`` cells), the form that synthesis gives the selects in front of the
registers, such as the window's three write ports, the merge of four
partitions onto each arm's lanes and the read and raw row selects. The
register count with that ratio gives about 48,000 cells. Sign-off's size
check counted 47,573 (buffers and ties aside) in the run at f285c35, within
its bar of 54,000.

The requirements' estimate and the 28,000 to 30,000 cells of design review
case DR-10 both predate case R2-3, which doubled the window to 4,096 bits
("Packer"). With its writers the window now holds 4,982 bits. The bus
registers of cycles 2 and 3, the spines' lanes, the raw row register and
staging's port and write data registers hold another 5,944.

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

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

``mce_tile`` is a hard macro of 99.198 x 97.20 um (1,837 sites by 360 rows,
9,642.05 um2). Its core is inset 0.54 um on every side, which leaves
98.118 x 96.12 um (9,431.1 um2) for cells. The partition routes signals on M2
to M5 and its clock on M4 and M5. Its utilization, taps and end caps
included, is held to at most 58%.

Every pin is on the north edge (in R0) on M5, 0.024 um wide and 0.440 um
deep, in a band from y = 96.76 um to the edge, above the rail on the core's
top edge and clear of every strap. The pins are spread evenly over the M5
tracks of the edge from 1 um off either corner, in the order reset, tile
index, scan, bus and packer ports, with the clock pin in the middle. The
1,054 pins, the clock pin among them, run from x = 1.02 to 98.17 um: 971
neighbours stand two tracks (0.096 um) apart and 82 one track apart. The clock
pin is at x = 49.55 um, and the scan pins lie 1.4 to 2.9 um from the west end
of the edge. The supply pins are the M6 straps, which stop 4.41 um short of
the pin edge (the last pair ends at y = 92.788 um), so that the top can reach
every pin from above through V5. Section "Arm routing" gives the reason. The
pins were read from the partition's LEF at commit e7a4465.

The routed partition gives these figures.

=============================== =========== ========
Figure                          Value       Limit
=============================== =========== ========
cells                           30,409
cell area                       5,351.8 um2
utilization                     57.1%       58%
SLVT cells                      8.9%        35%
setup slack at SS               +51.8 ps    0
hold slack at FF                +9.0 ps     0
static drop on VDD / VSS        0.118% /    1%
                                0.156%
=============================== =========== ========

The figures come from the partition's sign-off run in release 1.9 (commit
a8641dc, ``runs/release-1.9.rst``), which passed, except the SLVT share and
utilization, which the targets check gave on the same build. At 57.1% the
partition is 0.9 points under its utilization limit.

Outline of the top
~~~~~~~~~~~~~~~~~~

The top is an L whose notch, at the lower left, holds the shader core's tile
buffer. The north arm lies above the notch and the east arm to its right,
each with four partitions in two rows and two columns, and the elbow at the
north-east holds the memories, the packer and the register block. The L is
derived from the partition's outline by the rules below.

- Partitions stand on a column step of 0.432 um, a whole number of sites (8)
  and of M5 tracks (9), so that their pins stay on track, and on whole rows
  (0.270 um).
- Each channel between partitions is the widest that keeps within 12 um.
- A row is left free along the die's south and north edges, because the
  rails of an edge row are centred on the edge and would stick out.

For the partition of 99.198 x 97.20 um the rules give the sizes below.

=========================== ============================================ ========
Size                        Rule                                         um
=========================== ============================================ ========
north arm, second column    first step at or above 99.198                99.360
notch width                 first step at or above 99.360 + 99.198       198.720
east arm, second column     last step at or below 198.720 + 99.198 + 12  309.744
die width                   309.744 + 99.198                             408.942
east arm, lower row         one free row                                 0.270
east arm, upper row         last row at or below 0.270 + 97.20 + 12      109.350
notch height                first row at or above 109.350 + 97.20        206.550
north arm, upper row        206.550 + 109.350 - 0.270                    315.630
die height                  315.630 + 97.20 + 0.270                      413.100
=========================== ============================================ ========

The die is therefore 408.942 x 413.100 um, 168,934 um2 in its bounding box,
with a notch of 198.720 x 206.550 um (41,046 um2) whose inner corner is at
(198.720, 206.550). The L covers 127,888 um2 in three near squares: the north
arm is 198.720 x 206.550 um, and the east arm below the elbow and the elbow
are 210.222 x 206.550 um each. The eight partitions cover 77,136 um2, 60.3% of
the L. These sizes were read from the floorplan stage (``make top-floorplan``)
at commit 4438f21 on the views of the routed partition, whose DEF gives the
same outline.

The floorplan stage checks each channel against its limit and prints its
width.

============== ================================ ========== ==========
Channel        Between                          Width (um) Margin (um)
============== ================================ ========== ==========
north columns  partitions 2 and 0, 6 and 4      0.162      11.838
north spine    rows of partitions 0, 2 and 4, 6 11.880     0.120
east spine     rows of partitions 3, 7 and 1, 5 11.880     0.120
east trunk     columns of partitions 1, 3 and   11.826     0.174
               5, 7
============== ================================ ========== ==========

The north arm's columns abut except for the rounding to the step. The east
trunk runs up from the east spine to the elbow and carries the east arm's
buses and words to and from the elbow.

Partition places
~~~~~~~~~~~~~~~~

A partition below its spine is placed R0 and one above it MX, so that every
pin edge faces its spine. Partitions ``2k`` and ``2k + 1`` take mirror places
about the L's diagonal, so each pair is the same distance from the staging
banks.

========= ====== ================== ===========
Partition Arm    Origin (um)        Orientation
========= ====== ================== ===========
0         north  99.360, 206.550    R0
2         north  0, 206.550         R0
4         north  99.360, 315.630    MX
6         north  0, 315.630         MX
1         east   198.720, 109.350   MX
3         east   198.720, 0.270     R0
5         east   309.744, 109.350   MX
7         east   309.744, 0.270     R0
========= ====== ================== ===========

Memories
~~~~~~~~

Bank ``w`` and bank ``4 + w`` take the same word of the beat in the two
groups, so they face each other across a 19.98 um channel (370 sites) that
holds their shared write data register and the group select of their read
data. Words 0 and 1 feed the north arm, so their banks stand at the elbow's
north-west, 10.8 um east of the notch's right edge and against the free row
at the north edge. Words 2 and 3 feed the east arm, so their banks straddle
the axis of the east trunk (x = 303.831 um) just above partitions 1 and 5.
They keep 1.098 um off those partitions (the 1.08 um halo rounded up to M4
tracks), so that the grid's M5 straps reach their lowest supply pins past the
partitions' obstructions. The four plane memories stand in a column between
the two groups of banks, with their pins toward the packer. Every macro keeps
a halo of 1.08 um (four rows) free of rows, so that wires can reach the
partitions' pins from the spines past the ends of the straps there.

The banks of each word pair stand one above the other, and the upper bank
is turned upside down, so that the two banks meet with their ``clk``,
``ce_in``, ``we_in`` and address pins. Each bank's M4 obstruction covers the
whole macro and counts as wide metal, which wants 72 nm of spacing. Upright
and abutted, the upper bank's ``rd_out[0]`` stood 48 nm above the lower
bank's obstruction, and the router left a short or a spacing fault at that
pin on every stack (release 1.2). Turned over, the nearest pins stand
0.17 um off the joint, and the upper bank stands 72 nm above the lower one,
which meets the obstructions' spacing and puts its pins back on the M4
tracks.

==================== ============== ======================= ===========
Macros               Size (um)      Origin (um)             Orientation
==================== ============== ======================= ===========
bank 0               33.25 x 46.80  209.520, 319.152        MY
bank 1               33.25 x 46.80  209.520, 366.024        R180
bank 4               33.25 x 46.80  262.750, 319.152        R0
bank 5               33.25 x 46.80  262.750, 366.024        MX
bank 2               33.25 x 46.80  260.591, 207.648        MY
bank 3               33.25 x 46.80  260.591, 254.520        R180
bank 6               33.25 x 46.80  313.821, 207.648        R0
bank 7               33.25 x 46.80  313.821, 254.520        MX
planes 0 to 3        14.63 x 6.00   298.160, 306.144 to     MY
                                    330.624, 8.16 apart
==================== ============== ======================= ===========

Pins
~~~~

The flush port lies on the notch's two inner edges, from the inner corner
outward, with ``clk`` at the corner itself and ``rst_n``, ``flush_valid``,
``flush_last`` and ``flush_ready`` (the flush controls) next to the corner on
the right edge. The stream port is on the elbow's east edge beside the
packer, and the register port and the top's own scan chains are on the
elbow's north edge.

Each arm's partition chains leave at the open end of its spine channel,
because every partition has its scan pins at that end of its pin edge and
no row over a partition can hold a buffer. The north arm's chains therefore
leave on the die's west edge and the east arm's on the notch's right edge.

================================================ ================= ===== ===================
Pins                                             Edge              Layer Span (um)
================================================ ================= ===== ===================
``clk``                                          notch, top edge   M7    x = 198.67
``flush_tag``, ``flush_data`` words 0 and 1      notch, top edge   M7    x = 131.09 to 198.54
flush controls, ``flush_data`` words 2 and 3     notch, right edge M6    y = 140.62 to 206.54
``stream_*``                                     east edge         M4    y = 306.59 to 382.91
``reg_*``                                        north edge        M5    x = 319.12 to 330.78
``scan_en``, chains 64 to 80                     north edge        M5    x = 332.80 to 338.03
chains of partitions 0, 2, 4 and 6               west edge         M4    y = 304.94 to 310.39
chains of partitions 1, 3, 5 and 7               notch, right edge M4    y = 98.51 to 104.56
================================================ ================= ===== ===================

The flush pins must lie within 70 um of the inner corner. At every second
track (0.128 um on M6 and M7) the 529 pins of the top edge reach 67.6 um from
the corner and the 516 pins of the right edge 65.9 um, which leaves 2.4 um.
The stream port's 531 pins and the north edge's pins take every third M4 or
M5 track (0.144 um). Each arm's 64 partition scan pins start 1 um into
their spine channel. No pin stands within 0.112 um of fixed metal on its
layer along its own 0.256 um, nor of a strap over twice that depth. The
grid's via stacks count: the VSS strap on M5 at x = 0.3 um drops a via onto
every VSS rail, and pins laid against those M4 pads at the west edge were
shorted to VSS by the router (release 1.2). The east arm's pins take every second M4
track and fill 6.0 um of their channel's 11.88 um; at the west edge the
pads leave room for every track only, and the pins fill 5.4 um. The spans
were read from the pins stage at commit a8cce91.

Spines
~~~~~~

Each arm's bus spine (``mce_arm_spine``, cycle 3 of the read path) and its
packer spine (``mce_pk_spine``) are held in that arm's spine channel by an
inclusive placement region, together with the logic that merges the
partitions' ``pk_`` words onto the lanes. The north region is the north
spine channel (x = 0 to 198.558 um, y = 303.750 to 315.630 um) and a pocket
of the elbow at the channel's east end (x = 198.558 to 234.558 um,
y = 285.750 to 317.790 um), which stays below bank 0's halo. The
east region is the east spine channel (x = 198.720 to 408.942 um, y = 97.470
to 109.350 um) and the east trunk above it (x = 297.918 to 309.744 um, up to
y = 206.550 um).

The north arm is fed from its channel's east end only, while the east trunk
meets its channel in the middle. Without the pocket the placer spread the
north spine's registers over the whole channel, and a bus bit whose register
stood west of its partition 0 pin ran along the channel twice, once in from
the elbow and once back out to partitions 0 and 4. With the pocket most of
the north spine's registers stand at the channel's mouth.

Logic joins a region only when it is fed from a partition output within
eight levels and feeds a spine register. The packer's request logic, which
feeds the spines from the elbow, therefore stays at its source, and so do the
spines' request registers (``pk_req_valid``, ``pk_req_word``, ``pk_release``
and the lane choice ``lane_q``), since the request logic takes most of the
cycle and the partition's request budget leaves time for the wire out to the
arm. A buffer or
inverter that the port buffering or repair adds joins a spine when its
outputs reach nothing but that arm's spine, its partitions and the ports in
its channel. The placer keeps every other cell out of the regions, so a
buffer left out of a spine would be pushed into the elbow and the words would
cross the arm boundary twice. A clock buffer joins a spine when the tree
builder has placed it inside the spine's region.

Each bus register that drives partition pins does so through a BUFx12f
placed where the register's x meets the line of the pins in the channel.
For a register that stands more than 20 um from that line, which is one up
the east trunk, the driver stands halfway between the register and the
line. Dropped to the channel, some 400 drivers of the east arm filled the
rows where the trunk meets the channel, and the router's last faults of
release 1.2 stood there. Beside their registers, up to 100 um up the trunk,
the drivers' nets ran 250 to 470 um, and 170 partition and repeater pins
broke the slew limit.
Facing partitions take a bit at the same x, so each pair of partitions
whose pins lie more than 40 um from the driver takes the bit from a
repeater of its own (BUFx8) set at the pair's pins; that repeater is fed by
the repeater of the next pair towards the driver on the same side, or by
the driver. Repair may neither resize nor buffer the driver, the repeaters
or their nets. Without a driver, electrical repair split each bit into two
or three nets with small buffers in the spine channel, so that the bit ran
twice along the east half of the north arm. One driver for all four
partitions (release 1.1) left nets of up to 518 um, since the router gave
each pin a branch, and 0.79 ns of slew at the far partitions against their
0.32 ns limit.

Each partition output whose loads lie more than 50 um from its pin gets a
repeater (BUFx6f) at the pin, which repair leaves alone. Left to repair,
the far partitions' ``pk_`` outputs were cut into two or three nets with
buffers where the far partitions meet the near ones, among the bus
registers, and the north channel's route faults gathered there. With the
repeaters at the pins the west half of the north channel, nearly empty
before, holds them.

Arm routing
~~~~~~~~~~~

Each arm carries its partitions' buses along its length. The bus spine
broadcasts 640 bits (512 data, 112 candidate plane, 8 configuration, block,
row and two valids) to all four partitions of the arm, and the partitions
return 256 ``pk_data`` bits, a 112-bit header plane and 18 more header
bits each, and take 6 request bits. The north arm is fed from its east end, so the line
between its two columns (x = 99.28 um) is crossed by every bus bit and by
everything that partitions 2 and 6 return: at least 640 + 2 x 386 + 12 =
1,424 nets. The placed top counts 1,752 nets with pins on both sides of that
line, 1,804 at x = 150 um (148 of them flush port nets) and 1,928 at the
mouth of the arm (x = 198.6 um, 528 flush port nets). In the east arm 1,668
nets cross the trunk's axis (x = 303.8 um). These counts come from the
placement of commit 6193b67.

The layers that run along an arm give these tracks.

=========================== ===== ========== ========= ================================
Region                      Layer Pitch (um) Tracks    Taken by
=========================== ===== ========== ========= ================================
spine channel, 11.88 um     M2    0.039      304       spine cells' rails and pins
spine channel               M4    0.048      247
spine channel               M6    0.064      185       top straps 26, free 159
partition row, 97.20 um     M6    0.064      1,518     partition straps, free 1,232
partition column, 99.20 um  M7    0.064      1,550     top straps about 220, free 1,330
east trunk, 11.83 um        M5    0.048      246
east trunk                  M7    0.064      184
=========================== ===== ========== ========= ================================

M4 and M6 in the channel and M6 over the two partition rows give 2,870
free tracks at the column line of the north arm (the partition's M6 straps
take their width and the 0.072 um spacing of wide metal on each side), so
the 1,752 nets use 61% of them, but only if about three quarters of them run over the partitions. M5
and everything below it are the partition's own, so such a net leaves the
channel on M7 and runs along the arm on M6 above the partitions.

Every one of those nets ends at a partition pin. The 1,054 signal pins of an
edge stand 0.092 um apart on average, 10.9 a micron, while M7 over the
partition has about 13.4 free tracks a micron. With pins 0.240 um deep under
the partition's last M6 strap, a pin could only be entered from the channel
on M5, so a net that ran above the partition came into the channel on M5,
climbed to M7 there and went back over the partition. The global route of the
top at commit 6193b67 then needed 10 to 11 wires a routing cell (0.57 um) on
M7 just inside the partition next to the north channel, against 7.6 free
tracks, and left 8,275 routing cell edges short of tracks, up to 280% of
capacity near (123.1, 301.0) um.

The partition's M6 straps therefore stop 4.41 um short of the pin edge, so
that the top's router can drop from M7 through M6 and V5 onto a pin without
entering the channel. The channel is left to the spine cells, the bus bits
that cross it on M5 between facing partitions (their pins stand at the same
x, since the partition above the channel is placed MX), and short hookups.
The pins themselves stand above the core's top rail, where no strap runs, so
they take any track of the edge (1.9 tracks a pin) and about 7 M6 tracks
cross each of them. Three pin edges were routed (``runs/top-third-pass.rst``).

=========================== ============ ============== ===================
Pin edge                    Commit       Global route   Detailed route
=========================== ============ ============== ===================
0.24 um, from the channel   6193b67      8,275 short    not run
0.72 um, between straps     c2b59f4      0 short        2,954 violations
0.72 um, 0.12 um off straps a3f3787      151 short      38,446 violations
0.44 um, above the core     e7a4465      13 short       8,750 violations
=========================== ============ ============== ===================

Global route counts routing cell edges short of tracks at the clock tree
stage; detailed route counts the router's violations, without the 2,219
markers of the notch pins described below, or sign-off's count where it was
run (c2b59f4). The 0.72 um pins of c2b59f4 routed best but stood over the
edges of the partition's VSS straps, which the grid then cut back below the
band, so the rail on the core's top edge lost its supply (4.5% of drop in the
partition's sign-off). Kept 0.12 um off the straps, they crowded each other
at 1.4 tracks a pin. The pins above the core keep the supply whole. None of
the three closes the route: the north spine channel still carries the
header-plane select of all four partitions and the repeaters of the wires
that run above the partitions, since no row stands over a partition.
The bus drivers above took the detailed route of the release 1.0 layout from
10,969 violations to 8,497 after five rounds and nearly cleared the east arm,
and the north channel then kept most of what was left
(``runs/top-fourth-pass.rst``). The repeaters of the
buses and of the partitions' outputs took the route from 1,482 violations
besides the notch's markers (release 1.1) to 72, and the routed repair
left 67 (``runs/top-fifth-pass.rst``).

The router counts a short and an end-of-line fault between every pin on the
notch's two edges and the notch, which it takes as an obstruction (2,219 in
all). Sign-off's routing check does not count them.

Slew on the routes
~~~~~~~~~~~~~~~~~~

The arms' long wires route two to three times their placed length, because
a net that runs along a channel climbs onto M6 and M7 over the partitions
and drops back to its pins, and the global route sends some nets round full
gcells over a partition. Their resistance, not their drivers, sets their
slew: 275 um of routed wire with 30 scan enable pins reads 0.53 ns at SS
from a BUFx16f. Placement's repair meets the 0.32 ns limit with a 30% margin
on placed lengths, and the routed layout of release 1.3 still had 353 pins
over it at SS in the flow's timing.

The routed repair takes these nets on in passes, each on extracted wires.
The first gives each driver of a net over the limit a faster threshold
voltage of the same cell, which keeps its wires. A scan enable net still
over the limit is then split into a small tree over its loads, halved along
the longer side of their box down to eight loads within 20 um, with each
buffer at the load nearest the middle of its part. Every other net over the
limit loses its wires and is routed again, after the rest of the layout is
routed, under a rule of double width on M4 to M7. The router draws such
wires at the least width and says so in its log, so the rule changes only
the routes chosen, and with it the passes closed their route where without
it the first left 4,718 violations. Nets that a pass leaves over the limit
go to the next pass, and the repair makes four. On the layout of release
1.3 the first two took the pins over the limit in the flow's timing at SS
from 353 to 49, with setup and hold unchanged (``runs/top-seventh-pass.rst``).

What the first two passes leave are nets of two or three pins, 80 to 180 um
apart, between the north packer and bus spines' registers in the channel's
west half and the staging registers and header-plane logic at its mouth.
Extracted, their new routes have about 24 ohm and 0.25 fF a micron, since
they still run 40 to 100 um on M2 to M5 near their pins, at two to four
times the resistance of M6 and M7. From the third pass on, a net routed
again keeps to M6 and M7, with ways down to its pins, and the routers take
it first; on the layout of release 1.4 the third pass took the 49 pins to
26 with the route closed. The fourth gives the protected bus drivers and
source repeaters of slow nets a faster threshold voltage too, and the
buffers that drive slow nets the strong buffer of their threshold voltage,
before the nets are routed again; the router is then called a second time,
since it stops once its count falls slowly and a further call goes on from
the wires it left. A last stage after the repair (``flow/top/slew.tcl``),
run in rounds, each on the database of the one before (three for the base
of the layout of record, four in ``make top-slew``), gives each
remaining slow net's driver a faster threshold voltage, the protected ones
too, and then the strongest cell of its family, and routes what is still
over the limit again on M6 and M7. On the layout of release 1.4 the first
round left 4 pins over the limit in sign-off's count at SS, and in trials
the second and third took the flow's count to none
(``runs/top-eighth-pass.rst``).
Repeaters on the long register outputs at placement moved the clock tree
and timing elsewhere: setup at -125.8 ps after the detailed route. On the
routed layout, repeaters whose nets were routed again through full channels
left the route open. The stage ``spot`` of the top's ECO
(``flow/top/spot.tcl``) sets one repeater on each of six named nets, part
way along the line from the driver to its far loads, with every other cell
locked, and only the nets that it splits lose their wires. It takes the nets
from sign-off's report, and with it no pin is over the limit at any corner
in sign-off (release 1.8, efd68e9).

The splits add levels to the scan enable tree, which the flow times at the
core clock to give it a tree and hold repair, and which shifts at 10 ns.
The routed repair therefore reports its timing with the scan enable held
constant, as sign-off's modes hold it.

Power grid
~~~~~~~~~~

The partition carries its own grid on M1, M2, M5 and M6, with its supply
pins on the M6 straps. The top's rails and its M5 and M6 straps are held off
the partitions, and its M7 to M9 straps run over everything. M8 and M9 carry
power only. The table gives each strap pair as width, spacing and pitch.

====== ================================ ========================================
Layer  Partition                        Top
====== ================================ ========================================
M1, M2 rails 0.018 um on every row      rails 0.018 um on the top's own rows
M5     0.216, 0.072, 2.70 um            0.120, 0.072, 5.40 um, off the partitions
M6     0.288, 0.096, 4.32 um, pins,     0.288, 0.096, 5.40 um, off the partitions
       ending 4.41 um from the pin edge
M7     none                             0.544, 0.480, 10.80 um
M8     none                             1.600, 1.600, 10.80 um
M9     none                             1.600, 1.600, 10.80 um, pins
====== ================================ ========================================

The four plane memories stand in one column and each draws about 4 mW at the
workload, so they carry a grid of their own in place of the top's M5 and M6
straps over them: M5 straps of 0.216 um and M6 straps of 0.416 um, both at a
2.70 um pitch, joined to the memories' M4 pins and to the top's M7 straps.

Each partition's M6 pins meet the top's M7 straps through V6 at a cut pitch
of 0.078 um, and each memory's M4 supply pins meet the top's M5 straps. Over
a partition the straps take 13.3% of M6 (two 0.288 um straps in 4.32 um) and
10.1% of M7 (two 0.544 um straps in 10.80 um), and the rest of both layers is
left to the top's buses.

Static drop
~~~~~~~~~~~

The static drop may reach 3% of the 0.7 V supply on each rail. The levels'
drops add, so the limit is shared out as 1% (7 mV) in the partition and 2%
(14 mV) at the top. The requirements take each ``fakeram7_64x256`` at 4 mW
and each ``fakeram7_64x28`` at 1 mW.

Two calculations give the project's drop figures, and they take different
powers.

- Sign-off's ir check feeds each net over the block's pins on their highest
  layer (the top's M9 straps, the partition's M6 straps) and takes every
  cell at its Liberty power under the workload bench run at TT, on
  extracted wires. Each memory is taken at its own Liberty power at the
  workload, 3.19 mW for either kind in release 1.0, and the check adds to it
  the 4 mW or 1 mW that the limits give for its kind. Each partition is
  taken as the check takes a hardened block, at the power of its own
  sign-off run (12.16 mW in release 1.0).
- The flow's estimate, made at the grid, placement and routed repair stages
  of the top, takes each memory and partition at the same powers as
  sign-off, from ``flow/top/macro_power.tcl``, which
  ``flow/top/macro_power.py`` writes from the two sign-off runs of a commit
  (7.185 mW for a bank, 4.188 mW for a plane memory and 12.162 mW for a
  partition, from release 1.0, e819189). The top's cells are taken at the
  power that the flow's timer gives them, without the workload's activity.
  Up to commit e819189 the flow took each memory at the requirements'
  figure alone and each partition at 40 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Powers
     - VDD
     - VSS
   * - partition sign-off
     - 9cbdb84
     - sign-off's
     - 1.02 mV, 0.145%
     - 0.83 mV, 0.119%
   * - top sign-off, first pass
     - 583f24c
     - sign-off's
     - 3.22%
     - 2.71%
   * - top sign-off, second pass
     - 9db7969
     - sign-off's
     - 2.02%
     - 1.66%
   * - top sign-off, third pass
     - cf5e0ed
     - sign-off's
     - 12.6 mV, 1.80%
     - 11.5 mV, 1.65%
   * - top sign-off, second pass, hold repair
     - f285c35
     - sign-off's
     - 1.80%
     - 1.65%
   * - top grid stage, plane memories on their own grid
     - c22fe7e
     - memories and partitions at the powers of the last sign-off run, set
       by a script outside the flow
     - 10.6 mV
     - 10.9 mV
   * - top routed repair
     - 9db7969
     - the flow's
     - 1.60%
     - 1.48%
   * - top sign-off, release 1.0
     - e819189
     - sign-off's
     - 12.6 mV, 1.80%
     - 11.6 mV, 1.65%
   * - top grid stage, release 1.0 layout
     - e819189 with the powers of ``flow/top/macro_power.tcl``
     - sign-off's, read by the flow
     - 1.31%
     - 1.56%

Every top sign-off figure lies at the plane memories. Sign-off's figures are
the ones judged against the 2% share, and they read higher than the flow's.
On the layout of 9db7969 the flow estimated 1.60% on VDD and sign-off
measured 2.02%. Before the plane memories had their own grid, the grid stage gave
23.6 mV on VDD and 20.0 mV on VSS there with the same powers as the row of
c22fe7e, which is why they carry it.

Clocking
--------

Clock entry
~~~~~~~~~~~

``clk`` enters at the notch's inner corner, on the notch's top edge at
x = 198.67 um (M7). The L's centroid lies inside the elbow at (238.2, 239.7) um,
and the inner corner is the point of the outline nearest to it, 51.6 um away.
``reg_clk`` enters with the register port on the north edge at
x = 319.12 um (M5). The clocks and their periods are given in "Clocks, resets
and test". In mode ``shift`` both clocks run at 10 ns on the same trees.

Partition tree
~~~~~~~~~~~~~~

The partition's tree is built from its clock pin with a skew bound of 25 ps,
``BUFx12f_ASAP7_75t_L`` at the root, ``BUFx4_ASAP7_75t_L`` to
``BUFx12f_ASAP7_75t_L`` in the tree and its wires on M5. The table gives its
insertion delay as measured and as its timing views carry it.

===================================== ================== ==================
Figure                                SS                 FF
===================================== ================== ==================
mean clock arrival at the registers   207.3 ps           124.0 ps
clock tree path in the timing view    175.8 to 212.1 ps  106.0 to 132.9 ps
insertion that the top tree balances  194.0 ps           119.5 ps
===================================== ================== ==================

The arrivals come from the routed repair stage at commit 8f5b6d9. The
timing views give ``min_clock_tree_path`` and ``max_clock_tree_path`` at the
clock pin, and the figures above are those for a clock edge without slew.
The top takes their midpoint, so its balance of the partitions rests on the
views and is an estimate. In the partition's sign-off run of release 1.9
(a8641dc) the 1,050 registers at its ports lie within 7.1 ps of their mean
arrival at SS, against the 44.4 ps (5% of the period) that sign-off allows
there.

Top tree
~~~~~~~~

The top's tree is built from ``clk`` with a skew bound of 30 ps, a slew
bound of 60 ps, the partition's root and buffer cells and its wires on M5,
and its clock routing on M4 to M7. Each partition's clock pin is a sink that
carries the partition's own insertion delay from its timing view, so the tree
reaches that pin earlier by that delay (194.0 ps at SS) and the partition's
registers line up with the top's.

The twelve SRAM clock pins stay on the clock, and the tree puts them on
leaves among their own registers. Hung instead on the nearest register leaf
after the tree, each brought 25 fF and up to 30 um of wire onto a leaf sized
without it, with clock edges of 160 to 250 ps. While the tree is built, the
spine regions are emptied of their cells, because with the spines fenced the
tree builder kept its buffers out of the channels and drove the spine leaves
from the channel mouths over up to 100 um of wire. A clock buffer that the
builder places in a spine's region joins that spine afterwards, where it
stands. Port budgets count from the mean clock arrival at the port registers,
so the constraints are read again once the tree stands. The flow loads both
corners in one session and so takes the register nearest the mean at both,
while sign-off takes the one nearest each corner's own mean; on the release
1.1 layout the two arrived 17.5 ps apart at FF. The routed repair therefore
gives every path from an input port 32 ps of hold margin, 20 ps more than
the other paths, with buffers beside the path's endpoint.

The limits set no skew target of their own. After the clock stage at commit
9db7969 the top's registers' clocks arrive at 411.8 ps on average at SS,
spread over 25.3 ps, the memories' at 404.1 to 422.8 ps, and the partitions'
registers at 388.3 ps on average once their own insertion is added, 23.5 ps
ahead of the top's. At FF the registers' spread is 26.1 ps. The top is
timed at both corners with the SRAMs' typical view and twice the derate
(0.90 and 1.10), so its timing of the memories will be an estimate.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Each partition port other than ``tile_index``, which is tied at the top,
runs between the top and registers of the partition. The partition's
constraints set the top's share of each port as an input or output delay,
counted from the mean clock arrival. The partition's share is the rest of the
888 ps period, and the partition's own timing takes the 27 ps setup
uncertainty out of it, so the two shares and the uncertainty add up to one
period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Top's share
     - Partition's share
     - Left after uncertainty
     - Register at the top's end
   * - ``bus_*`` (640 bits)
     - in
     - 520 ps (58.6%)
     - 368 ps
     - 341 ps
     - bus spine register of the arm (``mce_arm_spine``, cycle 3)
   * - ``pk_hdr_take``, ``pk_req_valid``, ``pk_req_word``, ``pk_release``
     - in
     - 520 ps (58.6%)
     - 368 ps
     - 341 ps
     - request registers of the arm's packer spine (``mce_pk_spine``)
   * - ``pk_hdr_*``, ``pk_data`` (386 bits)
     - out
     - 430 ps (48.4%)
     - 458 ps
     - 431 ps
     - header and lane registers of the arm's packer spine, behind the
       alignment and merge of the four partitions' words
   * - ``rst_n``
     - in
     - 600 ps (67.6%)
     - 288 ps
     - 261 ps
     - second stage of the core reset synchronizer (``u_core_reset_sync``)
   * - ``scan_in``
     - in
     - 620 ps (69.8%)
     - 268 ps
     - 241 ps
     - none, the top's port ``scan_in[8p + c]``
   * - ``scan_out``
     - out
     - 620 ps (69.8%)
     - 268 ps
     - 241 ps
     - none, the top's port ``scan_out[8p + c]``

The top's scan ports spend 40% of the period (355 ps) outside the block in
mode ``func``, so of the 620 ps outside the partition the top's wires between
its scan pin and the partition's keep 265 ps. These wires run along the spine channel, up
to 114 um from the die's pin to the scan pins of partitions 5 and 7. In the
partition's sign-off run of release 1.9 (a8641dc) the scan outputs met their
budget with 103.3 ps to spare at SS. The top's sign-off times these ports on the partitions' timing
views, and flat timing across the hierarchy (``make check-flat-timing``)
times them through the partitions' routed netlists.
