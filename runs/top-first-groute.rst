First placement and global route of the top
===========================================

The top was placed and globally routed with the scripts of commit 38e074f
(``make top-route``), around the views of the earlier 99.198 x 93.42 um tile.
Timing is at the slow corner with ideal clocks. Placement ran no repair after
the timing-driven global placement.

Global routing overflowed, most of it on M6 over tiles 0 and 4 and at the
notch's inner corner::

    M6   1860977  1360683  73.12%   8 / 0 / 209097
    Total 8302920 4804770  57.87%  26 / 14 / 429390
    Tightest area (194.9, 194.9) (197.2, 197.2) um: 361% of what detailed
    routing can fill; 27.4% of the die is above 100%.

=========== ====== ======= ====== ==================================
Boundary    Wires  Free    Use    Nets with pins on both sides
=========== ====== ======= ====== ==================================
north, all  4,566  3,185   143%   4,691
east, all   3,315  3,587   92%    3,231
=========== ====== ======= ====== ==================================

The plan counts about 1,800 nets across each arm boundary. A count of the
crossing nets by the pins that they reach in the north arm gave 1,043 nets
from the elbow straight to the tiles' ``bus_data`` pins, 518 to ``pk_data``
pins and 1,932 between standard cells. The bus spine registers
(``u_feeder.u_north_spine``, ``u_feeder.u_east_spine``, cycle 3 of the read
path) are not held to the spines, so they were placed in the elbow, and each
bus bit crosses to every tile row. Buffers that the timing-driven placement
adds join no fence and were left in the elbow between the packer spine's
fenced cells and the tiles.

The worst setup path (-754.7 ps) runs from ``u_packer.ctx_end`` to
``u_east_pk_spine.pk_req_word``. The fence draws the packer's request logic,
eight levels back, into the east spine, so the cone is stretched across the
boundary with unbuffered nets of 30 to 36 fF. The tile ports' scan outputs
(``scan_out[16]`` to ``[23]``, -637 ps) are late by the tile's own clock
insertion (about 220 ps) under ideal clocks.

A second try fenced the bus spine registers too, drew in only the cones that
start at tile pins, placed without timing and then repaired. It was worse
(overflow 1,039,098, WNS -927 ps after legalization), because the cone test
stopped at the scan enable and clock pins and drew in no merge logic at all,
and legalization moved repair buffers up to tens of microns. It was not kept.

The congestion map of the first run is ``doc/pictures/top_congestion_first.png``
(made by ``flow/top/congestion_map.py``). No run on the 95.58 um tile views,
no clock tree and no detailed route have been made yet.
