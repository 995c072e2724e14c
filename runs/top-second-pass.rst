Top second pass: north pocket, plane store register, clock tree and plane grid
==============================================================================

The top's first pass (``runs/top-first-pass.rst``, ``runs/top-signoff.rst``)
left four causes behind its misses: the north spine channel short of tracks,
the header select of both packer spines running into the plane store's
112-bit buffer in one cycle, a clock tree whose register clocks spread over
about 120 ps with leaf slews up to 478 ps, and the plane memories fed through
the elbow's thin M5 straps. This pass takes each in turn and then the whole
flow to GDS again (``make top-final`` at commit 9db7969).

North spine placement
---------------------

Counting the global routes that cross the north arm at x = 134.5 um, over
partition 0's bus pins, gave about 1,970 nets, against some 1,300 that the
arm needs (641 bus bits out to partitions 2 and 6, and their 512 lane bits
and 112 header plane bits back in). The rest were bus spine registers that
the placer had spread into the channel's west half, so that their bits ran
along the channel twice. The north arm is fed from the channel's east end
only, so its region now takes in a pocket of the elbow there (36 x 32 um).
The east spine's request registers (``pk_req_valid``, ``pk_req_word``,
``pk_release``, ``lane_q``) stay next to the packer, because the request
logic takes about 620 ps of the cycle and the partitions' request budget
leaves time for the wire out to the arm.

Each row below is the placement stage followed by a global route of the
placement (no repair), at 8 threads on the RTL of commit c510ca0.

=========================== ========= =========== ============ =========================
Placement                   WNS (ps)  TNS (ps)    Edges short  Tightest spot
=========================== ========= =========== ============ =========================
fa6e210, channel only       -126.3    -15,095.3   37,480       402% at (134.5, 301.0)
pocket 36 x 32 um           -90.4     -3,157.1    9,187        329% at (123.1, 301.0)
bus spine alone in pocket   -338.2    -152,472.1  136,386      866% at (145.9, 308.9)
pocket 48 x 38 um, free     -122.3    -7,480.6    22,935       313% at (318.1, 94.6)
request registers
pocket 36 x 32 um, free     -117.5    -14,430.9   4,902        226% at (166.4, 301.0)
request registers
=========================== ========= =========== ============ =========================

With the bus spine alone in the pocket, every bus wire to partitions 2 and 6
ran some 200 um from it, and repair added 14,000 buffers to the channel. The
larger pocket pushed the staging logic toward the east trunk, which then
took the worst spot. The last row was kept (commit 3c29e56). Its worst
paths ran from the east spine's ``hdr_valid`` through the header select into
``u_feeder.u_plane_store.buffer_plane`` (-117.5 ps), with 156 ps in one wire
after the select.

RTL changes after freeze
------------------------

Every change to the top's RTL after the freeze at 0994e0d is listed here
with its reason. The first two were made in this pass. The partition's RTL
did not change.

- The plane store now takes the header plane into a register beside it
  (``incoming_plane``, clock-gated on ``plane_wr_valid``) and writes it into
  its buffer entry a cycle after the push. A pop in that cycle takes the
  plane from the register, so the store's cycle behaviour is unchanged. The
  reason is the placement path above. With the bypass removed, the bench
  fails 8 of its 15 runs (workload: ``stream_data differs first at bit 58``),
  so the bench sees the case. Commit 27741d0.
- The top's register arrays are packed vectors, as the partition's were made
  in c987d1c. The reason is sign-off's ``rtl`` check, which stopped with
  ``read_slang: these cells are in no Liberty file and no [[macro]]:
  $mem_v2`` on 44 of the top's arrays. Commits 36514a0, 81bf4e8 and
  77cbab4.

With both, the top synthesizes to 47,593 cells and 13,638 registers (was
48,077), and the placement stage gives +64.0 ps of setup slack at SS with
ideal clocks and no negative slack at all (9db7969), against the target of
about -44 ps.

- A read latency monitor in the feeder (``mce_read_monitor``) stamps every
  bus read when its cycle-0 registers load and, at each ``bus_valid`` of
  the north and east spines, keeps the worst count of cycles to the
  partition's input edge since the core reset, saturated at 15 (commit
  1cd1855). Commit ccb7130 makes it readable as register ``READ_CYCLES`` at
  0x1C, through the core's snapshot and handshake like the counters. The
  reason is the design review's finding FP-2: the four-cycle bound from the
  staging SRAM read to a partition's input register was held by an RTL
  assertion alone and not shown by the testbench. Every bench run now reads
  it and fails unless it reads 4 once a tile was sent. Both came with
  release 1.1 (``runs/release-1.1.rst``).
- The header planes of facing partitions were merged in each packer spine
  (``mce_pk_spine``), each ANDed with its select and the pair ORed beside
  their pins, so that one plane a pair ran along the arm (commit e8107b6).
  The reason was the fourth pass's detailed route, with 675 of the north
  channel's faults on header-plane nets at x = 150 to 170 um. With the
  merge the route ended its first five rounds at 11,643 violations, against
  4,834 without it, so commit 7a0b695 took it back, and ``mce_pk_spine`` is
  again as at the freeze (``runs/top-fourth-pass.rst``).
- The packer holds six block contexts instead of four, takes a block once it
  starts within twelve beats of the oldest unsent beat instead of ten, and
  only while no context holds its partition, and ranks its word requests by
  the beat in which each block's last word starts less its words left
  instead of taking the oldest block first. Stream positions are counted
  modulo 16,384 bits instead of 8,192 (commit bf91fb5). The reason was a
  report that 32-beat tiles with three uniform blocks at their start or
  together among edge blocks ran at 33 or 34 cycles instead of the
  specification's 32, and 34-beat tiles at 35. Commits dcdec9c and 1d5fd93
  took the new logic off the longest paths, for the layout's setup misses:
  each context keeps its urgency in a register, the reach test uses the
  offset before the edge's pop, request words and releases come from the
  holding context's registers, and writer tags are chosen a cycle after the
  request. The top was laid out again from synthesis
  (``runs/top-ninth-pass.rst``).
- Commit e56ef86 formed the packer's tile release as an OR of matching bits,
  because the shift it replaced leaves ``tile_release`` unknown in four-state
  simulation after reset. It changed the synthesized netlist, and the top
  laid out from it missed setup after the clock tree, so e5067b9 took it
  back (``runs/top-ninth-pass.rst``).
- Commit 102bb4d forms the tile release as that OR again, for the same
  reason, and declares the packer's writer tags (``coded_tag_valid``,
  ``coded_tag_lane``, ``coded_tag_position``) and ``issued_position`` with
  ranges from 0, because sign-off's register comparison paired the bits of
  the old ranges with their neighbours' functions. The layout takes both
  by an ECO on the layout of 71d5bbc (``runs/top-tenth-pass.rst``).

Clock tree
----------

Three causes were read from the first pass's clock stage, leaf by leaf. With
the spines fenced, the tree builder kept its buffers out of the channels and
drove every spine leaf from the channel's mouth over up to 100 um of wire
(slews to 310 ps). Moving those buffers to their loads afterwards brought the
slews down but unbalanced the tree (88 ps of spread after legalization). And
the memories, hung on the nearest register leaf after the tree, each put
25 fF and up to 30 um of wire onto a leaf sized without them (160 to 250 ps
edges), which is where sign-off measured 167 ps. The clock stage now empties
the spine groups while the tree is built and refills them after, lets a clock
buffer join the spine whose region it stands in, and leaves the memories on
the clock (commit 1d9595a).

=================================== ==================== ===================
Clock stage on the last placement   before               after
=================================== ==================== ===================
register clock slew at SS           250 ps, 427 over 60  59.2 ps, none over
register arrival at SS              378.8 to 528.2 ps    396.0 to 416.2 ps
spread at FF                        101.1 ps             14.9 ps
setup after the stage, SS           -171.3 ps            -10.6 ps
hold after the stage, FF            +4.0 ps              +8.0 ps
=================================== ==================== ===================

The slews are the clock stage's estimates. The partitions land about 19 ps
ahead of the registers' mean at SS, since the tree aims them at a larger
insertion than the 194.0 ps midpoint of their views, which was not pursued.

Plane memories' grid
--------------------

Sign-off counts each macro's power from its timing library at the workload
on top of the specification's figure, about 4.2 mW for each plane memory,
so the elbow's 0.120 um M5 straps at 5.40 um could not spread it. The plane
memories now have a grid of their own, M5 straps of 0.216 um and M6 straps of
0.416 um at a 2.70 um pitch (commit c22fe7e). At the grid stage, with the
macro powers of the last sign-off run, the drop there falls from 23.6 to
10.6 mV on VDD and from 20.0 to 10.9 mV on VSS (about 1.55% against the top's
2%). A script outside the flow set those powers, and the flow's own figures
still use the specification's.

Second pass to GDS
------------------

``make top-final`` at commit 9db7969 took the new RTL through every stage.
The detailed route still stops after six passes while global routing leaves
gcell edges short of tracks. Timing is at SS for setup and FF for hold, on
estimated wires before the route and on extracted wires after it.

=================== ========== ============ ========== ====================
Stage               WNS (ps)   TNS (ps)     Hold (ps)  Routing
=================== ========== ============ ========== ====================
placement (ideal)   +64.0      0            -          -
clock tree          -4.7       -4.7         +8.0       -
global route        -133.0     -12,768.8    -36.3      8,463 edges short
detailed route      -67.3      -681.8       +2.4       149,839 violations
routed repair       -69.7      -718.5       +5.8       -
=================== ========== ============ ========== ====================

The flow's drop estimate after the routed repair, with each partition at
40 mW, is 1.60% on VDD and 1.48% on VSS. Extraction for the SPEF stops on
the route's 10,675 faults, as in the first pass, so the flow writes no SPEF.

Global routing took the north channel's worst spot from 402% to 254% of
what detailed routing can fill, and the map
``doc/pictures/top_congestion_pocket.png`` shows both spine channels still
over. The router's six passes left 60,379 violations in the north channel
and 17,248 over the north partitions next to it, 32,429 in the east channel,
15,688 over the east partitions, 10,195 in the east trunk, 13,609 in the
elbow and 242 in the pocket. A detailed route of the same global route
allowed 64 passes (outside the flow) stopped by itself after nine with
113,172 violations, because the count fell too little from its peak, from
161,538 to 150,424 in 12 passes (``tools/log_excerpts.rst``, "Second
pass").

More passes do not close this layout. Both channels need more room or fewer
wires, which is a change to the floorplan, the partitions' pin edge or the
arm buses, and not one of the flow's settings.

Sign-off on the second pass
---------------------------

``signoff run signoff/mce_top.toml -j 8 --record`` on that layout fails, with
19 checks passed. The summary lines are in
``runs/signoff/mce_top_9db7969.txt`` (three lines kept of each of the
routing and drc checks' failing rules).

=========== ======================= ==================================================
Check       First pass (583f24c)    Second pass (9db7969)
=========== ======================= ==================================================
rtl         error, 44 memories      passes (its pending row had to go)
clocks      slew 167 ps             passes, slew 54.8 ps at TT (pending row had to go)
parasitics  one open net            passes (pending row had to go)
slack       setup -301.4 ps SS,     setup -69.1 ps SS (25 endpoints, flush inputs of
            hold -23.0 ps FF        words 2 and 3), hold +5.6 ps FF
ir          3.22% VDD, 2.71% VSS    2.02% VDD, 1.66% VSS, both at the plane memories
lvs         762 shorts, one open    417 shorts, no open
electrical  2,988 pins over slew    1,384 pins over slew at SS
routing     174,996 violations      124,623 in the failing rules (81,628 by the router)
drc         24,504 markers          16,921 markers
levels      -                       fails: the partition's sign-off report predates the
                                    top's RTL change
=========== ======================= ==================================================

The remaining setup misses are the flush inputs of words 2 and 3, which
enter on the notch's right edge. The clock stage's repair had put a buffer
on ``flush_data[886]`` over partition 1, where no row lies, and legalization
moved it 150 um into the east trunk. The flow now takes out every buffer
that repair leaves more than 20 um outside the pins it joins (312 on this
layout, commit a03416a). The drop at the plane memories is 0.02 points over
the share, and M9 now runs at the 10.80 um pitch of M8 (commit 37ce16a).
Mutants: 30 of 30 and 19 of 20 of the control draw caught; the survivor is
``buffer_coded[pop_index]`` stuck at 1 in ``mce_plane_store``, argued
equivalent at the ports in ``tests/cases/README.rst``.

Third pass, with detours taken out
----------------------------------

``make top-final`` at commit cf5e0ed (flow of 37ce16a) ran the same RTL with
the detour guard and the denser M9. The guard took out 116 buffers at
placement, 312 in the clock stage and 2 at global route. Global routing
came out worse this time, and the router fewer violations.

=================== ========== ============ ========== ====================
Stage               WNS (ps)   TNS (ps)     Hold (ps)  Routing
=================== ========== ============ ========== ====================
placement (ideal)   +64.0      0            -          -
clock tree          +14.3      0            +5.3       -
global route        -49.5      -295.7       +7.0       15,061 edges short
detailed route      -26.7      -1,661.2     -3.2       90,003 violations
routed repair       -0.6       -1.0         +6.2       -
=================== ========== ============ ========== ====================

Its whole sign-off run (``signoff run signoff/mce_top.toml -j 12 --record``)
passed 23 checks, with ir, clocks, parasitics, rtl and levels among them,
and left routing, drc, lvs, slack and electrical open
(``runs/signoff/mce_top_cf5e0ed.txt``). The ir check failed only on its
pending row, which is now gone.

======================= ==============================================
Figure                  cf5e0ed
======================= ==============================================
setup at SS             +7.1 ps
hold at FF              -0.3 ps, three flush inputs of word 3
clock slew at TT        54.2 ps (at most 60)
port clock skew at SS   18.7 ps (at most 44.4)
drop                    1.80% VDD, 1.65% VSS, at the plane memories
LVS                     370 shorts, no open
router violations       60,273
DRC markers             12,781
slew faults at SS       1,159 pins, worst 0.641 ns on the north bus
                        spine's scan enable
======================= ==============================================

The flow's routed repair had measured +6.2 ps of hold at FF, so sign-off's
extraction reads some 6.5 ps less on those flush inputs. The routed repair
now works to a hold margin of 12 ps (commit f285c35), and was run again on
the same detailed route, which gave -1.5 ps of setup at SS and +10.3 ps of
hold at FF in the flow.

Sign-off on the layout of record
--------------------------------

The whole sign-off run on that repair (``signoff run signoff/mce_top.toml
-j 12 --record`` at commit f285c35) passes 24 checks, timing at every corner
and mode among them. It fails only where the route is unfinished (routing,
drc, lvs, electrical), and on the slack check's pending row, which nothing
failed under and which is now gone. Its summary lines are in
``runs/signoff/mce_top.txt`` and its figures in ``runs/signoff.csv``.

======================= ==============================================
Figure                  f285c35
======================= ==============================================
setup at SS             +3.7 ps, ``u_tile6/pk_data[98]`` to the north
                        spine's lane register
hold at FF              +6.0 ps, a flush input of word 3
clock slew at TT        58.0 ps (at most 60)
port clock skew at SS   18.1 ps (at most 44.4)
drop                    1.80% VDD, 1.65% VSS, at the plane memories
LVS                     364 shorts, no open
router violations       62,705
DRC markers             13,545
slew faults at SS       1,163 pins, worst 0.641 ns on the north bus
                        spine's scan enable
power at TT             214.3 mW
======================= ==============================================

This layout, in ``build/mce_top/final``, is the top's layout of record. The
clock slew has 2 ps of margin, and the slews of the unfinished route will
change once the channels route.
