Top ninth pass: tile rate with short blocks
===========================================

A stream of like 32-beat tiles, each with three uniform blocks of 34 bits
among thirteen edge blocks of 1,218 bits, ran at 33 or 34 cycles a tile
instead of the specification's 32 whenever the uniform blocks opened the
tile or stood together inside it. Two uniform blocks at 0 and 1 with
fourteen edge blocks (34 beats) ran at 35. The bench's workload and
boundary runs had not shown it: their uniform blocks stand at 3, 9 and 15,
0, 6 and 12, or 13 to 15.

Cause
-----

The packer's cycle model (``tests/packer/cycle_model.py``) gave the periods
measured on the RTL for every order listed, 32 to 35 cycles. With the
4,096-bit window full, the words of a beat can be asked for only from the
cycle in which the beat eight places earlier leaves, and they land five
cycles later, so each beat's words have four cycles in which to be asked
for. A partition sends one word a cycle, so a block of 1,218 bits needs five
cycles for its 2.4 beats and uses most of that slack. Behind a run of short
blocks, the oldest-first order let a younger long block start a cycle late
behind older words on its arm, and its last word then missed its beat.
With four contexts and blocks taken within ten beats of the oldest unsent
beat, the blocks after a run of short ones also entered too late.

In the model, six contexts and a reach of twelve beats alone left seven
orders of three consecutive uniform blocks at 33 cycles; a window of 5,120
bits with that reach ran every order at 32, but costs a quarter more of the
window's 22,700 cells. Six contexts, a reach of twelve beats and requests
ranked by the beat in which each block's last word starts, less its words
left, ran all 560 orders of three uniform blocks and all 120 of two at
``max(32, B)``.

RTL changes
-----------

============================================================= ==========
Change                                                        Commit
============================================================= ==========
Six contexts, reach of twelve beats, one context a partition,  bf91fb5
ranked requests, positions modulo 16,384 bits
Urgency kept in a register per context, flat counts of the     dcdec9c
requests ranked ahead, reach judged on the offset before the
edge's pop
Request word and release from the holding context's           1d5fd93
registers, writer tags chosen a cycle after the request
============================================================= ==========

The packer's unit bench gained runs ``rate_short`` and ``rate_short34``,
which fail above their bound; before bf91fb5 they measured 34, 32, 33, 34,
33 and 34 cycles (uniform blocks at 0-2, 13-15, 5-7, 8-10, 0/1/15 and
10-12) and 35, and from bf91fb5 on 32 in every group and 34. The top bench
gained ``test=short_runs``, which checks each tile of like groups against
``P = max(32, B)`` exactly; on 950869b it failed on 20 of its 24 checked
tiles (34, 33, 34, 33 and 35 cycles), and from bf91fb5 on it passes.

Layout runs
-----------

Each run laid the top out again from synthesis in a build folder of its own,
with the partition's layout of 950869b, which the change leaves as it was.

========================= ========= =========== ======== ========== ========
Run                       Commit    Stage       Setup    Hold       Cells
                                                (ps)     (ps)
========================= ========= =========== ======== ========== ========
release 1.5 flow          950869b   place       +47.4    -          62,502
A                         bf91fb5   place       -110.5   -          71,985
B                         dcdec9c   place       +34.3    -          64,529
B                         dcdec9c   route       -126.8   -30.3      69,417
C                         1d5fd93   place       +48.2    -          63,797
C                         1d5fd93   route       -202.1   -3.4       71,432
C                         1d5fd93   routed      -127.1   +10.4      75,207
                                    repair
D                         5f8151b   groute      +1.6     -14.2      71,186
D                         e5067b9   routed      -83.0    +10.7      74,611
                                    repair
D                         e5067b9   slew3       -64.7    +6.5       -
E                         e56ef86   groute      -155.4   -53.4      73,052
F                         4ba7c65   routed      +36.5    +10.8      -
                                    repair
F                         4ba7c65   slew3       +39.8    +6.4       74,630
G                         71d5bbc   slew4       +1.7     +6.3       74,630
========================= ========= =========== ======== ========== ========

In run A the failing paths ran from the contexts through the ranking to the
spines' request registers (``pk_req_word``, ``lane_q``), and from the header
through the offset loop to the reach test; in run B they ran through the
selects of the request words and writer tags after the ranking. In run C
the only paths over at the detailed route are two scan inputs of partitions
fed straight from top ports (``scan_in[8]`` to ``u_tile1/scan_in[0]``
through the port buffer and two hold buffers, with 40 fF on each BUFx2 and
335 ps of slew, -202 ps) and one request release (-3.4 ps). The detailed
route of run C took 63 passes to close.

Run C's scan inputs came from the clock tree stage's hold repair: it put two
BUFx2 on the 10 um net from ``scan_in[8]`` to ``u_tile1/scan_in[0]``, and
the legaliser moved them 100 um away, beyond the full channel between the
tiles. The check for buffers that stand off their wire judged each buffer
against its neighbours' pins, and each buffer of the chain stood inside
them. From 5f8151b it follows chains of plain buffers to the pins they join
(run D; the placement, clock tree and global route stages took out 240, 374
and 6 buffers). Run C's routed repair ended with 2,327 router markers, the
notch's about 2,219 among them, and 30 pins over the slew limit, and it was
stopped there.

Run E is run D with e56ef86, whose release logic synthesizes to 169 more
cells. Its placement kept 71,067 cells against run D's 63,591, with +3.4 ps
of setup, and it missed setup by 110 ps after the clock tree and 155 ps at
the global route, on the scan enable of the north spine's registers. The
layout of record is therefore run D's, with e5067b9 taking e56ef86 back;
run D rebuilt at e5067b9 gave the same figures to the global route.

Run D's routed repair missed setup again on the same scan inputs (-83.0 ps):
its own hold repair put a BUFx2 before each of them about 100 um away, at
the far end of the channel, while the port hold buffers that follow it were
placed beside their pins. From 4ba7c65 the repair takes out the new buffers
that stand off the pins their chain joins before routing them (9 in run F),
and the port paths get 316 port hold buffers beside their endpoints (288 in
run D). Run F, from run D's detailed route, ended the repair at +36.5 ps and
the third slew round at +39.8 ps of setup, +6.4 ps of hold, 5 pins over the
slew limit at SS in the flow's count and 8 router markers besides the
notch's; the final stage's extraction then found 16 nets touching another
net's metal and kept no parasitics.

Run G is the fourth slew round of 71d5bbc on run F's third. It left one
router marker besides the notch's and two nets touching in the extraction,
but it routed ``u_feeder.u_north_spine.bus_data_n[131]`` again to 0.484 ns
of slew and 9 pins over the limit in the flow's count, and setup fell to
+1.7 ps. Its final views are those signed off in release 1.6
(``runs/release-1.6.rst``); the flow's parasitics were not written, so
``make check-flat-timing`` and ``make check-targets`` could not run on them.
