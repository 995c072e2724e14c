Carmine-MCE
===========

Carmine-MCE is the multisample color compression encoder of a mobile GPU
shader core. It takes a 16x16-pixel tile with 4x MSAA from the tile buffer
over a 1024-bit flush port, 32 beats a tile, stages it in eight 64x256 SRAMs,
codes each 4x4-pixel block in one of eight tile partitions (`mce_tile`) as
uniform, plane, edge or raw, keeps the chosen planes in four 64x28 SRAMs, and
packs the blocks onto a 512-bit stream to the L2 write path. It is built in
ASAP7 for a core clock of 1.125 GHz (888 ps), as an L-shaped top (`mce_top`)
with the eight partitions as one hard macro.

![Routed top mce_top, 408.942 x 413.100 um, with its eight partitions](doc/pictures/mce_top_routed.png)

The specification, interface, integration notes and design review table are
in `doc/` (reStructuredText). Run records are in `runs/`.

Release
-------

Release 1.5 is commit 67ab70b (tag `v1.5`), recorded in
`runs/release-1.5.rst`; releases 1.4 (7701a75), 1.3 (2635eab), 1.2
(df61554), 1.1 (7009155) and 1.0 (e819189) are in the run records of the
same names. The partition `mce_tile` is signed off (SIGNOFF PASS). The top
`mce_top` is **not signed off**: its sign-off ends in SIGNOFF OPEN, because
4 pins are over the slew limit at SS (the worst 0.335 ns against 0.32 ns)
and 1 at TT. Its routing,
DRC and LVS checks pass, as do setup, hold, clocks and drop, and flat
timing across the hierarchy and the port clock targets pass on the flow's
SPEF. Commit 1007a21, after the release, runs the last slew repair in three
rounds. Its top's sign-off, at f037537 in a build folder of its own, passed
every check of the layout, slews included (the worst 0.3194 ns at SS against
0.32 ns), and failed only on `levels`, because the partition's own sign-off
had run in another build folder; `signoff/pending` is empty from f037537 on.
The top is signed off only once a run with the partition's run beside it
gives SIGNOFF PASS (`runs/top-eighth-pass.rst`, "Sign-off of the three
rounds").

The outlines are frozen: the partition at 99.198 x 97.20 um (9,642.05 um2)
and the top's L in a bounding box of 408.942 x 413.100 um (168,934 um2).
RTL freeze is declared at commit 0994e0d. Every later change to the top's
RTL is listed with its reason in `runs/top-second-pass.rst` ("RTL changes
after freeze"); the partition's RTL has not changed.

Targets and measured results
----------------------------

Figures of release 1.5 come from the steps of `make signoff` run one by one
at 67ab70b (`runs/release-1.5.rst`), rows that name release 1.4 from its
`make signoff` run of 7701a75 (`runs/release-1.4.rst`), and rows that name
release 1.3 from that of 2635eab (`runs/release-1.3.rst`), since releases
1.4 and 1.5 changed only the top's slew repair on the routes and their
records do not give those figures; rows that name release 1.0 (e819189) come from
`runs/release-1.0.rst`, since later releases did not change what they
measure or their runs do not give them.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Tile rate, no raw block | 32 cycles | 32 cycles | bench workload run, release 1.3, 2635eab |
| Tile rate, all raw | 66 cycles | 65 cycles | bench raw run, release 1.3, 2635eab |
| Staging SRAM read to partition input register | 4 cycles | 4 cycles in every bench run (register `READ_CYCLES`, read by the bench after each run) | goal `bench_sram_to_tile_cycles`, release 1.3, 2635eab |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | release 1.5, 67ab70b |
| Partition setup at SS, 888 ps / hold at FF | 0 ps | +51.8 ps / +9.0 ps | release 1.5, 67ab70b |
| Partition utilization | 58% | 57.1% | `make check-targets`, release 1.3, 2635eab |
| Partition static IR drop, VDD / VSS | 1% | 0.118% / 0.156% | release 1.3, 2635eab |
| Partition power at TT, workload | none | 12.12 mW | release 1.3, 2635eab |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed; slews open | release 1.5, 67ab70b |
| Top setup at SS, all paths | 0 ps | +33.3 ps | release 1.5, 67ab70b |
| Top hold at FF | 0 ps | +5.8 ps | release 1.5, 67ab70b |
| Top routing, DRC, LVS | no violation; no class beyond a stock block's | routing, DRC and LVS checks pass (0 router violations, no DRC class beyond a stock block's, no open or short) | release 1.5, 67ab70b |
| Top slew | 320 ps | 4 pins over at SS and 1 at TT, worst 0.335 ns (46 and 0.635 ns in release 1.4) | release 1.5, 67ab70b |
| Top register clock slew | 60 ps | 53.2 ps at TT | release 1.5, 67ab70b |
| Top static IR drop | 2% | 1.80% VDD, 1.65% VSS | release 1.5, 67ab70b |
| Top port skew | sign-off's | 18.8 ps at SS against 44.4 ps, passes | release 1.5, 67ab70b |
| Top clock insertion at SS, `clk` / `reg_clk` (sign-off's mean arrival at the port registers) | none | 382 ps / 63 ps | release 1.5, 67ab70b |
| Partition clock pins against the top's registers | within 44.4 ps of the mean | worst +43.8 ps at SS and +19.8 ps at FF, on the flow's SPEF | `make check-targets`, release 1.5, 67ab70b |
| Flat timing across the hierarchy, `func` | 0 ps | setup +19.8 ps at SS, hold +7.1 ps at FF | `make check-flat-timing`, release 1.5, 67ab70b |
| Top global route | no edge short of tracks | 0 edges short at the global route stage | release 1.3, 2635eab |
| Channels between partitions | at most 12 um | 11.880 um | `make check-targets`, release 1.3, 2635eab |
| SLVT share, partition / top / all | at most 35% | 8.9% / 10.1% / 9.2% | `make check-targets`, release 1.5, 67ab70b |
| Scan shift through every chain | every chain | 8 of 8 (tile), 81 of 81 (top) | release 1.5, 67ab70b |
| No control output unknown after reset | none | none of 169 | `make check-reset-x`, release 1.5, 67ab70b |
| Mutants caught, all / control (tile) | 85% / 70% | 29 of 30 / 20 of 20; the survivor `tail_phase` is proved equal to the design (`make check-mutant-proofs`) | release 1.3, 2635eab |
| Mutants caught, all / control (top) | 85% / 70% | 30 of 30 / 19 of 20; the survivor `buffer_coded` is proved equal to the design at the plane store's outputs (`make check-mutant-proofs`) | release 1.3, 2635eab |
| Line and branch coverage, partition / top | 90% | 100% and 100% / 100% and 99.8% (the one branch left, at line 88 of the read latency monitor, is argued unreachable by reasoning and not proved) | release 1.3, 2635eab |
| Top cells at synthesis (tiles and SRAMs as boxes) | 18,000 estimated; 48,000 derived from 13,687 register bits at 3.49 cells each (specification, "Size"); sign-off's bar 54,000 | 47,573, over the estimate because the 4,096-bit packer window, the bus, spine and lane registers and staging's registers hold 10,926 bits, with the selects that load them | release 1.0, e819189 |

Figures that rest on the SRAMs' typical-only model or on the partition's
timing views at the top are estimates.

Open items
----------

- 4 pins are over the slew limit at SS and 1 at TT (46 at SS in release
  1.4), the worst 0.335 ns against 0.32 ns. They are nets along the north
  channel, routed over 1.3 to 2.8 times their span. The routed repair
  splits slow scan enable nets and routes the other slow nets again, from
  its third pass on M6 and M7 alone, and a last stage gives slow nets'
  drivers faster and stronger cells (`runs/top-seventh-pass.rst`,
  `runs/top-eighth-pass.rst`). Commit 1007a21 runs that stage three times;
  sign-off then found no pin over the limit, the worst 0.6 ps under it, but
  its run failed on `levels` (see Release). Repeaters on the routed layout left the route open in every
  trial, and repeaters on long register outputs at placement moved the
  clock tree and timing elsewhere.
- The register clock slew of the top is 53.2 ps against 60 ps, and its
  hold at FF +5.8 ps; both pass, with less margin than in release 1.2.
- The partitions' clock pins are not aimed at the top's register arrival
  less their own insertion by the flow; measured on the flow's SPEF, they
  lie within 43.8 ps of the mean at SS, against 44.4 ps (42.6 ps in
  release 1.4).
- Two mutants survive the benches, and sign-off's prover decides neither,
  so its mutant check still counts them. An open prover proves both equal to
  the design (`make check-mutant-proofs`). `tail_phase` in the partition is
  proved through an invariant. `buffer_coded` in the top writes a raw
  block's plane into the plane SRAM, which no port shows. A comparison of
  the plane store with its mutant proves their valid bits equal, and their
  candidate planes equal wherever the valid bit is set, given that no
  candidate read meets its entry in the write buffer. A second proof shows
  that order at the top with the partitions cut out. That a clear valid bit
  keeps the plane out of the partition's choice is read from the RTL and not
  proved (`tests/cases/README.rst`, `checks/README.rst`).
- The top's RTL before and after its arrays were packed was not proved
  equivalent: the proof ran out of its budget twice with no counterexample.

Building
--------

The flow is make-driven Tcl, one script a stage with a saved database each.
`make tile-final` takes the partition from RTL to GDS, LEF, Liberty at SS, TT
and FF (each written in a session of its own corner), netlist and SPEF in
`build/mce_tile/final/`. `make top-final` takes the top from its synthesis
and the partition's views through placement, clock tree, routing, the
routed repair and the last slew repair (`flow/top/top.mk`, databases in
`build/top/`) to its DEF,
netlist, GDS and SPEF in `build/mce_top/final/`. `make top-routed-picture`
and `make top-placed-picture` draw the routed and the placed top. The project needs the ASAP7 platform of
OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, Python 3, and the synthesis,
place-and-route, equivalence and simulation tools named in `tools/README.rst`,
which also says which tool runs each step.

The project's sign-off is the `signoff` command, which must be installed:
`signoff run signoff/mce_tile.toml` and `signoff run signoff/mce_top.toml`.
Only its SIGNOFF PASS counts as signed off.

`make signoff` rebuilds both levels to GDS, the routed repair stages
included, and then runs `signoff run` on the partition and on the top, each
with `--record` and its own `--out` (`build/signoff/mce_tile` and
`build/signoff/mce_top`), the scan shift through every chain of both levels,
the four-state reset check, flat timing and the targets check
(`checks/checks.mk`). Every step runs even when an earlier one fails, and the
last line counts those that passed and failed. A level passes only when its
run ends in SIGNOFF PASS. `SIGNOFF_JOBS` (8 by default) sets the cores of each
sign-off run, and `SIGNOFF_RECORD=` compares the figures with
`runs/signoff.csv` instead of rewriting it. The top's sign-off alone takes
about an hour.

`make handoff` builds the hand-off views of both levels into `build/handoff/`,
from the stages above:

| Level | Views |
|---|---|
| `mce_tile` | LEF, GDS, netlist, Liberty and SPEF at SS, TT and FF, SDC of `func` and `shift` at each corner |
| `mce_top` | GDS with the partitions merged, DEF, routed netlist, scan netlist, SPEF and SDC as above |

The scan netlist is the top's placed netlist, with its chains stitched and
before the clock tree. The constraints in `constraints/` count the port
budgets from the mean clock arrival at the registers through a helper of the
sign-off command, which integration does not have. For each mode and corner,
`flow/handoff/resolve_sdc.py` therefore writes the same constraints with plain
delays against the clock, from the clock arrival that a timing session on the
routed layout measures at the helper's reference register. A second session
reads the written SDC, and every port must get the same arrival or required
time, and every endpoint the same worst path from the inputs and to the
outputs, within 0.01 ps; `make handoff-sdc-fails` requires that comparison to
fail on a reset budget raised by 10 ps. `build/handoff/manifest.json` names
each file with its SHA-256, the commit (`git describe --always --dirty`), the
make stage that wrote it and the digest of that stage's inputs. It marks the
top's SDCs as estimates, because their clock arrivals were measured with the
SRAMs' typical-only Liberty. `make handoff TILE_FINAL=DIR TOP_FINAL=DIR
TOP_BUILD=DIR` reads the views of another build as they stand, without
remaking them.

Testing
-------

The test command is `.ci/run`, which installs what it needs and runs
`make ci`: the reference model's tests, the top-level bench with mutants and
coverage at both levels, the partition's flow to placement with its
equivalence check, the early sign-off checks of both levels, and the
floorplan and scan check with its failing case. Own checks that sign-off does
not make are described in `checks/README.rst`.
