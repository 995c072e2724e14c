Release 1.6
===========

Release 1.6 is tagged ``v1.6``. Its RTL, scripts and constraints are those
of 71d5bbc; the commits after it change documents and run records only. It changes the packer so that tiles without raw blocks run at
one per 32 cycles whatever the order of their block lengths (bf91fb5, with
dcdec9c and 1d5fd93 for timing), adds the bench runs that hold each such
tile to its period exactly, and lays the top out again from synthesis with
two fixes to the flow's handling of stray buffers and a fourth round of the
last slew repair (``runs/top-ninth-pass.rst``). The partition's RTL and
layout are those of release 1.5.

The steps of ``make signoff`` ran one by one in a single build folder that
began with the partition's build of this session and was laid out from the
top's synthesis: the partition's sign-off (``make signoff-tile``), the top's
flow (``make top-final``), the top's sign-off (``make signoff-top``) and
the own checks. The flow's last stage, which writes the top's parasitics,
failed, so ``make top-final`` ended in an error after writing the views that
sign-off reads. ``make signoff`` as one command and a rebuild of the layout
from a clean clone were not run. A local ``.ci/run`` from a clean clone of
02db822 with an empty home ended in ``ci: 9 passed, 0 failed``.

The partition's sign-off ended::

    SIGNOFF PASS mce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with the figures of release 1.5 (+51.8 ps setup at SS, +9.0 ps hold at FF,
12.12 mW); ``runs/signoff.csv`` did not change for it.

The top's sign-off ended::

    SIGNOFF FAIL mce_top (not signed off): 25 passed; failed: rtl, routing, lvs, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup and hold pass at every corner in both modes (+10.8 ps at SS, +5.9 ps
at FF), as do DRC, clocks (register clock slew 41.6 ps, port skew 9.3 ps at
SS), the drop (1.80%), the bench (16 of 16, with every checked tile of the
new runs at its period), the gate-level bench, coverage and the mutant
check (30 of 30, 17 of 20 control). The four failures:

- electrical: 9 pins over the 0.32 ns slew limit at SS, 6 at TT and 5 at
  FF, the worst 0.464 ns at the D input of
  ``u_feeder.u_north_spine.bus_data_n[131]``, whose net the fourth round of
  the last slew repair routed again;
- routing and LVS: one short on M6 between ``_014121_`` and ``_018661_`` at
  (296.94, 109.58) um;
- rtl: 90 of 13,924 registers' next states differ from the RTL and 6
  registers of the netlist have no partner, all in the packer's writer tags
  (``coded_tag_position``, declared ``[2:1][2:0][11:1]``, and
  ``issued_position``). The unmatched names are bit 11 of each writer's tag
  in the first stage, which reads as a different flattening of the
  ``[2:1]`` range by synthesis and by the check; this was not proved, and
  the gate-level bench on the final netlist passes.

================================ ============ ============
Figure                           Release 1.5  Release 1.6
================================ ============ ============
pins over the slew limit at SS   4            9
worst slew at SS                 0.335 ns     0.464 ns
setup at SS                      +33.3 ps     +10.8 ps
hold at FF                       +5.8 ps      +5.9 ps
static drop, worst rail          1.797%       1.797%
top power at TT, workload        211.4 mW     213.3 mW
top cells at synthesis           47,863       49,301
top placed cells / cell area     70,565 /     74,668 /
                                 12,166 um2   12,622 um2
register clock slew              53.2 ps      41.6 ps
port skew at SS, clk             18.8 ps      9.3 ps
clock insertion at SS, clk /     382 ps /     413 ps /
reg_clk                          63 ps        63 ps
================================ ============ ============

Own checks
----------

============================== ======= ==============================================
Check                          Result  Note
============================== ======= ==============================================
scan shift, partition (routed) pass    8 of 8 chains
scan shift, top                pass    81 of 81 chains
reset, four-state              fail    ``u_packer.tile_release`` unknown after reset
mutant proofs                  pass    ``tail_phase`` and ``buffer_coded``
flat timing                    fail    the top's parasitics are missing
targets                        fail    SLVT 8.9 / 10.4 / 9.2%, partition utilization
                                       57.1% and channels 11.880 um pass; the port
                                       clock rows need flat timing's arrival tables
============================== ======= ==============================================

The reset check's failure comes from the packer's tile release, formed by
shifting a registered release bit by a registered partition that has no
reset: in four-state simulation the shift of 0 by an unknown amount is
unknown, though the release is 0 in two-state logic. Commit e56ef86 formed
it as an OR of matching bits, and the check then passed, but its netlist
placed and timed worse, and e5067b9 took it back
(``runs/top-ninth-pass.rst``).

The flow's final stage found two nets touching, ``_014121_`` and
``_018661_``, which sign-off's LVS reports as one short, and kept no
parasitics, so flat timing and the port clock targets were not measured.
