Release 1.3
===========

Release 1.3 is commit 2635eab, tagged ``v1.3``. It turns the upper staging
bank of each stack over and stands it 72 nm off the lower one, keeps pins
clear of the grid's via pads, stands the east bus drivers of registers far
up the trunk halfway down to the channel, and cuts the spines' long scan
enable nets (``runs/top-sixth-pass.rst``). The partition and the RTL of
both levels are those of release 1.2.

``make signoff`` ran once, from a clean clone of 2635eab on an empty build
folder, at the flow's 8 threads and sign-off's 8 cores, and took 94.5
minutes. Two sign-off runs with ``--only`` on the same layout, built in
the working tree, and a local ``.ci/run`` ran beside it. The run ended in
``signoff: 9 passed, 1 failed``: the top's sign-off, which ends in SIGNOFF
OPEN. The top's flow now writes its SPEF, and flat timing across the
hierarchy and the targets check, the port clocks included, passed for the
first time. The scan shift through every chain of both levels, the
four-state reset check and the ``tail_phase`` mutant proof passed.

The partition passed again (27 checks, +51.8 ps setup, +9.0 ps hold,
12.118 mW). The top's routing, DRC and LVS checks pass; only its slews stay
open, covered by their pending row::

    SIGNOFF OPEN mce_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

================================ ============ ============ ============
Figure                           Release 1.1  Release 1.2  Release 1.3
================================ ============ ============ ============
router violations at sign-off    1,481        38           0
DRC markers beyond stock blocks  286          2            0
LVS shorts                       264          11           0
pins over the slew limit at SS   1,520        268          307
setup at SS                      +16.1 ps     +25.8 ps     +33.3 ps
hold at FF                       -1.6 ps      +10.1 ps     +5.8 ps
register clock slew at TT        37.4 ps      40.5 ps      53.1 ps
port skew, ``clk`` at SS         22.8 ps      12.5 ps      15.5 ps
static drop, VDD / VSS           1.792% / -   1.795% /     1.797% /
                                              1.648%       1.649%
top power at TT, workload        211.3 mW     212.3 mW     211.3 mW
top cell area                    11,682 um2   12,219 um2   12,149 um2
flat setup / hold at SS          -            -            +19.8 ps /
(``func``)                                                 +21.4 ps
flat hold at FF (``func``)       -            -            +7.1 ps
partition clock pins, worst      -            -            +41.4 ps
against the mean (SS, at most                              
44.4 ps)
================================ ============ ============ ============

The DRC deck ran on 345 of the die's 1,722 windows, as sign-off draws them,
and found 368,974 markers in the rules that stock blocks break, which are
not judged. The slews are now worse than release 1.2's by 39 pins: the
route that closes gave the east arm's drivers and the north spine's scan
enables other nets, and the north spine's long nets route two to three
times their placed length. The worst, 0.556 ns at a staging register's
scan input, is on such a net. The register clock slew rose to 53.1 ps
against its 60 ps limit, and hold at FF is thinner at +5.8 ps.

Summary lines are in ``runs/signoff/mce_tile.txt`` and
``runs/signoff/mce_top.txt``, figures in ``runs/signoff.csv``. The
partition clock pins' figure comes from ``make check-targets`` in the same
run. A dash is a figure that the release's record does not give.
