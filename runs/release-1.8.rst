Release 1.8
===========

Release 1.8 is tagged ``v1.8``. Its RTL, scripts, constraints and cases are
those of efd68e9; the commits after it change documents and run records
only. The RTL is that of release 1.7. The top's ECO gains the stage
``spot`` (c1f22db, ``runs/top-eleventh-pass.rst``), which splits six slow
nets with a repeater each, and the top's testbench gains the case
``two_orders`` (980620c), which catches the packer's mutant 96. The
partition's RTL and layout are those of release 1.5.

Sign-off
--------

The top's sign-off (``make signoff-top``, 10 jobs) ran at efd68e9. Its
``make top-views`` ran the stage ``spot`` and the final stage again, since
ab14097 had changed a comment of ``flow/top/spot.tcl``, and gave the same
DEF as the build of c1f22db. The run ended::

    SIGNOFF PASS mce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check passes, among them routing (0 violations, 0 shorts, 0 of
81,203 signal nets open), LVS, DRC, the register comparison, equivalence,
the gate-level bench, setup and hold at every corner in both modes
(+48.1 ps at SS, +3.7 ps at FF), the clocks (register clock slew 41.7 ps,
port skew 9.3 ps at SS), power (213.3 mW at TT) and the drop (1.80%). The
electrical check finds no pin over the slew limit::

    slew/func/SS: 0 pins over; worst u_feeder.u_north_spine.bus_data_n[349]$_DFF_P_/D 0.3165 ns (at most 0.32)
    slew/func/TT: 0 pins over; worst u_tile2/rst_n 0.3018 ns (at most 0.3197)
    slew/func/FF: 0 pins over; worst u_tile2/rst_n 0.2995 ns (at most 0.3197)

The mutant check catches 30 of 30 of the full draw and 18 of 20 of the
control draw; the survivors are ``buffer_coded`` of the plane store (95)
and ``room_now`` of the packer (106), as ``tests/cases/README.rst`` gives.

A first run at ab14097, before ``two_orders``, had ended in SIGNOFF PASS as
well, with the same layout figures and 17 of 20 control mutants caught.

The partition's sign-off (``make signoff-tile``) ran again on the views of
release 1.5 and ended::

    SIGNOFF PASS mce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with +51.8 ps of setup at SS and +9.0 ps of hold at FF.

================================ ============ ============ ============
Figure                           Release 1.5  Release 1.7  Release 1.8
================================ ============ ============ ============
top sign-off                     OPEN         FAIL         PASS
pins over the slew limit at SS   4            5            0
worst slew at SS                 0.335 ns     0.359 ns     0.3165 ns
router violations, LVS shorts    0, 0         0, 0         0, 0
setup at SS                      +33.3 ps     +48.0 ps     +48.1 ps
hold at FF                       +5.8 ps      +6.1 ps      +3.7 ps
static drop, worst rail          1.797%       1.80%        1.80%
top power at TT, workload        211.4 mW     213.3 mW     213.3 mW
top placed cells                 70,565       74,674       74,680
register clock slew              53.2 ps      41.6 ps      41.7 ps
port skew at SS, clk             18.8 ps      9.2 ps       9.3 ps
control mutants caught (top)     17 of 20     17 of 20     18 of 20
================================ ============ ============ ============

Own checks
----------

The own checks ran on the final views of this session's build:

============================== ======= ==============================================
Check                          Result  Note
============================== ======= ==============================================
scan shift, partition (routed) pass    8 of 8 chains
scan shift, top                pass    81 of 81 chains
reset, four-state              pass    none of 169 signals unknown
mutant proofs                  pass    ``tail_phase``, ``buffer_coded`` and the
                                       plane order proof
flat timing                    pass    setup +19.8 ps at SS and hold +4.5 ps at FF in
                                       mode ``func``, both modes
targets                        pass    SLVT 8.9 / 10.4 / 9.2%, partition utilization
                                       57.1%, channels 11.880 um, port clocks within
                                       44.4 ps of the mean at SS and FF
============================== ======= ==============================================

Rebuild from a clean clone
--------------------------

``make top-final`` in a clean clone of ab14097 (whose scripts, RTL and
constraints are those of efd68e9), with a build folder of its own, ran
every stage from synthesis: the partition's flow, the base layout of
71d5bbc's packer and the ECO's stages ``patch``, ``clean`` and ``spot``. It
took 167 minutes beside the sign-off runs. The partition's GDS, LEF and
SS Liberty, the top's synthesized netlist and its final DEF, netlist and
GDS are byte for byte those of the build that sign-off read.

Hand-off
--------

``make handoff`` ran at efd68e9, with this record's documents not yet
committed (its manifest reads ``efd68e9-dirty``), and took 40 minutes. It
wrote 28 views into ``build/handoff/``. All 12 comparisons of the port
times under the original and the written constraints (two levels, two
modes, three corners) passed, the largest difference 0.000977 ps against a
tolerance of 0.01 ps. The scan netlist now comes from the stage ``spot``.

The runs' summary lines are in ``runs/signoff/mce_top_efd68e9.txt`` and
``runs/signoff/mce_tile_efd68e9.txt``, and their figures in ``runs/signoff.csv``.
