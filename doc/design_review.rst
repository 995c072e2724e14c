Design review
=============

The architecture was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading added
cases R2-1 to R2-3. Cases R3-1 to R3-9 come from a reading of the changed
arm plan (specification, sections "Partition outline", "Arm routing" and
"Power grid") against the requirements, made while its first layouts ran;
it worked the pin edge, the track budget, the four-cycle path, slews and the
partition's drop on the layouts of commits c2b59f4 to a3f3787. It found no
fault in the track totals at the arms' boundaries (62 to 65% of the north
mouth, 56 to 60% of the east), the flush pins' reach (67.6 and 65.9 um), the
four-cycle bus path (up to 290 um from a spine register to a pin, about
250 ps of the top's 520 ps share) or hold on the longer wires. Each row gives the failing case, its severity, the fix
taken into the specification, and the test or run that covers it. Bench runs
are named by their plusargs (``test=...``). Rows FP-1 and FP-2 answer two
findings from a reading of the repository at commit 6193b67.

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
       all-raw tile about 87. With the 4,096-bit window, four block contexts
       and the oldest block asking first, 32-beat tiles with three uniform
       blocks at their start or together among edge blocks take 33 or 34
       cycles, and 34-beat tiles 35.
     - blocks both rates
     - Window of 4,096 bits, with space reserved at request time and positions
       modulo 16,384 bits. Six block contexts take blocks within twelve beats
       of the oldest unsent beat, one a partition, and ask in order of the
       beat in which each block's last word starts less its words left. The
       offset loop stays one cycle.
     - ``test=boundary`` (13 edge blocks of 1,218 bits and 3 uniform ones),
       ``test=short_runs +after=dense_runs`` (uniform blocks at the start,
       the end and in between, and runs of four to eight short blocks, each
       tile held to its bound exactly), ``test=raw``; the packer's unit
       bench, runs ``rate_short`` and ``rate_short34``
   * - R3-1
     - Under each pair of the top's M7 straps stand 21 to 24 partition pins,
       each of which must be reached by an M6 jog inside its 0.72 um pin:
       10 or 11 usable M6 tracks against 10 to 13 needed.
     - blocks routing
     - The pins stand in a band above the core (0.44 um deep, about 7 M6
       tracks), and the M7 straps run over them again (e7a4465). A 21.6 um
       gap in the M7 straps (a3f3787) was tried and dropped, see R3-5.
     - detailed route of e7a4465 (``runs/top-third-pass.rst``); sign-off's
       routing check, which passes in release 1.8
   * - R3-2
     - The north spine channel carries the arm's traffic, not only hookups:
       171 to 215 through nets on M2 and 177 to 191 on M4 at x = 160 um,
       where the header-plane select of four partitions (448 inputs) meets
       the candidate-plane broadcast, and the bus registers spread from
       x = 57 to 234 um.
     - blocks routing
     - Each bus register drives the arm's partitions through one strong
       buffer beside it, so that no bus buffer stands in the channel
       (9be6950). Merging the header planes of facing partitions at their
       pins was tried and taken back, since its route ended worse (e8107b6,
       7a0b695). The driver now stands in the channel at the register's x,
       each pair of partitions beyond 40 um takes the bit from a repeater
       at its pins, and the far partitions' outputs get repeaters at their
       pins, in the channel's west half, instead of repair buffers among
       the bus registers (181cf02). The east arm's drivers of registers far
       up the trunk stand halfway down to the channel, which empties the
       rows where the trunk meets it; the upper staging bank of each stack
       is turned over and stands 72 nm off the lower one, and pins keep
       clear of the grid's via pads (a8cce91, e1b5d91).
     - ``runs/top-fourth-pass.rst``, ``runs/top-fifth-pass.rst``,
       ``runs/top-sixth-pass.rst``; the route of release 1.2 ended at 38
       violations at sign-off (1,481 in release 1.1), that of e1b5d91
       passes sign-off's routing, DRC and LVS checks
   * - R3-3
     - Partition outputs drive 76 to 112 um of top wire from a BUFx2 sized
       for 5 fF: after the routed repair of c2b59f4, 379 of the 1,735 pins
       over the slew limit were partition outputs, up to 571 ps.
     - fails electrical
     - Each partition output whose loads lie more than 50 um from its pin
       gets a BUFx6f repeater at the pin at the top, which repair leaves
       alone (181cf02); the partition is unchanged. Outputs with nearer
       loads still drive them from the BUFx2.
     - ``runs/top-fifth-pass.rst``; of the 300 pins over the slew limit in
       the flow's timing after the routed repair of run I, 46 are fed
       straight from partition outputs and 13 through the output
       repeaters. After the routed repair of e1b5d91 (353 pins), 17 logic pins are fed
       straight and 50 through the repeaters, whose nets route about 2.8
       times their placed length (``runs/top-sixth-pass.rst``). The routed
       repair now routes slow nets again after the rest, which leaves 4 pins
       on output repeaters and none fed straight among the 49 over the
       limit (``runs/top-seventh-pass.rst``). With the routed repair's
       third and fourth passes and the last slew stage of 67ab70b, none of
       the 4 pins left over the limit in the flow's timing is fed from a
       partition output or an output repeater (``runs/top-eighth-pass.rst``,
       run U); with its three rounds at 1007a21, sign-off's electrical check
       passes (``runs/top-eighth-pass.rst``, "Sign-off of the three
       rounds")
   * - R3-4
     - The 0.72 um pins stood over the edges of the partition's VSS straps,
       the grid cut those straps back below the pin band, and the partition's
       sign-off read 4.544% of drop on VSS at the core's top rail. The strap
       removed at the top was VSS, not VDD.
     - fails ir
     - The pin script places straps as the grid does and keeps pins clear of
       them (22d3b0f), then puts the pins above the core's top rail
       (e7a4465), where every VSS strap reaches the rail.
     - partition sign-off at e7a4465 (``runs/top-third-pass.rst``)
   * - R3-5
     - With the top's M7 straps stopped 21.6 um short of each pin edge, the
       partition's M6 straps in that band lose their feed from the top and
       draw through the partition's M5 straps, about 2.5 mV more, which
       neither level's drop check sees.
     - fails ir, unseen
     - The gap was dropped (e7a4465), and the M7 straps cross every M6
       strap of the partition again.
     - top grid at e7a4465
   * - R3-6
     - The router counts a short and an end-of-line fault between each of the
       1,109 pins on the notch's edges and the notch (2,219 in all).
     - none at sign-off
     - Sign-off's routing check, run on c2b59f4's layout, counts none of
       them, so the pins stay at the notch's edges, where the tile buffer
       abuts.
     - ``signoff run --only routing`` on c2b59f4 (``runs/top-third-pass.rst``)
   * - R3-7
     - Pins on neighbouring M5 tracks need their M6 landings two rows apart.
     - blocks routing
     - The pins above the core take any track, 1.9 tracks a pin, so 82 pairs
       of 1,053 neighbours stand one track apart (463 before).
     - detailed route of e7a4465
   * - R3-8
     - The budget counted 1,287 free M6 tracks over a partition row and 185 in
       the channel, without the spacing of wide metal and the top's channel
       straps: 1,232 and 159 are right, 61% of the column line and not 58%.
     - none
     - Specification corrected.
     - specification, section "Arm routing"
   * - R3-9
     - The plan's claim rested on a global route alone; the detailed route of
       the same layout stopped at 4,816 violations.
     - misleads
     - The specification gives the detailed route of each pin edge.
     - ``runs/top-third-pass.rst``
   * - FP-1
     - DR-9 counted wires at the arm boundary only. Each partition has about
       1,050 pins on one 99 um edge, facing partitions put theirs on the same
       x, and about 1,300 long nets meet a 12 um channel with about 430
       horizontal tracks. Global routing at 6193b67 left 8,000 to 15,000
       routing cell edges short.
     - blocks sign-off
     - A track budget by layer and region (specification, "Arm routing"),
       the pins reached from above (R3-1, R3-4, R3-7), and the findings
       R3-1 to R3-9 on that plan.
     - global routes of ``runs/top-third-pass.rst``; sign-off's routing
       check, which passes in release 1.8
   * - FP-2
     - The four-cycle bound was held by an RTL assertion from the read issue
       to the arm bus, and not shown by the testbench from the SRAM read to a
       partition's input register.
     - misses a requirement
     - A monitor in the feeder stamps every bus read and keeps the worst
       count of cycles up to the partition's input edge in register
       ``READ_CYCLES``. Every bench run reads it, fails unless it reads
       exactly 4 once a tile was sent, and prints it as ``FIGURE
       sram_to_tile_cycles``.
     - every bench run, and the goal ``bench_sram_to_tile_cycles`` in the
       top's sign-off
