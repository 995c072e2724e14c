Design review
=============

The architecture was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading added
cases R2-1 to R2-3. Each row gives the failing case, its severity, the fix
taken into the specification, and the test or run that covers it. Bench runs
are named by their plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A raw block is 2,050 bits, longer than the window. In the first tile
       after reset with block 0 raw and block 1 uniform, block 1 would start at
       offset 2 modulo the window and overwrite block 0's mode field.
     - breaks function
     - A count of unsent bits holds back any word that would end more than a
       window past the oldest unsent bit. The offset loop stays one cycle.
     - ``test=boundary`` (that tile, then all-raw tiles back to back, against
       the model)
   * - DR-2
     - Writers tied to block parity. Even blocks edge-coded at about 1,090 bits
       and odd blocks uniform give an 18-beat tile that keeps one writer busy
       for 40 cycles.
     - blocks the 32-cycle rate
     - Three 256-bit writers, each block in order to the first free one, every
       lane reaching every writer.
     - ``test=boundary`` (tiles of 28 to 32 beats in both patterns, 32 cycles a
       tile)
   * - DR-3
     - An all-raw tile with one writer a raw block needs about 72 cycles
       against about 66.
     - blocks the all-raw rate
     - A raw block takes two writers, fed one 512-bit staging row a cycle.
     - ``test=raw`` (``FIGURE raw_tile_cycles``)
   * - DR-4
     - The banks are fully used at 32 cycles a tile, so one three-color pixel
       in an otherwise small tile forces a re-read that costs time.
     - blocks the rate rule
     - The specification states the rate: 32 cycles with no raw block,
       between ``max(32 + 2r, B)`` and ``max(32 + 4r, B)`` with ``r`` raw
       blocks, 65 cycles all-raw.
     - ``test=rawmix`` (1, 2 and 4 raw blocks a tile against the rule)
   * - DR-5
     - With ``stream_ready`` low, a group can be asked for a block read and a
       write in one cycle, or a late raw re-read meets the next tile's block
       read. Two requests reach one single-port bank.
     - breaks function
     - One arbiter a group, oldest tile first (re-read, block read, write). The
       first beat of tile ``m`` waits for the end of the block read of tile
       ``m - 2``. Stalls are taken ahead of the cycle-0 register.
     - ``test=stall``; RTL assertion that no bank gets two requests in a
       cycle
   * - DR-6
     - A configuration write while four tiles are resident, applied at the next
       first beat, would code one tile's blocks under two values.
     - breaks function
     - Configuration captured per staging slot with the first beat and carried
       with the tile's blocks.
     - ``test=config`` (writes every few tiles while tiles are resident)
   * - DR-7
     - A reset applied through two synchronizer stages reaches the registered
       ready and valid three cycles late, so beats are taken during reset. After
       ``rst_n`` alone the core's configuration copy is stale or unknown.
     - breaks function
     - Synchronizers that assert at once gate ``flush_ready``, ``stream_valid``
       and ``reg_ack`` directly. After a core reset the core asks for the whole
       configuration and holds ``flush_ready`` low until it has arrived.
     - ``test=core_reset``, ``test=reg_reset``; the four-state reset
       simulation
   * - DR-8
     - Sizing the tile at 58% from synthesis gives 63 to 72% once routed,
       because cell area grows 8 to 24% from the scan netlist to routing.
     - blocks the utilization target
     - The outline is sized from the placed and repaired tile of the first
       full pass, then frozen.
     - floorplan check on the routed tile
   * - DR-9
     - Per-partition packer ports and the flush bits put about 2,190 wires
       across each arm boundary, 77% of the tracks left over the tiles' straps.
     - costs margin
     - The four partitions' packer outputs are merged in each spine onto two
       data lanes and one header lane, about 1,800 wires.
     - global-route congestion report of the top at first placement
   * - DR-10
     - The top's own logic comes to about 28,000 to 30,000 cells against the
       18,000 estimate.
     - costs margin
     - The top's count is taken from the first synthesis and the size
       corrected. SRAM clock pins hang on the register tree.
     - cell counts of the first synthesis and of the placed top (run records)
   * - DR-11
     - The plane SRAMs are busy every cycle at full rate, so any extra request
       stalls the block reads.
     - costs margin
     - Reads in a fixed phase beside the block reads, writes in the other
       phase through a two-entry write buffer.
     - ``test=workload`` with ``CAND_WAITS`` required to read 0
   * - R2-1
     - After ``rst_n`` alone in mid-tile, the tile buffer (not reset) goes on
       with beat 10. Taken as beat 0, it misframes every later tile, because a
       misplaced ``flush_last`` only set an error bit.
     - breaks function
     - ``flush_last`` frames tiles. A tile is coded only when beat 31 carries
       it. Otherwise the tile is dropped, ``framing_error`` is set and the next
       beat starts a tile. Block reads start only after a complete tile.
     - ``test=framing`` (the cut tile's remainder after a reset, an early
       ``flush_last``, a beat 31 without it)
   * - R2-2
     - Reset assertion drops ``flush_ready`` and ``stream_valid`` at an
       arbitrary time, possibly inside the neighbour's setup window, and the
       path is untimed.
     - breaks function
     - Each reset is asserted synchronously to its clock while the clock runs.
       The path from the reset pin through the synchronizer's clear to the
       gated outputs is bounded in the constraints, so the outputs fall within
       the cycle.
     - timing sign-off of that bound in mode ``func``; ``test=core_reset``
       asserts the reset just after an edge
   * - R2-3
     - With a 2,048-bit window and loops of four to six cycles from request to
       placement, an edge-heavy 32-beat tile takes about 37 cycles and an
       all-raw tile about 87.
     - blocks both rates
     - Window of 4,096 bits with a 12-bit offset and a 13-bit unsent count.
       Space is reserved at request time. The offset loop stays one cycle.
     - ``test=boundary`` (13 edge blocks of 1,218 bits and 3 uniform ones),
       ``test=raw``
