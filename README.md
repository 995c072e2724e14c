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

![Routed partition mce_tile, 99.198 x 95.58 um, cells and wires up to M4](doc/pictures/mce_tile_routed.png)

The specification, interface, integration notes and design review table are
in `doc/` (reStructuredText). Run records are in `runs/`.

Status
------

Neither level is signed off. The partition has reached GDS and its hand-off
views, and a whole sign-off run was made on it. The top has a floorplan,
power grid and placement flow, and has not been routed. What is open is
listed in `signoff/pending` and below.

Targets and measured results
----------------------------

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Tile rate, no raw block | 32 cycles | 32.00 cycles | bench run workload, tile sign-off run, 920bede |
| Tile rate, all raw | 66 cycles | 65.00 cycles | bench run raw, tile sign-off run, 920bede |
| Partition setup at SS, 888 ps | 0 ps | +44 ps | tile sign-off run (layout before the routed repair), 920bede |
| Partition hold at FF | 0 ps | -0.13 fs before the routed repair; +9.0 ps by the flow after it, not yet signed off | tile sign-off run; ECO stage, 088b769 |
| Partition cells at synthesis | about 24,000 | 23,599 | tile sign-off run, 920bede |
| Top cells at synthesis (tiles and SRAMs as boxes) | about 18,000; sign-off limit 54,000 | 47,569 | top synthesis, 38e074f |
| Partition utilization, routed | 58% | 58.6% (over) | ECO stage of `runs/tile-first-route.rst`, 088b769 |
| SLVT share, partition | at most 35% | 11.3% | ECO stage, 088b769 |
| Static IR drop, partition | 1% (its share of 3%) | 0.13% | tile sign-off run, 920bede |
| Partition DRC | 0 | 0 in the 36 windows drawn | tile sign-off run, 920bede |
| Partition power at TT, workload | none | 12.56 mW | tile sign-off run, 920bede |
| Mutants caught, all / control | 85% / 70% | 96.7% / 95% | tile sign-off run, 920bede |
| Top placement, setup at SS | within about 5% of 888 ps | -754.7 ps, global-route overflow 429,390 tracks (unfenced bus spines) | `runs/top-first-groute.rst`, 9873ec5 |
| Top route, GDS, drop within 2% | | not reached | |

The tile sign-off run was `signoff run signoff/mce_tile.toml` on the routed
partition of the 99.198 x 95.58 um outline, before the routed hold repair.

Open items
----------

- The partition's netlist fails three bench runs (random1, random2, stall)
  when it starts from a random state, and sign-off's register-by-register
  comparison with the RTL finds 96 registers whose next states differ. Both
  are listed in `signoff/pending`.
- The top has not reached routing, so its sign-off run, flat timing across
  the hierarchy with routed parasitics at the top, the top's scan shift and
  its drop are not measured.
- RTL is not frozen, and the outline of the top is not frozen.

Building
--------

The flow is make-driven Tcl, one script a stage with a saved database each.
`make tile-final` takes the partition from RTL to GDS, LEF, Liberty at SS, TT
and FF (each written in a session of its own corner), netlist and SPEF in
`build/mce_tile/final/`. `make top-synth` and the targets in
`flow/top/top.mk` build the top. The project needs the ASAP7 platform of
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
