Integration notes
=================

Carmine-MCE is delivered as one hard block, ``mce_top``, with the eight
partitions ``mce_tile`` inside it. The shader core instantiates ``mce_top``
beside its tile buffer, which fills the notch of the L. The outline, the pin
places and the clock entry are given in the specification (Carmine-MCE
specification, sections "Floorplan" and "Clocking").

Views
-----

``make`` builds the hand-off views under ``build/``. Nothing built is kept in
the repository.

===================== ============================================================
View                  Content
===================== ============================================================
GDS                   ``mce_top`` with the partitions merged, and ``mce_tile`` alone
LEF                   ``mce_tile`` abstract (outline, pins on M5, power pins on M6)
Liberty               ``mce_tile`` at the slow and fast corners, each written in a
                      session of its own corner
netlist               final Verilog netlists of both levels
SPEF                  extracted parasitics of both levels at each corner
SDC                   ``constraints/mce_top.func.sdc`` and ``mce_top.shift.sdc``
===================== ============================================================

Clocks and resets
-----------------

``clk`` runs at 888 ps in mode ``func`` and enters at the notch's inner
corner. ``reg_clk`` runs at 5 ns and is asynchronous to ``clk``. In mode
``shift`` both run at 10 ns with ``scan_en`` at 1.

Each reset is active low and must be asserted synchronously to its clock
while that clock runs, within 200 ps after a rising edge. The constraints
bound the path from each reset pin through its synchronizer's clear to the
gated outputs (``flush_ready``, ``stream_valid``, ``reg_ack``), so that those
outputs fall in the cycle in which the reset is asserted. The two resets may
be applied independently. The outcomes are in the interface document, section
"Resets". A reset asserted 200 ps after an edge must reach every register by
the next edge, so the constraints bound the path from ``rst_n`` at 661 ps and
from ``reg_rst_n`` at 4,773 ps in mode ``func`` (the period less 200 ps and the
27 ps setup uncertainty), and at 9,773 ps in mode ``shift``.

Port timing
-----------

================== ===================================== ===============================
Interface          Budget outside the block (``func``)   Remark
================== ===================================== ===============================
flush              360 ps in and out                     the tile buffer abuts the notch
stream             445 ps in and out                     ready latency of one cycle
register           2,250 ps (45% of 5 ns) in and out     four-phase handshake
scan, ``clk``      355 ps (40% of 888 ps) in and out     chains 0 to 79
scan, ``reg_clk``  2,000 ps (40% of 5 ns) in and out     chain 80
================== ===================================== ===============================

Budgets count from the mean clock arrival at the port registers. In mode
``shift`` every port takes 4,000 ps (40% of 10 ns) on the clock of its
logic. The scan ports of the partitions' chains lead straight to the
partitions, and the specification gives how their ``func`` budget is shared
with the partitions' own scan ports (section "Clocking").

Scan
----

Every flip-flop is on a chain except the two stages of each of the seven
synchronizers. Chains ``8p`` to ``8p + 7`` are those of partition ``p``,
chains 64 to 79 the top's ``clk`` chains, and chain 80 its ``reg_clk`` chain.
The top's placement stitches its own flip-flops by location, one clock to a
chain, and at commit fa6e210 it put 13,444 ``clk`` flip-flops on 16 chains of
at most 841 and the 66 ``reg_clk`` flip-flops on chain 80.

=============================== =================================== =====
Chains                          Pins                                Layer
=============================== =================================== =====
partitions 0, 2, 4 and 6        west edge, in the north spine       M4
                                channel
partitions 1, 3, 5 and 7        notch's right edge, in the east     M4
                                spine channel
64 to 80 and ``scan_en``        north edge, next to the register    M5
                                port
=============================== =================================== =====

The partitions' chains leave at the open end of their arm's spine channel,
because every partition has its scan pins at that end of its pin edge and
no row over a partition can hold a buffer.

ASAP7's scan flip-flops have only an inverted output, so a chain may invert
the pattern. The length of each chain is reported by the scan shift check.
