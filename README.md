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

Release 1.9 is recorded in `runs/release-1.9.rst` and tagged `v1.9`; its
RTL, scripts, constraints and cases are those of commit a8641dc, and its
layout is that of release 1.8. Releases 1.8 (efd68e9), 1.7 (a700ce0), 1.6
(71d5bbc), 1.5 (67ab70b), 1.4 (7701a75), 1.3 (2635eab), 1.2 (df61554), 1.1
(7009155) and 1.0 (e819189) are in the run records of the same names. Both
levels are signed off: the partition `mce_tile` and the top `mce_top` each
end their sign-off in SIGNOFF PASS. For release 1.9, `make signoff` ran as
one command in a copy of the repository without its history, rebuilt both
levels from the RTL to final views byte for byte those of release 1.8, and
passed all its ten steps: both sign-off runs, both scan shifts, the reset check, flat
timing, the targets and the mutant proofs. The reset check on the routed
netlists (`make check-reset-x-netlist`) is new in this release and passes.
Both levels also pass with sign-off's release bars (`signoff run
--release`), and CI's `.ci/run` passes from a clean clone.

The outlines are frozen: the partition at 99.198 x 97.20 um (9,642.05 um2)
and the top's L in a bounding box of 408.942 x 413.100 um (168,934 um2).
RTL freeze is declared at commit 0994e0d. Every later change to the top's
RTL is listed with its reason in `runs/top-second-pass.rst` ("RTL changes
after freeze"); the partition's RTL has not changed.

Targets and measured results
----------------------------

Figures of release 1.9 come from one run of `make signoff` at a8641dc
(`runs/release-1.9.rst`), and the routed netlists' reset check from a run
at 0cd7fea on the same build.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Tile rate, no raw block | 32 cycles | 32 cycles (workload run); every checked tile of `short_runs`, `dense_runs` and `two_orders` at `max(32, B)`, 34 for 34-beat tiles | bench, release 1.9, a8641dc |
| Tile rate, all raw | 66 cycles | 65 cycles | bench raw run, release 1.9, a8641dc |
| Staging SRAM read to partition input register | 4 cycles | 4 cycles in every bench run (register `READ_CYCLES`, read by the bench after each run) | goal `bench_sram_to_tile_cycles`, release 1.9, a8641dc |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks, and the lock check in a run of its own | release 1.9, a8641dc (layout of release 1.5) |
| Partition setup at SS, 888 ps / hold at FF | 0 ps | +51.8 ps / +9.0 ps | release 1.9, a8641dc |
| Partition utilization | 58% | 57.1% | `make check-targets`, release 1.9, a8641dc |
| Partition static IR drop, VDD / VSS | 1% | 0.118% / 0.156% | release 1.9, a8641dc |
| Partition power at TT, workload | none | 12.12 mW | release 1.9, a8641dc |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, and the lock check in a run of its own | release 1.9, a8641dc |
| Top setup at SS, all paths | 0 ps | +48.1 ps | release 1.9, a8641dc |
| Top hold at FF | 0 ps | +3.7 ps | release 1.9, a8641dc |
| Top routing, DRC, LVS | no violation; no class beyond a stock block's | no router violation, no LVS short or open, DRC passes | release 1.9, a8641dc |
| Top slew | 320 ps | no pin over at any corner, worst 0.3165 ns at SS | release 1.9, a8641dc |
| Top register clock slew | 60 ps | 41.7 ps | release 1.9, a8641dc |
| Top static IR drop, VDD / VSS | 2% | 1.80% / 1.65% | release 1.9, a8641dc |
| Top port skew | sign-off's | 9.3 ps at SS against 44.4 ps, passes | release 1.9, a8641dc |
| Top clock insertion at SS, `clk` / `reg_clk` (sign-off's mean arrival at the port registers) | none | 413 ps / 63 ps | release 1.9, a8641dc |
| Partition clock pins against the top's registers | within 44.4 ps of the mean | pass at SS and FF (10,768 registers, from 421.9 to 468.2 ps about a mean of 439.9 ps at SS) | `make check-targets`, release 1.9, a8641dc |
| Flat timing across the hierarchy | 0 ps | setup +19.8 ps at SS and hold +4.5 ps at FF in mode `func`, both modes pass | `make check-flat-timing`, release 1.9, a8641dc |
| Top global route | no edge short of tracks | 0 edges short at the base layout's global route stage | flow, release 1.9 (base of 71d5bbc) |
| Channels between partitions | at most 12 um | 11.880 um | `make check-targets`, release 1.9, a8641dc |
| SLVT share, partition / top / all | at most 35% | 8.9% / 10.4% / 9.2% | `make check-targets`, release 1.9, a8641dc |
| Scan shift through every chain | every chain | 8 of 8 (tile), 81 of 81 (top, 73,005 flip-flops) | release 1.9, a8641dc |
| No control output unknown after reset | none | none of 169 signals unknown in the RTL, none of 147 in the routed netlists | `make check-reset-x`, release 1.9, a8641dc; `make check-reset-x-netlist` at 0cd7fea on the same build |
| Mutants caught, all / control (tile) | 85% / 70% | 29 of 30 / 20 of 20; the survivor `tail_phase` is proved equal to the design (`make check-mutant-proofs`) | release 1.9, a8641dc |
| Mutants caught, all / control (top) | 85% / 70% | 30 of 30 / 18 of 20; the survivor `buffer_coded` is proved equal to the design at the plane store's outputs (`make check-mutant-proofs`), and the survivor `room_now` in the packer's request ranking is not proved (see Open items) | release 1.9, a8641dc |
| Line and branch coverage, partition / top | 90% | 100% and 100% / 100% and 99.8% (the one branch left, at line 88 of the read latency monitor, is argued unreachable by reasoning and not proved) | release 1.9, a8641dc |
| Top cells at synthesis (tiles and SRAMs as boxes) | 18,000 estimated; 48,000 derived from 13,687 register bits at 3.49 cells each (specification, "Size"); sign-off's bar 54,000 | 49,470, over the estimate because the 4,096-bit packer window, the bus, spine and lane registers and staging's registers hold 10,926 bits, with the selects that load them | release 1.9, a8641dc |

Figures that rest on the SRAMs' typical-only model or on the partition's
timing views at the top are estimates.

Open items
----------

- The top's margins are thin: hold +3.7 ps at FF, and the slowest pin at
  0.3165 ns against the 0.32 ns slew limit at SS (sign-off, release 1.9).
  Any further ECO of the top must be judged against both.
- The flow's own extraction and sign-off's differ on single nets by up to
  19 ps of slew at the far pin (`runs/top-eleventh-pass.rst`), so the flow's
  slew counts are not sign-off's. The stage `spot` names its nets from
  sign-off's report.
- The top's layout of record is an ECO on the layout of 71d5bbc. The
  current netlist laid out from synthesis ended its global route at
  -394.6 ps, so a change of the top's RTL needs either another ECO or a
  floorplan with more room in the north channel.
- Two control mutants survive the top's benches: `buffer_coded`, proved
  equal to the design (`make check-mutant-proofs`), and 106 in the packer's
  request ranking (`room_now` of context 4). It only delays a word request in
  a cycle without a send, which moves stream beats under back-pressure alone,
  where the specification gives no timing (`tests/cases/README.rst`). No
  proof covers it. Mutant 96 (a `same_two` term inverted) is caught by the
  `two_orders` case.
- `tail_phase` in the partition survives its bench and is proved equal to
  the design through an invariant (`make check-mutant-proofs`).
- The top's RTL before and after its arrays were packed was not proved
  equivalent: the proof ran out of its budget twice with no counterexample.

Building
--------

The flow is make-driven Tcl, one script a stage with a saved database each.
`make tile-final` takes the partition from RTL to GDS, LEF, Liberty at SS, TT
and FF (each written in a session of its own corner), netlist and SPEF in
`build/mce_tile/final/`. The top's layout is an ECO on the layout of the
packer of commit 71d5bbc (`ECO_BASE_COMMIT` in `flow/top/top.mk`).
`make top-eco-base` takes that packer (committed as
`flow/top/eco_base/mce_packer.sv`, which `make eco-base-rtl` writes again
from the history) and the rest of the RTL through
synthesis, placement, clock tree, routing, the routed repair and three
rounds of the last slew repair into `build/eco_base/`. `make top-final`
then runs the ECO on it in `build/top/`: the stage `patch` renames the
writer tags' registers and puts in the tile release logic of the current
synthesis (`flow/top/patch.tcl`, with `flow/top/release_cone.py`), the
stage `clean` routes the nets of the router's markers again and gives the
drivers of slow pins a faster threshold voltage (`flow/top/clean.tcl`), and
the stage `spot` splits six named slow nets with a repeater each
(`flow/top/spot.tcl`). The top's DEF,
netlist, GDS and SPEF land in `build/mce_top/final/`. The same stages can
lay the current netlist out from synthesis (`make top-slew
TOP_BUILD=DIR`), which is not
the layout of record. `make top-routed-picture`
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
the four-state reset check on the RTL and on the routed netlists, flat
timing, the targets check and the proofs of the surviving mutants
(`checks/checks.mk`, and `check-reset-x` in the Makefile). Every step runs
even when an earlier one fails, and the last line counts those that passed
and failed. A level passes only when its
run ends in SIGNOFF PASS. `SIGNOFF_JOBS` (8 by default) sets the cores of each
sign-off run, and `SIGNOFF_RECORD=` compares the figures with
`runs/signoff.csv` instead of rewriting it. With `make -j2` on 15 cores the
whole run took 165 minutes from an empty build folder (release 1.9), and the
top's sign-off about an hour of it.

`make handoff` builds the hand-off views of both levels into `build/handoff/`,
from the stages above:

| Level | Views |
|---|---|
| `mce_tile` | LEF, GDS, netlist, Liberty and SPEF at SS, TT and FF, SDC of `func` and `shift` at each corner |
| `mce_top` | GDS with the partitions merged, DEF, routed netlist, scan netlist, SPEF and SDC as above |

The top's scan netlist is the netlist of the last routed stage, `spot`,
with its chains as placement stitched them. The constraints in `constraints/` count the port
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
coverage at both levels, the partition's unit bench, the partition's flow to
placement with its equivalence check, the early sign-off checks of both
levels, and the floorplan and scan check with its failing case. Own checks
that sign-off does not make are described in `checks/README.rst`.

Sign-off's bench and mutants see the partition only as the top builds it, with
four fitters. `make tile-unit` runs the partition's unit bench
(`tests/tile/run_tile_test.py`) at each accepted fitter count, 4, 2, 3, 5 and
6: lint, the synthesis tool's RTL rules (no latch, loop, undriven or multiply
driven net), and 1,200 blocks from the reference model through `mce_tile` in
the simulator, compared at its ports. At four fitters it also runs stalls and
a reset in mid-traffic, makes each protocol assertion fire on its own misuse,
and must fail on a corrupted expected word. `make tile-unit-fails` puts each
one-line fault of `tests/cases/tile_mutants/mutants.json` into a copy of the
RTL and requires the checks that the entry names to fail on it. The unit
benches of the packer, the register bank and the feeder (`tests/packer`,
`tests/regs`, `tests/feeder`, each a `run.sh`) are not part of `make ci`.
