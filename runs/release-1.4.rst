Release 1.4
===========

Release 1.4 is commit 7701a75, tagged ``v1.4``. It changes only the top's
routed repair, which now splits slow scan enable nets over their loads and
routes the other slow nets again after the rest, in two passes
(``runs/top-seventh-pass.rst``). The RTL of both levels, the partition and
the top's layout up to the detailed route are those of release 1.3. The
top's ``buffer_coded`` mutant gained its proof in the same release.

``make signoff`` ran once, in the working tree at 7701a75, on the build
folder that began empty at f29ea87 earlier in the same session, at the
flow's 8 threads and sign-off's 8 cores. The partition and the top up to the
detailed route had been built there from f29ea87, whose scripts for those
stages 7701a75 leaves as they were, so the run found them current and redid
the routed repair and the top's views; the sign-off runs and the own checks
took about 80 minutes. A run from a clean clone of 7701a75 was started and
stopped after the partition's flow, to leave time to record this one. A
local ``.ci/run`` from a clean clone of 7701a75 with an empty home ended in
``ci: 9 passed, 0 failed``.

The run ended in ``signoff: 9 passed, 1 failed``: the top's sign-off, which
ends in SIGNOFF OPEN with only its slews open, covered by their pending
row::

    SIGNOFF OPEN mce_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The partition passed again (27 checks, +51.8 ps setup, +9.0 ps hold,
12.118 mW). The scan shift through every chain of both levels, the
four-state reset check, flat timing, the targets check and the mutant
proofs passed.

================================ ============ ============
Figure                           Release 1.3  Release 1.4
================================ ============ ============
pins over the slew limit at SS   307          46
pins over the slew limit at TT   229          36
pins over the slew limit at FF   234          39
worst slew at SS                 0.556 ns     0.635 ns
setup at SS                      +33.3 ps     +33.3 ps
hold at FF                       +5.8 ps      +5.8 ps
static drop, VDD / VSS           1.797% /     1.80% /
                                 1.649%       1.65%
top power at TT, workload        211.3 mW     211.3 mW
top cell area                    12,149 um2   12,163 um2
flat setup at SS / hold at FF    +19.8 ps /   +19.8 ps /
(``func``)                       +7.1 ps      +7.1 ps
partition clock pins, worst      +41.4 ps     +42.6 ps
against the mean (SS, at most
44.4 ps)
================================ ============ ============

The worst slew rose while the count fell: the new route of the net from
``u_north_pk_spine.plane_n[29]`` to the header-plane logic is longer. The
partition clock pins came 1.2 ps nearer their limit. Routing, DRC, LVS,
clocks and drop pass; their figures beyond the check's verdict were not read
from this run, and the README keeps release 1.3's register clock slew,
port skew and insertion.

Summary lines are in ``runs/signoff/mce_tile.txt`` and
``runs/signoff/mce_top.txt`` (release 1.3's are kept with its commit in
their names), figures in ``runs/signoff.csv``.
