Release 1.5
===========

Release 1.5 is commit 67ab70b, tagged ``v1.5``. It changes only the top's
slew repair on the routed layout: the routed repair makes four passes, of
which the third and fourth keep the nets that they route again to M6 and
M7, and the fourth also quickens protected drivers and strengthens buffers;
a new stage after it gives each remaining slow net's driver a faster
threshold voltage and the strongest cell of its family
(``runs/top-eighth-pass.rst``). The RTL of both levels, the partition and
the top's layout up to the detailed route are those of release 1.4.

The steps of ``make signoff`` ran one by one in the working tree at
67ab70b, in the build folder of release 1.4, at the flow's 8 threads: the
partition and the top were rebuilt from the floorplan, since the new hook
of the place-and-route tool enters every stage's digest, and the partition's
views and sign-off figures came out as in release 1.4. ``make signoff-tile``
(6 cores), ``check-scan-tile-routed``, ``check-reset-x`` and
``check-mutant-proofs`` ran while the top's routed repair was running;
``make top-final``, then ``signoff-top`` (8 cores) beside
``check-scan-top``, ``check-flat-timing`` and ``check-targets``. Each step
is a target of ``make signoff``; ``make signoff`` itself, which runs them
in turn, was not run, nor ``.ci/run`` on this commit.

======================== ====================================== =========
Step                     Result                                 Time
======================== ====================================== =========
signoff-tile             SIGNOFF PASS mce_tile, 27 passed       862 s
check-scan-tile-routed   SCAN PASS, 8 chains                    3 s
check-reset-x            RESET X PASS, 169 signals              < 1 s
check-mutant-proofs      passed                                 316 s
top-final                DEF, netlist, GDS, SPEF of 3 corners   -
check-scan-top           SCAN PASS, 81 chains                   6 s
check-flat-timing        FLAT TIMING PASS                       61 s
check-targets            TARGETS PASS                           10 s
signoff-top              SIGNOFF OPEN mce_top, 28 passed;       3,596 s
                         electrical open
======================== ====================================== =========

The top's sign-off ended::

    SIGNOFF OPEN mce_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Only the slews are open: 4 pins over the 0.32 ns limit at SS and 1 at TT,
none at FF, covered by the pending row. The signoff-top target fails on
SIGNOFF OPEN, as it should. Routing (0 router violations), DRC, LVS,
clocks, drop, slack in both modes at every corner and the rest pass.

================================ ============ ============
Figure                           Release 1.4  Release 1.5
================================ ============ ============
pins over the slew limit at SS   46           4
pins over the slew limit at TT   36           1
pins over the slew limit at FF   39           0
worst slew at SS                 0.635 ns     0.335 ns
setup at SS                      +33.3 ps     +33.3 ps
hold at FF                       +5.8 ps      +5.8 ps
static drop, VDD / VSS           1.80% /      1.797% /
                                 1.65%        1.649%
top power at TT, workload        211.3 mW     211.4 mW
top cells / cell area            70,558 /     70,565 /
                                 12,163 um2   12,166 um2
register clock slew at TT        -            53.2 ps
port skew at SS, clk             -            18.8 ps
clock insertion at SS, clk /     -            382 ps /
reg_clk                                       63 ps
flat setup at SS / hold at FF    +19.8 ps /   +19.8 ps /
(``func``)                       +7.1 ps      +7.1 ps
partition clock pins, worst      +42.6 ps     +43.8 ps
against the mean (SS, at most
44.4 ps)
================================ ============ ============

The four pins are ``_055564_/B`` (0.335 ns), ``_055624_/B``, ``bus_repeater2327/A``
and ``u_feeder.u_north_spine.bus_data_n[385]``'s D input, the last three
within 7 ps of the limit; the flow's own timing after the last stage read
the same four. The partition clock pins came 1.2 ps nearer their limit. The
partition's figures in ``runs/signoff.csv`` did not change.

After this run, commit 1007a21 runs the last slew repair three times, each
round a stage of its own. Run on this layout as trials, the second round
took the flow's count at SS from 4 to 1, and the third, with one swap of
threshold voltage and no new route, to none, with setup and hold unchanged
(``runs/top-eighth-pass.rst``, runs Y and Z). Sign-off of that layout was
started in a build folder of its own at the end of the session and is not
recorded here.

Summary lines are in ``runs/signoff/mce_tile.txt`` and
``runs/signoff/mce_top.txt`` (release 1.4's are kept with its commit in
their names), figures in ``runs/signoff.csv``.
