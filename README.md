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
99.198 x 97.20 um outline ends in SIGNOFF PASS (`runs/tile-signoff.rst`).
The top `mce_top` has reached GDS, and is not signed off. Its global route
leaves the north arm's spine channel short of tracks, so the detailed route
was stopped with some 175,000 violations, and its whole sign-off run misses
setup by 301 ps at the slow corner (`runs/top-signoff.rst`). Every miss is
listed in `signoff/pending`.

RTL freeze is declared at commit 0994e0d, the last change to `rtl/`, with the
outlines: the partition at 99.198 x 97.20 um (9,642.05 um2) and the top's
L in a bounding box of 408.942 x 413.100 um (168,934 um2), which follows from
the partition and the 12 um channel limit. Later
RTL changes need a reason from a report, a review or a failing test, recorded
in `runs/`.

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
| Mutants caught, all / control (top) | 85% / 70% | 30 of 30 / 17 of 20 | top bench with mutants, fff87ce |
| Top line and branch coverage | none | 100% / 100% | top bench with coverage, fff87ce |
| Top cells at synthesis (tiles and SRAMs as boxes) | 1.5 times the 36,000 planned | 48,077 | `runs/top-signoff.rst`, ba19056 |
| Top global route | no gcell edge short of tracks | 12,955 edges short | `runs/top-first-pass.rst`, ba19056 |
| Top setup at SS, 888 ps | 0 ps | -301 ps | `runs/top-signoff.rst`, ba19056 |
| Top hold at FF | 0 ps | -23 ps | `runs/top-signoff.rst`, ba19056 |
| Top DRC and LVS | none beyond a stock block's classes | fail: 174,996 router violations, 762 shorts, 1 open | `runs/top-signoff.rst`, ba19056 |
| Top static IR drop | 2% | 3.22% VDD, 2.71% VSS, at the plane memories | `runs/top-signoff.rst`, ba19056 |
| Top clock slew at registers | 60 ps | 167 ps | `runs/top-signoff.rst`, ba19056 |
| Channels between partitions | at most 12 um | 11.880 um | `make check-targets`, ba19056 |
| SLVT share, partition / top / all | at most 35% | 12.6% / 11.1% / 12.3% | `make check-targets`, ba19056 |
| Scan shift through every chain | every chain | 8 of 8 (tile), 81 of 81 (top) | `make check-scan-tile-routed`, `make check-scan-top` |

Figures that rest on the SRAMs' typical-only model or on the tile's timing
views at the top are estimates.

Open items
----------

- The top's north spine channel: global routing leaves 12,955 gcell edges
  short of tracks, most of them in the channel under tile 0's bus pins
  (`runs/top-spines-place.rst`, `runs/top-first-pass.rst`).
- The top's registers' clocks spread over about 120 ps at SS, and setup
  misses by 301 ps, mostly from the north packer spine's header select to the
  plane store.
- The top's drop is 3.2% at the plane memories, over its 2% share.
- Sign-off's RTL reader keeps 44 of the top's register arrays as memories and
  stops, so the top's RTL-to-netlist comparison has not run.
- The flow cannot extract the top's parasitics while its layout has shorts,
  so flat timing across the hierarchy and the port clock targets are not
  measured.

Building
--------

The flow is make-driven Tcl, one script a stage with a saved database each.
`make tile-final` takes the partition from RTL to GDS, LEF, Liberty at SS, TT
and FF (each written in a session of its own corner), netlist and SPEF in
`build/mce_tile/final/`. `make top-final` takes the top from its synthesis
and the partition's views through placement, clock tree, routing and the
routed repair (`flow/top/top.mk`, databases in `build/top/`) to its DEF,
netlist, GDS and SPEF in `build/mce_top/final/`. `make top-routed-picture`
draws the routed top. The project needs the ASAP7 platform of
OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, Python 3, and the synthesis,
place-and-route, equivalence and simulation tools named in `tools/README.rst`,
which also says which tool runs each step.

The project's sign-off is the `signoff` command, which must be installed:
`signoff run signoff/mce_tile.toml` and `signoff run signoff/mce_top.toml`.
Only its SIGNOFF PASS counts as signed off.

Testing
-------

The test command is `.ci/run`, which installs what it needs and runs
`make ci`: the reference model's tests, the top-level bench with mutants and
coverage at both levels, the partition's flow to placement with its
equivalence check, the early sign-off checks of both levels, and the
floorplan and scan check with its failing case. Own checks that sign-off does
not make are described in `checks/README.rst`.
