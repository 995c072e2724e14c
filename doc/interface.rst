Carmine-MCE interface
=====================

This document gives what is seen at the ports and registers of ``mce_top``
and at the ports of the partition ``mce_tile``. The coding of the data is
given in the Carmine-MCE specification.

Ports
-----

Every input is registered before any logic uses it, and every output comes
from a register, apart from the reset gating of ``flush_ready``,
``stream_valid`` and ``reg_ack`` described under "Resets".

================ ========= ====== =========================================================
Port             Direction Width  Use
================ ========= ====== =========================================================
``clk``          in        1      core clock
``rst_n``        in        1      core reset, active low
``reg_clk``      in        1      register clock
``reg_rst_n``    in        1      register reset, active low
``flush_valid``  in        1      a flush beat is offered
``flush_ready``  out       1      the encoder takes a beat at this edge
``flush_data``   in        1024   the beat
``flush_last``   in        1      the beat is the last (32nd) of its tile
``flush_tag``    in        16     tag of the tile, taken with its first beat
``stream_valid`` out       1      a stream beat is sent
``stream_ready`` in        1      the L2 path can take a beat in the next cycle
``stream_data``  out       512    the beat
``stream_last``  out       1      the last beat of a tile
``stream_tag``   out       16     the tile's ``flush_tag``
``reg_req``      in        1      register request (four-phase)
``reg_write``    in        1      1 for a write, 0 for a read
``reg_addr``     in        8      byte address
``reg_wdata``    in        32     write data
``reg_ack``      out       1      register acknowledge (four-phase)
``reg_rdata``    out       32     read data, valid while ``reg_ack`` is high
``scan_en``      in        1      scan shift enable
``scan_in``      in        81     scan chain inputs
``scan_out``     out       81     scan chain outputs
================ ========= ====== =========================================================

Scan chain ``8p + c`` (``c`` 0 to 7) is chain ``c`` of partition ``p``.
Chains 64 to 79 are the top's ``clk`` chains and chain 80 its ``reg_clk``
chain. In mode ``func`` ``scan_en`` is 0.

Flush port
~~~~~~~~~~

A beat is taken at each rising edge of ``clk`` at which ``flush_valid`` and
``flush_ready`` are both high. ``flush_ready`` is a registered output. Once
``flush_valid`` is high, the sender holds the beat until it is taken.

Stream port
~~~~~~~~~~~

The stream port has a ready latency of one cycle. ``stream_ready`` is sampled
at each rising edge. ``stream_valid`` is high in the cycle after an edge only
if ``stream_ready`` was high at that edge, and each beat sent is taken by the
L2 path at the end of its cycle. When ``stream_ready`` stays high the encoder
can send a beat in every cycle.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
the encoder raises ``reg_ack`` when the access is done (with ``reg_rdata``
for a read), the requester drops ``reg_req``, and the encoder drops
``reg_ack``. A new request starts only after ``reg_ack`` is low.

Registers
---------

Addresses are byte addresses of 32-bit registers. An address not listed reads
0, ignores writes and is acknowledged.

======= ============== ====== ============ ===============================================
Address Name           Access Reset        Fields
======= ============== ====== ============ ===============================================
0x00    ``CONFIG``     RW     0x00003F03   bit 0 ``candidate_enable``, bit 1
                                           ``edge_enable``, bits 13:8 ``fitter_enable``;
                                           other bits read 0
0x04    ``STATUS``     RW1C   0x00000000   bit 0 ``cfg_pending`` (RO), bit 1 ``core_reset``
                                           (RO), bit 2 ``framing_error`` (write 1 to
                                           clear), bit 3 ``idle`` (RO)
0x08    ``TILES_IN``   RO     0            tiles taken and complete (16 bits)
0x0C    ``TILES_OUT``  RO     0            tiles sent with ``stream_last`` (16 bits)
0x10    ``RAW_BLOCKS`` RO     0            raw blocks sent (16 bits)
0x14    ``CAND_WAITS`` RO     0            cycles in which a block read waited for a
                                           candidate plane (16 bits)
0x18    ``ID``         RO     0x4D434531   identification
======= ============== ====== ============ ===============================================

``cfg_pending`` is 1 while a copy of ``CONFIG`` to the core is in progress.
``core_reset`` is 1 while the core is in reset or waiting for its
configuration. ``idle`` is 1 when no tile is resident. While ``core_reset``
is 1, ``STATUS`` reads exactly 0x00000002. Counters are 16 bits,
wrap, and read 0 in bits 31:16. The fields of ``STATUS`` other than
``cfg_pending`` and the counters live in the core and are read through the
handshake.

Partition ports
---------------

``mce_tile`` is one hard macro, instanced eight times. All its inputs are
registered at its pins and all its outputs come from registers. ``rst_n`` is
the top's synchronized core reset, used synchronously.

==================== ========= ===== ==================================================
Port                 Direction Width Use
==================== ========= ===== ==================================================
``clk``              in        1     core clock
``rst_n``            in        1     synchronized core reset
``tile_index``       in        3     partition number ``p``, tied at the top
``scan_en``          in        1     scan shift enable
``scan_in``          in        8     scan chain inputs
``scan_out``         out       8     scan chain outputs
``bus_valid``        in        1     a block row is on the bus
``bus_block``        in        4     block index
``bus_row``          in        2     row in the block
``bus_data``         in        512   the row, pixel ``x`` at bits ``128x + 127:128x``
``bus_config``       in        8     ``{fitter_enable[5:0], edge_enable,
                                     candidate_enable}`` of the block's tile
``bus_cand_plane``   in        112   stored plane of the block
``bus_cand_valid``   in        1     the stored plane is valid
``pk_hdr_valid``     out       1     a coded block's header is offered
``pk_hdr_mode``      out       2     mode
``pk_hdr_length``    out       12    length in bits (34 to 2,050)
``pk_hdr_words``     out       3     number of 256-bit words (1 to 5)
``pk_hdr_plane``     out       112   chosen plane
``pk_hdr_take``      in        1     the header is taken
``pk_req_valid``     in        1     a word of the oldest unreleased block is requested
``pk_req_word``      in        3     the word's index
``pk_data``          out       256   the requested word, else zero
``pk_release``       in        1     the oldest unreleased block is freed
==================== ========= ===== ==================================================

An edge below is a rising edge of ``clk``, and an input "at edge e" is the
value that the partition's input register takes at that edge.

- Bus. A partition takes the rows with ``bus_valid`` high and
  ``bus_block[2:0]`` equal to ``tile_index``. The four rows of a block come at
  four consecutive edges, rows 0 to 3 in order. ``bus_config``,
  ``bus_cand_plane`` and ``bus_cand_valid`` are taken with row 3. Row 0 of a
  block comes at least 16 edges after row 0 of the partition's previous block,
  which the read order gives. The top sends a block only while fewer than four
  blocks of that partition are outstanding (sent, and not yet released by
  ``pk_release``).
- Latency. ``pk_hdr_valid`` rises 12 to 15 edges after the edge that takes
  row 3 of the block (12 for uniform, plane and raw blocks, up to 15 for an
  edge block with 15 or 16 two-color pixels), when a packed-block buffer is
  free.
- Headers. Headers are offered in the order the blocks arrived.
  ``pk_hdr_take`` at edge e moves the header outputs to the next block, or
  drops ``pk_hdr_valid``, from edge e + 1. The top takes a header only while
  ``pk_hdr_valid`` is high.
- Words. ``pk_req_valid`` at edge e puts word ``pk_req_word`` of the oldest
  unreleased block on ``pk_data`` from edge e + 1 to edge e + 2. ``pk_data``
  is zero in every other cycle. Word ``j`` holds bits ``256j`` to
  ``256j + 255`` of the coded block, and bits past its length are zero. A raw
  block has one word, which holds its mode field.
- Release. ``pk_release`` at edge e frees the oldest unreleased block from
  edge e + 1. It may come at the same edge as the request of that block's last
  word. A block's header is taken before its words are requested.

Resets
------

========================== ============================================================
Case                       Outcome
========================== ============================================================
``rst_n`` asserted         ``flush_ready`` and ``stream_valid`` fall at once. Every
                           resident tile and the tile being received are dropped. A tile
                           in progress on the stream ends without ``stream_last``.
                           Candidate valid bits, the core's counters and
                           ``framing_error`` are cleared.
``rst_n`` released         After two edges the core asks for ``CONFIG``.
                           ``flush_ready`` rises only once it has arrived. A beat
                           offered in the first cycle after the release is not taken
                           then, and is taken once ``flush_ready`` is high.
access while ``rst_n``     Completes. A write of ``CONFIG`` updates the register and is
is asserted                acknowledged without the core. A read of ``CONFIG`` returns
                           the register. ``STATUS.core_reset`` reads 1, and the core's
                           fields and counters read 0.
``reg_rst_n`` asserted     ``reg_ack`` falls at once. ``CONFIG`` returns to its reset
                           value. The core keeps coding with the configuration it holds.
``reg_rst_n`` released     Within four edges of ``reg_clk`` the register block starts
                           copying ``CONFIG`` to the core (``cfg_pending`` is 1 until
                           done; software polls it after its first access). A
                           request held on ``reg_req`` through the reset, or raised in the
                           first cycle after it, is performed once the block is out of
                           reset. A write whose ``reg_ack`` was cut by the reset is
                           performed again.
========================== ============================================================

Requests that meet
------------------

================================= ======================================================
Case                              Outcome
================================= ======================================================
``CONFIG`` written while tiles    Resident tiles keep the configuration taken with their
are resident                      first beat. ``reg_ack`` of the write rises only after
                                  the core holds the new value, so a tile whose first
                                  beat is taken after ``reg_ack`` rises uses it. For a
                                  first beat taken between ``reg_req`` rising and
                                  ``reg_ack`` rising, old or new is free.
``flush_last`` on a beat other    The tile is dropped, ``framing_error`` is set, and the
than beat 31, or beat 31 without  next beat starts a new tile.
it
``stream_ready`` low              The encoder holds its stream. Tiles stay resident, and
                                  ``flush_ready`` falls once four are resident.
``flush_valid`` low mid-tile      The tile waits. Nothing else changes.
two requests on one staging bank  One arbiter a group serves the oldest tile: raw
in one cycle                      re-read, then block read, then write.
================================= ======================================================
