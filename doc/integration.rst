Integration notes
=================

Carmine-MCE is delivered as one hard block, ``mce_top``, an L-shaped macro
in ASAP7 that holds the eight partitions ``mce_tile``, eight 64x256 and four
64x28 SRAMs. The shader core places it beside its tile buffer, which fills
the notch of the L and abuts the flush port. The compressed stream leaves on
the east edge toward the L2 write path, and the register port and the top's
own scan chains are on the north edge. The block runs on ``clk`` (888 ps)
and ``reg_clk`` (5 ns), which are asynchronous to each other.

What is seen at the ports and registers cycle by cycle is given in the
Carmine-MCE interface, and the derivation of the floorplan in the
Carmine-MCE specification (section "Floorplan"). Each figure here names the
run and commit that gave it.

Views
-----

``make handoff`` collects the views below in ``build/handoff/``, with a
manifest (``manifest.json``) that gives each file's checksum, the commit and
the make stage that wrote it. Nothing built is kept in the repository.

=============== ===================================================================
View            Content
=============== ===================================================================
GDS             ``mce_top`` with the partitions merged. The two SRAM kinds have no
                layout in the PDK and stand as empty cells.
DEF, netlist    ``mce_top`` after the routed repair and its ECO, and ``mce_tile``.
                The top's scan netlist is the routed netlist of the last stage,
                with the chains as placement stitched them.
LEF             ``mce_tile`` only (signal pins on M5, supply pins on M6)
Liberty         ``mce_tile`` at SS, TT and FF, each written in a session of its own
                corner
SPEF            ``mce_tile`` and ``mce_top`` at SS, TT and FF
SDC             the constraints of both levels in modes ``func`` and ``shift``, one
                file for each corner, with each port budget as a plain delay that
                includes that corner's clock arrival at the reference register
=============== ===================================================================

No abstract or timing model of ``mce_top`` is built. The outline, pins and
budgets below are what the chip's floorplan and timing take from the block.

Outline
-------

The die's bounding box is 408.942 x 413.100 um (168,934 um2), origin at its
lower-left corner. The notch at the lower left is 198.720 x 206.550 um, and
its inner corner is at (198.720, 206.550). The outline was read from the
floorplan stage at commit 4438f21 and is frozen.

====== ================== ===============================
Vertex Point (um)         Edge that follows, anticlockwise
====== ================== ===============================
1      198.720, 0         south edge
2      408.942, 0         east edge
3      408.942, 413.100   north edge
4      0, 413.100         west edge
5      0, 206.550         notch, top edge
6      198.720, 206.550   notch, right edge (inner corner)
====== ================== ===============================

The L covers 127,888 um2 in three near squares: the north arm above the
notch (198.720 x 206.550 um), the east arm right of it and the elbow above
the east arm (210.222 x 206.550 um each). Rows end one row (0.270 um) short
of the south and north edges, so no rail of the block reaches its outline.

Pins
----

Every signal pin is 0.256 um long into the die, as wide as its layer's wire,
and on a routing track of its layer. Along each edge the pins follow the
order of the list below from the first named end. The spans come from the
pins stage at commit a8cce91, and the pin script has not changed since.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins, in order
     - Edge, from
     - Layer
     - Span (um)
   * - core clock
     - ``clk``
     - notch, top edge, at the inner corner
     - M7
     - x = 198.67
   * - flush, words 0 and 1
     - ``flush_tag[0:15]``, ``flush_data[0:511]``
     - notch, top edge, from the inner corner westward
     - M7
     - x = 198.54 to 131.09
   * - flush, controls and words 2 and 3
     - ``rst_n``, ``flush_valid``, ``flush_last``, ``flush_ready``,
       ``flush_data[512:1023]``
     - notch, right edge, from the inner corner southward
     - M6
     - y = 206.54 to 140.62
   * - stream
     - ``stream_valid``, ``stream_last``, ``stream_ready``,
       ``stream_tag[0:15]``, ``stream_data[0:511]``
     - east edge, northward from y = 306.55
     - M4
     - y = 306.59 to 382.91
   * - register
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_ack``,
       ``reg_addr[0:7]``, ``reg_wdata[0:31]``, ``reg_rdata[0:31]``
     - north edge, eastward from x = 318.72
     - M5
     - x = 319.12 to 330.78
   * - top scan
     - ``scan_en``, ``scan_in[64:80]``, ``scan_out[64:80]``
     - north edge, eastward
     - M5
     - x = 332.80 to 338.03
   * - scan of partitions 2, 6, 0 and 4
     - ``scan_in[8p:8p+7]``, ``scan_out[8p:8p+7]`` for each ``p`` in turn
     - west edge, northward, in the north spine channel
     - M4
     - y = 304.94 to 310.39
   * - scan of partitions 3, 1, 7 and 5
     - as above
     - notch, right edge, northward, in the east spine channel
     - M4
     - y = 98.51 to 104.56

The flush pins take every second track (0.128 um) and stay within 70 um of
the inner corner: the top edge's 529 pins reach 67.6 um from it and the right
edge's 516 pins 65.9 um. The stream, register and top scan pins take every
third track (0.144 um).

The supplies have no signal pin. Their pins are the M9 straps (see "Power").

Abutment and channels
---------------------

The tile buffer abuts the notch's two inner edges with no channel, and its
pins must face the flush pins in the order above. Three groups of the
block's pins on those edges are not the tile buffer's own: ``clk`` at the
inner corner, ``rst_n`` next to it on the right edge, and the 64 scan pins
of partitions 1, 3, 5 and 7 at y = 98.51 to 104.56 um on the right edge. The
chip must bring the clock, the core reset and those scan nets to them past
or through the tile buffer.

The requirements limit every channel between partitions to 12 um, and the
block keeps to it inside (table below). Its cells stay 0.270 um off its south
and north edges, and nothing of it lies outside the outline, so a neighbour
can abut any edge. Over the block, M1 to M7 are its own for signals and M8
and M9 hold its supply grid, so a chip wire that crosses it must stay above
M9.

Partitions inside the block
---------------------------

The eight partitions sit in the block at the places below, on a column step
of 0.432 um (8 sites, 9 M5 tracks) and on whole rows. The channels between
them were read from the floorplan stage at commit 4438f21.

========= ====== ================== =========== ================================
Partition Arm    Origin (um)        Orientation Pin edge faces
========= ====== ================== =========== ================================
0         north  99.360, 206.550    R0          north spine channel, from below
2         north  0, 206.550         R0          north spine channel, from below
4         north  99.360, 315.630    MX          north spine channel, from above
6         north  0, 315.630         MX          north spine channel, from above
1         east   198.720, 109.350   MX          east spine channel, from above
3         east   198.720, 0.270     R0          east spine channel, from below
5         east   309.744, 109.350   MX          east spine channel, from above
7         east   309.744, 0.270     R0          east spine channel, from below
========= ====== ================== =========== ================================

============= ================================= ==========
Channel       Between                           Width (um)
============= ================================= ==========
north columns partitions 2 and 0, 6 and 4       0.162
north spine   rows of partitions 0, 2 and 4, 6  11.880
east spine    rows of partitions 3, 7 and 1, 5  11.880
east trunk    columns of partitions 1, 3 and    11.826
              5, 7
============= ================================= ==========

Partition pin edge
~~~~~~~~~~~~~~~~~~

The figures here were read from the LEF and DEF of ``make tile-final`` at
commit e7a4465.

The partition is 99.198 x 97.20 um. Every one of its 1,054 pins, ``clk``
among them, is on its north edge in R0 (the edge toward its spine once
placed), on M5, 0.024 um wide and 0.440 um deep (y = 96.76 to 97.20 um),
above the rail on the core's top edge and clear of every strap. The pins are
spread evenly over the M5 tracks of the edge from 1 um off either corner,
between x = 1.020 and 98.172 um: 971 neighbours stand two tracks (0.096 um)
apart and 82 one track apart. The order follows the interface, with ``clk``
placed in the middle. The partition has no M6 within 4.41 um of the pin edge,
so the top's router can reach each pin from above through V5.

====================================================== ===============
Pins                                                   x (um), in R0
====================================================== ===============
``rst_n``, ``tile_index``                              1.020 to 1.308
``scan_en``, ``scan_in``, ``scan_out``                 1.404 to 2.892
``bus_valid``, ``bus_block``, ``bus_row``              2.988 to 3.516
``bus_data`` (``clk`` among them at 49.548)            3.612 to 50.844
``bus_config``, ``bus_cand_plane``, ``bus_cand_valid`` 50.940 to 61.980
``pk_hdr_valid`` to ``pk_hdr_plane``                   62.076 to 73.980
``pk_hdr_take``, ``pk_req_valid``, ``pk_req_word``     74.076 to 74.460
``pk_data``, ``pk_release``                            74.556 to 98.172
====================================================== ===============

The supply pins are the horizontal M6 straps, 0.288 um wide at a 4.32 um
pitch, 22 of VDD and 22 of VSS across the core's width (x = 0.54 to
98.658 um), the last pair ending at y = 92.788 um.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V. Its pins are the M9
straps: 1.600 um wide, 1.600 um apart and at a 10.80 um pitch, vertical, over
the whole outline. M8 runs at the same pitch, and M7 straps of 0.544 um at
10.80 um reach the partitions' M6 straps and the block's own M5 and M6 grid.
The chip's grid must meet the M9 straps of both nets from above, all of
them for the drop figures below to hold.

The specification names no bumps. Sign-off's drop check feeds each net over
the block's pins on their highest layer, so every drop figure below assumes
each M9 strap held at the supply along its length. Any drop in the chip's
grid above M9 comes on top of the figures.

The requirements allow 3% of the supply (21 mV) on each rail and share it
out between the levels, since their drops add: 1% (7 mV) in the partition and
2% (14 mV) at the top. Nothing of the 3% is left for the chip's grid.

=================== ================ ================ =======================
Level               VDD              VSS              Run
=================== ================ ================ =======================
partition, 1%       0.83 mV, 0.118%  1.09 mV, 0.156%  partition sign-off,
                                                      release 1.9, a8641dc
top, 2%             12.6 mV, 1.80%   11.5 mV, 1.65%   top sign-off, release
                                                      1.9, a8641dc
=================== ================ ================ =======================

Both levels' worst drops are measured at the workload's power (213.3 mW for
the block at TT in the top's run). The top's worst lies at the plane
memories in the elbow. The specification (section "Static drop") says which
powers each figure takes for the memories and partitions.

Clocks
------

``clk`` enters at the notch's inner corner on M7 (x = 198.67 um), the point of
the outline nearest the L's centroid. ``reg_clk`` enters with the register
port on the north edge on M5 (x = 319.12 um). In mode ``shift`` both run at
10 ns on the same trees and ``scan_en`` is 1.

The top's tree from ``clk`` is built with a skew bound of 30 ps and a slew
bound of 60 ps, and reaches each partition's clock pin earlier by the
partition's own insertion delay, so that the partitions' registers line up
with the top's.

=============================================== ================ ======================
Figure                                          Value            Run
=============================================== ================ ======================
``clk`` to the port registers, mean, SS         413 ps           top sign-off, a8641dc
``reg_clk`` to the port registers, mean, SS     63 ps            top sign-off, a8641dc
spread of the registers' arrivals, SS / FF      25.3 / 26.1 ps   clock stage, 9db7969
partition's own insertion, SS / FF (views)      194.0 / 119.5 ps partition views, 8f5b6d9
skew among the registers at the top's ports, SS 9.3 ps           top sign-off, a8641dc
limit on that skew (5% of 888 ps)               44.4 ps
clock slew at the registers                     41.7 ps          top sign-off, a8641dc
=============================================== ================ ======================

The clock stage's figures are the flow's own, before routing.

Port budgets count from the mean clock arrival at the block's port
registers, so the chip's clock at the tile buffer and at the L2 write path
must be balanced to that arrival (413 ps after ``clk`` at SS in the top's
sign-off at a8641dc).

The two clocks meet in the register handshake alone. Every crossing goes
through a two-stage synchronizer (``mce_sync``, two ``DFFASRHQNx1``
flip-flops without scan, cleared by their domain's reset), or is data held
stable while a synchronized handshake qualifies it.

============================== =========== ==========================================
Crossing                       Into        What it carries
============================== =========== ==========================================
``u_core_reset_sync``          ``clk``     release of ``rst_n``
``u_reg_reset_sync``           ``reg_clk`` release of ``reg_rst_n``
``u_core_cfg.u_request_sync``  ``clk``     the register block's request
``u_regs.u_ack_sync``          ``reg_clk`` the core's acknowledge
``u_regs.u_armed_sync``        ``reg_clk`` the core is ready for a request after its
                                           reset
``u_regs.u_loaded_sync``       ``reg_clk`` the core holds a configuration
``u_regs.u_core_up_sync``      ``reg_clk`` the core's synchronized reset, as data
request kind and data          ``clk``     qualified: held from before the request
                                           rises until the acknowledge returns
read data                      ``reg_clk`` qualified: held from the acknowledge until
                                           the request falls
============================== =========== ==========================================

The constraints bound every path between the clocks to 888 ps, clock
latency aside, and cut hold on them. The clocks may have any phase
relation, with ``reg_clk`` at 200 MHz at most and ``clk`` as the interface
requires around a register reset (Interface, "Resets").

Resets
------

``rst_n`` resets the core (staging, buses, partitions, packer and stream) and
``reg_rst_n`` the register block. Both are active low. While its clock runs,
the chip must assert each reset within 200 ps after a rising edge of that
clock. While the clock is stopped it may assert it at any time. Release may
be asynchronous, because each reset reaches its domain only through its
synchronizer, which clears at once and releases after two rising edges.
The synchronized resets also close ``flush_ready``, ``stream_valid`` and
``reg_ack`` directly. The constraints bound the path from ``rst_n`` to
661 ps and from ``reg_rst_n`` to 4,773 ps in mode ``func`` (the period less
the 200 ps and the 27 ps setup uncertainty), and both to 9,773 ps in mode
``shift``, so those outputs fall within the cycle in which the reset is
asserted.

======================== ===================================================================
Reset alone              Outcome
======================== ===================================================================
``rst_n``                ``flush_ready`` and ``stream_valid`` fall at once. Every resident
                         tile and the one being received are dropped, and a tile on the
                         stream ends without ``stream_last``. The counters, the framing
                         error and the stored candidate planes are cleared. The register
                         port keeps working. After the release the register block copies
                         ``CONFIG`` to the core, and ``flush_ready`` rises only once the
                         copy has arrived (core cycle 32 after the release in the
                         four-state reset check at d9838b5).
``reg_rst_n``            ``reg_ack`` falls at once and ``CONFIG`` returns to its reset value.
                         The core goes on coding with the configuration it holds, until
                         the register block, out of reset four ``reg_clk`` edges after the
                         release, copies the reset value of ``CONFIG`` to it.
======================== ===================================================================

The interface (section "Resets") gives every case, including accesses during
each reset and in the first cycle after it.

Scan
----

Every flip-flop is on a chain except the two stages of each of the seven
synchronizers. Both clocks shift at 10 ns with ``scan_en`` at 1. Each chain
has its own pair of ports, and no chain is longer than 1,000 flip-flops.

============== ============================ =========== ==================== =============================
Chains         Logic                        Clock       Length               Run
============== ============================ =========== ==================== =============================
``8p`` to      partition ``p``, its chains  ``clk``     seven of 924, one of scan shift check of the
``8p + 7``     0 to 7                                   922                  top, release 1.9, a8641dc
64 to 79       the top's ``clk``            ``clk``     fifteen of 864, one  scan shift check of the top,
               flip-flops                               of 859               release 1.9, a8641dc
80             the top's ``reg_clk``        ``reg_clk`` 66                   scan shift check of the top,
               flip-flops                                                    release 1.9, a8641dc
============== ============================ =========== ==================== =============================

In all, 73,005 scan flip-flops are on the 81 chains (release 1.9). The
top's own chains are stitched by placement, one clock to a chain. Chain 79
inverts the pattern overall and the others do not. The check reports each
chain's polarity.

``scan_en`` is a constant in each mode (0 in ``func``, 1 in ``shift``), and
no mode times a change of it. The test controller must therefore switch it
with both clocks stopped. The flow gives it a buffer tree. The clock gates
take ``scan_en`` as their test enable, so every gated register shifts.

Port budgets
------------

The budgets are the block's constraints (``constraints/``). Each is the
share of the period spent outside the block, counted from the mean clock
arrival at the port registers. The minimum delay outside is 0 ps on every
port, so the chip's side must hold each input past the clock edge by its
own hold margin. Every input is taken from a ``BUFx2_ASAP7_75t_R`` drive.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Outside the block, in and out
     - Load on outputs
   * - ``func``
     - flush (``flush_*``)
     - ``clk``
     - 360 ps
     - 3 fF
   * - ``func``
     - stream (``stream_*``)
     - ``clk``
     - 445 ps
     - 5 fF
   * - ``func``
     - register (``reg_*``)
     - ``reg_clk``
     - 2,250 ps (45% of 5 ns)
     - 3 fF
   * - ``func``
     - ``scan_in[0:79]``, ``scan_out[0:79]``
     - ``clk``
     - 355 ps (40% of 888 ps)
     - 3 fF
   * - ``func``
     - ``scan_in[80]``, ``scan_out[80]``
     - ``reg_clk``
     - 2,000 ps (40% of 5 ns)
     - 3 fF
   * - ``shift``
     - every port of the ``clk`` logic
     - ``clk``
     - 4,000 ps (40% of 10 ns)
     - as in ``func``
   * - ``shift``
     - register ports and chain 80
     - ``reg_clk``
     - 4,000 ps (40% of 10 ns)
     - as in ``func``

``scan_en`` has no budget, since it is constant in each mode, and the resets
are bounded as given under "Resets".

Flush port: the tile buffer
---------------------------

The tile buffer sends each tile as 32 beats of 1,024 bits on a valid and
ready handshake. It must:

- launch ``flush_valid``, ``flush_data``, ``flush_last`` and ``flush_tag``
  from registers on ``clk`` and reach the block's pins within 360 ps of the
  clock edge, and take ``flush_ready`` with 360 ps of the period to spare;
- hold a beat and ``flush_valid`` until a rising edge at which
  ``flush_ready`` is high, which takes it;
- set ``flush_last`` on every 32nd beat and on no other, and give the
  tile's ``flush_tag`` with its first beat;
- expect ``flush_ready`` low for a cycle or more within a tile while staging
  reads an older tile, low after every core reset until the block has its
  configuration, low while four complete tiles are resident, and low in
  every other cycle while three complete tiles are resident and beats 0 to
  30 of the fourth have been taken (Interface, "Flush port").

``flush_ready`` comes from a register inside the block, gated only by the
core reset, so no path runs from the port's inputs to it within a cycle. A
tile that ``flush_last`` does not frame is dropped, and the framing error
bit is set.

Stream port: the L2 write path
------------------------------

The block sends each tile as whole 512-bit beats, ``stream_last`` on the last,
every beat carrying the tile's ``flush_tag`` as ``stream_tag``. The port has
a ready latency of one cycle. The L2 write path must:

- drive ``stream_ready`` on ``clk``, reaching the block's pin within 445 ps
  of the clock edge;
- take every beat in the cycle in which ``stream_valid`` is high. Such a
  cycle follows only an edge at which ``stream_ready`` was high;
- capture ``stream_valid``, ``stream_data``, ``stream_last`` and
  ``stream_tag`` with 445 ps of the period left outside the block;
- accept a tile that a core reset cuts short, without ``stream_last``.

With ``stream_ready`` high the block can send a beat in every cycle. To
hold one tile per 32 cycles the path must take up to one beat a cycle
(see the specification, section "Rates").

Known limits
------------

- Both levels are signed off at release 1.9 (commit a8641dc). The top's
  margins are thin: hold +3.7 ps at FF, and the slowest pin at 0.3165 ns
  against the 0.32 ns slew limit at SS. Setup is +48.1 ps at SS.
- The SRAMs have a typical Liberty view only, timed at both corners with
  twice the derate, and no GDS, so the top's timing of the memories is an
  estimate, and the GDS holds them as empty cells.
- No LEF or Liberty of the top is built. The top's SPEF at SS, TT and FF
  comes from the flow's final stage. Flat timing across the hierarchy
  passes in both modes (setup +19.8 ps at SS in mode ``func``, hold
  +4.5 ps at FF); the top's sign-off times the partitions through their
  views.