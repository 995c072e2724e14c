Release 1.7
===========

Release 1.7 is tagged ``v1.7``. Its RTL, scripts and constraints are those
of a700ce0; the commits after it change documents and run records only.
It forms the packer's tile release from known terms and declares the
packer's writer tags with ranges from 0 (102bb4d), and lays the top out as
an ECO on the layout of release 1.6 (3e0cd4f, ``runs/top-tenth-pass.rst``).
The partition's RTL and layout are those of release 1.5.

The steps of ``make signoff`` ran one by one in a single build folder that
began empty in this session: the partition's flow and sign-off (``make
tile-final``, ``make signoff-tile``), the base layout and the ECO (``make
top-final``, which runs ``make top-eco-base``), the top's sign-off (``make
signoff-top``) and the own checks. ``make signoff`` as one command, a
rebuild of the layout from a clean clone and ``make handoff`` were not run
for this release.

The partition's sign-off ended::

    SIGNOFF PASS mce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with the figures of release 1.5 (+51.8 ps setup at SS, +9.0 ps hold at FF).

The top's sign-off ended::

    SIGNOFF FAIL mce_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every check but ``electrical`` passes: routing (no router violation), LVS
(no short or open), DRC, the register comparison with the RTL, equivalence
with the synthesized netlist, the gate-level bench, setup and hold at every
corner in both modes (+48.0 ps at SS, +6.1 ps at FF), the clocks (register
clock slew 41.6 ps, port skew 9.3 ps at SS), parasitics, power (213.3 mW at
TT) and the drop (1.80%). The electrical check finds 5 pins over the 0.32 ns
slew limit at SS and 2 at TT and FF::

    fail slew/func/SS: 5 pins over; worst output1207/A 0.3589 ns (at most 0.32), u_feeder.u_north_spine.bus_data_n[378]$_DFF_P_/D 0.3422 ns (at most 0.32)
    fail slew/func/TT: 2 pins over; worst output1207/A 0.345 ns (at most 0.32), bus_repeater4660/A 0.3279 ns (at most 0.32)

The row ``mce_top:electrical`` was added to ``signoff/pending`` after this
run had started, and the run does not show it. With the row the verdict
would read SIGNOFF OPEN if sign-off takes it as its help says; no run was
made to show that.

================================ ============ ============ ============
Figure                           Release 1.5  Release 1.6  Release 1.7
================================ ============ ============ ============
pins over the slew limit at SS   4            9            5
worst slew at SS                 0.335 ns     0.464 ns     0.359 ns
router violations, LVS shorts    0, 0         1, 1         0, 0
register comparison              pass         90 differ    pass
setup at SS                      +33.3 ps     +10.8 ps     +48.0 ps
hold at FF                       +5.8 ps      +5.9 ps      +6.1 ps
static drop, worst rail          1.797%       1.797%       1.80%
top power at TT, workload        211.4 mW     213.3 mW     213.3 mW
top cells at synthesis           47,863       49,301       49,470
top placed cells                 70,565       74,668       74,674
register clock slew              53.2 ps      41.6 ps      41.6 ps
port skew at SS, clk             18.8 ps      9.3 ps       9.2 ps
clock insertion at SS, clk /     382 ps /     413 ps /     413 ps /
reg_clk                          63 ps        63 ps        63 ps
================================ ============ ============ ============

An earlier sign-off run of this session, on the same layout before the ECO
wrote the renamed registers' names with the escapes of the other
instances, passed the same checks but for ``parasitics`` (181 nets on the
renamed registers' pins without parasitics), ``power`` and ``ir`` (which
stopped on a name of the parasitics not found in the layout) and
``electrical`` (5 pins at SS, worst 0.359 ns). Commit a700ce0 writes
the names escaped; the layout is otherwise the same, wire for wire.

Own checks
----------

============================== ======= ==============================================
Check                          Result  Note
============================== ======= ==============================================
scan shift, partition (routed) pass    8 of 8 chains
scan shift, top                pass    81 of 81 chains
reset, four-state              pass    none of 169 signals unknown
mutant proofs                  pass    ``tail_phase``, ``buffer_coded`` and the
                                       plane order proof
flat timing                    pass    setup +19.8 ps at SS and hold +6.6 ps at FF in mode ``func``, both modes
targets                        pass    SLVT 8.9 / 10.4 / 9.2%, partition utilization
                                       57.1%, channels 11.880 um, port clocks within
                                       44.4 ps of the mean at SS and FF
============================== ======= ==============================================

The runs' summary lines are in ``runs/signoff/mce_top_a700ce0.txt`` and
``runs/signoff/mce_tile_a700ce0.txt``, and their figures in ``runs/signoff.csv``. A local
``.ci/run`` from a clean clone of a700ce0, with an empty home and a clean
environment, ended in ``ci: 9 passed, 0 failed``.
