Carmine-MCE interface
=====================

This document gives what is seen at the ports and registers of ``mce_top``
and at the ports of the partition ``mce_tile``. The coding of the data is
given in the Carmine-MCE specification.

Ports
-----

Every input other than the clocks, the resets and ``scan_en`` is registered
before any logic uses it. Every output is driven by registers through at
most one gate: ``stream_valid`` is the AND of two registers, the upper half
of ``reg_rdata`` gates the constant bits of ``ID`` with one register, and
``flush_ready``, ``stream_valid`` and ``reg_ack`` are gated by the
synchronized resets as described under "Resets".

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
``flush_ready`` are both high. ``flush_ready`` is a registered output, and
no input reaches it within the cycle. Once ``flush_valid`` is high, the
sender holds the beat until it is taken. ``flush_ready`` may fall between
any two beats: for a cycle or more while a beat waits to be written (a raw
re-read of an older tile holds its bank group, or the first beat of tile
``m`` waits for the end of the block read of tile ``m - 2``), from a core
reset until the core holds its configuration, while four complete tiles are
resident, and in every other cycle while three complete tiles are resident
and beats 0 to 30 of the fourth have been taken, and for no other reason. No beat of a fifth tile is taken while four complete
tiles are resident.

Stream port
~~~~~~~~~~~

The stream port has a ready latency of one cycle. ``stream_ready`` is sampled
at each rising edge. ``stream_valid`` is high in the cycle after an edge only
if ``stream_ready`` was high at that edge, and each beat sent is taken by the
L2 path at the end of its cycle. When ``stream_ready`` stays high the encoder
can send a beat in every cycle. ``stream_data``, ``stream_last`` and
``stream_tag`` are valid only while ``stream_valid`` is high.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable
until ``reg_ack`` rises, the encoder raises ``reg_ack`` when the access is
done (with ``reg_rdata`` for a read), the requester drops ``reg_req``, and
the encoder drops ``reg_ack``. A new request starts only after ``reg_ack``
is low.

If edge t is the first rising edge of ``reg_clk`` to sample ``reg_req``
high, ``reg_ack`` rises at edge t + 1 for a read of ``CONFIG``, ``ID`` or an
unlisted address and for every write other than a write of ``CONFIG`` or a
clear of ``STATUS``. The other accesses go through the core over a request
and acknowledge handshake with two-stage synchronizers each way, and take
several cycles of both clocks more. ``reg_ack`` falls at the edge after the
first edge that samples ``reg_req`` low. ``reg_rdata`` is 0 after a write
and keeps its value until the next access is acknowledged or a register
reset clears it to 0.

Registers
---------

Addresses are byte addresses of 32-bit registers, decoded on all eight
bits. An address not listed reads 0, ignores writes and is acknowledged. A
write to a read-only register, or to ``STATUS`` with bit 2 clear, changes
nothing and is acknowledged.

======= =============== ====== ============ ===============================================
Address Name            Access Reset        Fields
======= =============== ====== ============ ===============================================
0x00    ``CONFIG``      RW     0x00003F03   bit 0 ``candidate_enable``, bit 1
                                            ``edge_enable``, bits 13:8 ``fitter_enable``;
                                            other bits read 0
0x04    ``STATUS``      RW1C   0x00000002   bit 0 ``cfg_pending`` (RO), bit 1 ``core_reset``
                                            (RO), bit 2 ``framing_error`` (write 1 to
                                            clear), bit 3 ``idle`` (RO)
0x08    ``TILES_IN``    RO     0            tiles taken and complete, each counted when
                                            its last beat is written to staging (16 bits)
0x0C    ``TILES_OUT``   RO     0            tiles sent with ``stream_last`` (16 bits)
0x10    ``RAW_BLOCKS``  RO     0            raw blocks packed, each counted as its last
                                            row is read again from staging (16 bits)
0x14    ``CAND_WAITS``  RO     0            cycles in which a block read waited for a
                                            candidate plane (16 bits)
0x18    ``ID``          RO     0x4D434531   identification
0x1C    ``READ_CYCLES`` RO     0            most cycles from a staging SRAM read to a
                                            partition's input register since the core
                                            reset (bits 3:0, saturating at 15)
======= =============== ====== ============ ===============================================

``cfg_pending`` is 1 while a copy of ``CONFIG`` to the core is in progress.
A read of ``STATUS`` is served only after every such copy has reached the
core, so ``cfg_pending`` reads 0 in every read that completes, and one
read of ``STATUS`` after a write of ``CONFIG`` or a register reset shows
that the copy is done. ``core_reset`` is 1 while the core is in reset or
waiting for its configuration, and ``STATUS`` then reads exactly
0x00000002. ``idle`` is 1 when no tile is being received and every
complete tile has sent its last stream beat. After both resets ``STATUS``
reads 0x00000002 until the core holds its configuration, then 0x00000008.
``cfg_pending`` and ``core_reset`` are kept in the register block.
``framing_error``, ``idle``, the counters and ``READ_CYCLES`` live in the
core, are read through the handshake and are cleared by a core reset only.
A counter read returns its value before any event counted at the core edge
that serves the read. Counters are 16 bits, wrap, and read 0 in bits
31:16.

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
- Latency. ``pk_hdr_valid`` rises 12 edges after the edge that takes row 3
  of a uniform, plane or raw block. For an edge block it rises after 13 edges
  with up to 6 two-color pixels, 14 with 7 to 14 and 15 with 15 or 16. This
  holds when a packed-block buffer is free and every earlier header has been
  taken; otherwise the header follows as soon as both hold. A header held
  for a buffer rises two edges after the ``pk_release`` that frees one, and
  a header held behind an earlier one is offered one edge after the take of
  the header before it.
- Headers. Headers are offered in the order the blocks arrived.
  ``pk_hdr_take`` at edge e moves the header outputs to the next block, or
  drops ``pk_hdr_valid``, from edge e + 1. The top may take a header at edge
  e only if ``pk_hdr_valid`` was high in the cycle that ends at edge e and it
  did not take one at edge e - 1, so two takes are at least two edges apart.
- Words. ``pk_req_valid`` at edge e puts word ``pk_req_word`` of the oldest
  unreleased block on ``pk_data`` from edge e + 1 to edge e + 2. ``pk_data``
  is zero in every other cycle. Word ``j`` holds bits ``256j`` to
  ``256j + 255`` of the coded block, and bits past its length are zero. A raw
  block has one word, which holds its mode field. ``pk_req_word`` must be
  below the block's ``pk_hdr_words``, and a block's words are requested only
  at edges after the one that took its header.
- Release. ``pk_release`` at edge e frees the oldest unreleased block from
  edge e + 1. It comes only at an edge after the one that took the block's
  header, and may come at the same edge as the request of that block's last
  word, which is then still served.
- Reset. While ``rst_n`` is low the input register takes ``bus_valid``,
  ``pk_hdr_take``, ``pk_req_valid`` and ``pk_release`` as 0, ``pk_hdr_valid``
  is 0 from the next edge, and every block held in the partition is dropped.
  The top resets its spines, credits and packer with the same reset, so no
  block is outstanding when it ends.

The partition checks these rules with assertions in its RTL.

Resets
------

Each reset acts on its own domain, and the other domain goes on working.
The reset controller's timing is given in the Carmine-MCE specification
(section "Clocks, resets and test").

=========================== ===========================================================
Case                        Outcome
=========================== ===========================================================
``rst_n`` asserted          ``flush_ready`` and ``stream_valid`` fall at once. Every
                            resident tile and the tile being received are dropped, and
                            so is every block in the partitions. A tile in progress on
                            the stream ends without ``stream_last``. Candidate valid
                            bits, the core's counters, ``READ_CYCLES`` and
                            ``framing_error`` are cleared. ``CONFIG`` keeps its value.
``rst_n`` released          The core leaves reset two edges of ``clk`` after the
                            release. The register block sees it through its
                            synchronizers and copies ``CONFIG`` to the core, and
                            ``flush_ready`` rises only once the copy has arrived. The
                            time depends on the phase of ``reg_clk`` (32 core cycles in
                            the four-state reset check at d9838b5).
first cycle after ``rst_n`` A beat offered then is not taken, and is taken once
is released                 ``flush_ready`` is high. ``stream_valid`` stays low until a
                            tile is coded. A register access raised then is served as
                            during the reset or, if it needs the core, after the copy,
                            depending on when the register block sees the release.
access while ``rst_n`` is   Completes. A write of ``CONFIG`` updates the register and
asserted                    is acknowledged once the register block has seen the core
                            reset, and the value is copied to the core when it leaves
                            reset. A read of ``CONFIG`` or ``ID`` returns the register.
                            ``STATUS`` reads 0x00000002, and the counters and
                            ``READ_CYCLES`` read 0. A clear of ``STATUS`` changes
                            nothing.
``reg_rst_n`` asserted      ``reg_ack`` falls at once, ``CONFIG`` returns to its reset
                            value, and an access in progress is abandoned. The core keeps
                            coding with the configuration it holds. A copy to the core
                            in progress may or may not reach it, and the copy after the
                            release decides. ``clk`` must run, at a period of at most
                            4 ns, from the assertion of ``reg_rst_n`` until the copy
                            after the release has reached the core; otherwise the core
                            can keep the value of the abandoned copy.
``reg_rst_n`` released      The register block leaves reset four rising edges of
                            ``reg_clk`` after the release. It then copies ``CONFIG`` to
                            the core before any access that needs the core, so tiles
                            whose first beat is taken after the copy use the reset
                            value, unless a write of ``CONFIG`` was served first.
first cycle after           A request held on ``reg_req`` through the reset, or raised
``reg_rst_n`` is released   in the first cycle after it, is performed once the block is
                            out of reset. An access held through the reset that the
                            register block answers alone (at edge t + 1 under
                            "Register port") is acknowledged at the fifth rising edge
                            of ``reg_clk`` after the release. A write whose
                            ``reg_ack`` was cut by the reset is performed again if
                            ``reg_req`` is still high.
``rst_n`` released while    ``flush_ready`` stays low until the register block is out
``reg_rst_n`` is asserted   of reset and has copied ``CONFIG`` to the core.
=========================== ===========================================================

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
``CONFIG`` written while a copy   The write's value goes to the core in a copy of its
is in progress                    own after the one in progress, and ``reg_ack`` waits
                                  for it.
access that needs the core        The copy goes first, and the access follows it.
while a copy is wanted
clear of ``framing_error`` in     The error is kept, and ``framing_error`` reads 1.
the core cycle of a new error
counter read in the core cycle    The read returns the count before the event. Which
of an event                       core cycle serves a read is free within the handshake.
core access when ``rst_n`` is     Either the value that the core served before its reset
asserted                          is returned (``STATUS`` then shows the fields as served,
                                  ``core_reset`` as 0 or 1), or the access completes as
                                  during a core reset. Which one is free.
``flush_last`` on a beat other    The tile is dropped, ``framing_error`` is set, and the
than beat 31, or beat 31 without  next beat starts a new tile with its own tag.
it
``stream_ready`` low              The encoder holds its stream. Tiles stay resident, and
                                  ``flush_ready`` falls once four complete tiles are
                                  resident.
``flush_valid`` low mid-tile      The tile waits. Nothing else changes.
requests on one staging bank      One arbiter a group serves one request a cycle. A raw
group in one cycle                re-read goes first, unless a block read has started a
                                  pair, whose four rows are never interrupted. A block
                                  read goes ahead of a write, but the two never meet,
                                  because the first beat of tile ``m`` waits for the end
                                  of the block read of tile ``m - 2``. A refused beat
                                  waits in the write data registers and ``flush_ready``
                                  falls behind it.
candidate read and plane write    The read of block ``i`` of tile ``n + 1`` waits until
on one plane memory entry         the entry of block ``i`` of tile ``n`` is updated, and
                                  each wait cycle counts in ``CAND_WAITS``. Writes take
                                  the cycles that no read needs.
================================= ======================================================
