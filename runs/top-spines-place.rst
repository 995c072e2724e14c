Top placement with the spines held in their channels
====================================================

The top was placed on the views of the 99.198 x 97.20 um tile (commits
6d064ce to fa6e210, ``make top-place``) and globally routed from the
placement with the layer adjustment of 0.25. Timing is at the slow corner
with ideal clocks. The first placement of the top had overflowed by
429,390 tracks, most of it at the north arm's boundary, where 5,073 nets
had pins on both sides against the plan's 1,800 or so.

Four causes were found by counting the nets across each boundary by their
first real driver and load.

- The bus spine registers (``u_feeder.u_north_spine``, ``u_east_spine``)
  were not in the spines' regions, so every bus bit crossed the boundary once
  for each tile. They are now held in the spine with the packer spine.
- The placer keeps every cell out of a region whose group it is not in.
  Buffers that repair adds on a tile's words therefore went to the elbow, and
  1,100 of the tiles' ``pk_data`` nets crossed the boundary twice. A buffer
  or inverter whose loads lie only in one arm now joins that arm's spine.
- Timing-driven global placement left some 11,000 buffers behind, which
  filled the north channel to 82% of its rows. Global placement is now
  routability-driven only, and repair follows it.
- The tiles' scan pins sit at the west end of each tile's pin edge, while
  their top ports were on the north edge, up to 300 um away over tiles that
  hold no rows. Each arm's tile chains now leave at the open end of its spine
  channel. The tile's scan budget was raised to 70% at the same time, since
  the top's scan ports already spend 40% outside it.

==================== =========== =========== ========== =============
Run                  WNS (ps)    TNS (ps)    Overflow   North / east
==================== =========== =========== ========== =============
first (38e074f)      -754.7      -100,140.9  429,390    143% / 92%
spines (6d064ce)     -327.1      -10,623.8   293,911    93% / 73%
scan pins (9cbdb84)  -138.9      -5,618.0    not run    not run
no buffers (fa6e210) -126.3      -15,095.3   237,078    62% / 56%
==================== =========== =========== ========== =============

The boundaries now carry about what the plan expected (1,901 nets with pins
on both sides at the north boundary). What is left is inside the north spine
channel, as the map in ``doc/pictures/top_congestion_spines.png`` shows (the
placed floorplan is ``doc/pictures/mce_top_placed.png``). The global
router found 15% of the die asking for more than detailed routing can
fill, up to 402% near (134.5, 301.0) um, and 37,480 gcell edges short of
free tracks (``tools/log_excerpts.rst``, "Spines at placement").

The tightest spot is over tile 0's pin edge, under its ``bus_data`` pins.
Each bus bit joins a pin of tile 0 and one of tile 4 at the same x across the
channel, and runs on along the channel to the west column. In the north arm
all of this traffic enters at the channel's east end, while in the east arm
the trunk brings it to the middle of the channel and it splits both ways,
which is why the east arm is much lighter. Lowering the adjustment of M6 and
M7 to 0.10 halved the reported overflow but left 38,396 gcell edges short of
free tracks, so it was not kept.

The worst paths left at placement are the packer's requests into the spines
(``u_packer.oldest`` to ``u_east_pk_spine.pk_req_word``) and the header
collection into the plane store, at -126 ps. The target of about -44 ps at
placement is not met.
