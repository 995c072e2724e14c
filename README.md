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

Status
------

The partition `mce_tile` is signed off: its whole sign-off run on the
99.198 x 97.20 um outline ends in SIGNOFF PASS (`runs/tile-signoff.rst`),
and was run again on the top's final RTL with the same result. The top
`mce_top` has reached GDS and is not signed off. It places at +64.0 ps of
setup slack at the slow corner, and its whole sign-off run passes timing at
every corner, the drop, the clocks and the RTL comparison. Both spine channels are short of tracks, so the detailed
route stops with some 63,000 router violations, and routing, DRC, LVS and
slews stay open (`runs/top-second-pass.rst`). Every miss is listed in
`signoff/pending`.

RTL freeze is declared at commit 0994e0d, with the
outlines: the partition at 99.198 x 97.20 um (9,642.05 um2) and the top's
L in a bounding box of 408.942 x 413.100 um (168,934 um2), which follows from
the partition and the 12 um channel limit. Later
RTL changes need a reason from a report, a review or a failing test, recorded
in `runs/`. Two were made to the top's RTL for reports of sign-off and of
placement, both recorded in `runs/top-second-pass.rst`; the partition's RTL
has not changed.

Targets and measured results
----------------------------

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Tile rate, no raw block | 32 cycles | 32.00 cycles | bench run workload, `runs/tile-signoff.rst`, 9cbdb84 |
| Tile rate, all raw | 66 cycles | 65.00 cycles | bench run raw, `runs/tile-signoff.rst`, 9cbdb84 |
| Partition setup at SS, 888 ps | 0 ps | +53.9 ps | `runs/tile-signoff.rst`, 9cbdb84 |
| Partition hold at FF | 0 ps | +8.5 ps | `runs/tile-signoff.rst`, 9cbdb84 |
| Partition cells at synthesis | about 24,000 | 23,647 | `runs/tile-signoff.rst`, 9cbdb84 |
| Partition utilization, routed | 58% | 57.3% | `make check-targets` on the routed partition, 8f5b6d9 |
| Partition static IR drop | 1% | 0.145% | `runs/tile-signoff.rst`, 9cbdb84 |
| Partition DRC | none beyond a stock block's classes | passed in the 36 windows drawn | `runs/tile-signoff.rst`, 9cbdb84 |
| Partition power at TT, workload | none | 12.40 mW | `runs/tile-signoff.rst`, 9cbdb84 |
| Mutants caught, all / control (tile) | 85% / 70% | 29 of 30 / 20 of 20 | tile bench with mutants, fff87ce |
| Mutants caught, all / control (top) | 85% / 70% | 30 of 30 / 19 of 20 | whole sign-off run, cf5e0ed |
| Top line and branch coverage | none | 100% / 100% | top bench with coverage, fff87ce |
| Top cells at synthesis (tiles and SRAMs as boxes) | 18,000 estimated; 48,000 derived from 13,687 register bits at 3.49 cells each (specification, "Size"); sign-off's bar 54,000 | 47,573, over the estimate because the 4,096-bit packer window, the bus, spine and lane registers and staging's registers hold 10,926 bits, with the selects that load them | sign-off run at f285c35; synthesis at 6193b67 |
| Top setup at placement, SS, ideal clocks | about -44 ps | +64.0 ps | `runs/top-second-pass.rst`, 9db7969 |
| Top global route | no gcell edge short of tracks | 15,061 edges short | `runs/top-second-pass.rst`, cf5e0ed |
| Top setup at SS, 888 ps | 0 ps | +3.7 ps | `runs/top-second-pass.rst`, f285c35 |
| Top hold at FF | 0 ps | +6.0 ps | `runs/top-second-pass.rst`, f285c35 |
| Top DRC and LVS | none beyond a stock block's classes | fail: 62,705 router violations, 13,545 DRC markers, 364 shorts | `runs/top-second-pass.rst`, f285c35 |
| Top static IR drop | 2% | 1.80% VDD, 1.65% VSS, at the plane memories | `runs/top-second-pass.rst`, f285c35 |
| Top clock slew at registers | 60 ps | 58.0 ps | `runs/top-second-pass.rst`, f285c35 |
| Channels between partitions | at most 12 um | 11.880 um | `make check-targets`, cf5e0ed |
| SLVT share, partition / top / all | at most 35% | 12.6% / 12.5% / 12.6% | `make check-targets`, cf5e0ed |
| Scan shift through every chain | every chain | 8 of 8 (tile), 81 of 81 (top) | `make check-scan-tile-routed`, `make check-scan-top` |

Figures that rest on the SRAMs' typical-only model or on the tile's timing
views at the top are estimates.

Open items
----------

- Both of the top's spine channels are short of tracks. Each arm's bus and
  lane bits, some 1,300 nets, must pass its 12 um channel or reach it from
  M6 over the partitions through M7, and every partition pin lies on the
  channel's edge. Global routing leaves 8,000 to 15,000 gcell edges short of
  tracks, and the router, even when allowed 64 passes, stops by itself with
  over 100,000 violations. The fix is a change to the floorplan, the
  partition's pin edge or the arm buses (`runs/top-second-pass.rst`).
- With the route unfinished, 1,163 pins are over the slew limit, the worst
  on the north bus spine's scan enable.
- The flow cannot extract the top's parasitics while its layout has shorts,
  so flat timing across the hierarchy and the port clock targets are not
  measured by the own checks (sign-off's own port skew check passes).
- The top's RTL before and after its arrays were packed was not proved
  equivalent: the proof ran out of its budget twice (about 25 minutes each)
  with no counterexample. The bench, the mutants and sign-off's RTL and
  netlist comparisons pass on the new RTL.

Building
--------

The flow is make-driven Tcl, one script a stage with a saved database each.
`make tile-final` takes the partition from RTL to GDS, LEF, Liberty at SS, TT
and FF (each written in a session of its own corner), netlist and SPEF in
`build/mce_tile/final/`. `make top-final` takes the top from its synthesis
and the partition's views through placement, clock tree, routing and the
routed repair (`flow/top/top.mk`, databases in `build/top/`) to its DEF,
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
