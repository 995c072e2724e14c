Integration notes
=================

Carmine-MCE is delivered as one hard block, ``mce_top``, with the eight
partitions ``mce_tile`` inside it. The shader core instantiates ``mce_top``
beside its tile buffer, which fills the notch of the L.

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
"Resets".

Port timing
-----------

============ ============================ =================================
Interface    Budget (mode ``func``)       Remark
============ ============================ =================================
flush        360 ps in and out            the tile buffer abuts the notch
stream       445 ps in and out            ready latency of one cycle
register     45% of 5 ns in and out       four-phase handshake
scan         40% of 10 ns in ``shift``    81 chains
============ ============================ =================================

Budgets count from the mean clock arrival at the port registers.

Scan
----

Every flip-flop is on a chain except the two stages of each of the seven
synchronizers. Chains ``8p`` to ``8p + 7`` are those of partition ``p``,
chains 64 to 79 the top's ``clk`` chains, and chain 80 its ``reg_clk`` chain.
ASAP7's scan flip-flops have only an inverted output, so a chain may invert
the pattern. The length of each chain is reported by the scan shift check.
