Release 1.2
===========

Release 1.2 is commit df61554, tagged ``v1.2``. It adds the repeaters of
the arms' buses and of the partitions' far outputs, the placement margins
and the routed repair's port hold margin, spine joining and faster
threshold voltages (``runs/top-fifth-pass.rst``). The partition and its RTL
are those of release 1.1.

``make signoff`` ran once, from a clean checkout of 4035424 on an empty
build folder, at the flow's 8 threads and sign-off's 8 cores, and took
105.6 minutes. At 21:23, while the partition's sign-off was running and
before the top's began, the checkout was fast-forwarded to df61554, whose
only change is the removal of the top's slack row from ``signoff/pending``;
no input of the flow changed. The run ended in
``signoff: 5 passed, 4 failed``: the top's flow stage (its extraction
stops on 25 faults of the layout, so the top has no SPEF), the top's
sign-off, flat timing and the targets check. The scan shift through every
chain of both levels and the four-state reset check passed.

The partition passed again (27 checks, +51.8 ps setup, +9.0 ps hold,
12.118 mW). The top ended in SIGNOFF OPEN, with every check that fails
covered by its pending row::

    SIGNOFF OPEN mce_top (not signed off): 25 passed; open: routing, drc, lvs, electrical

================================ ============ ============ ============
Figure                           Release 1.0  Release 1.1  Release 1.2
================================ ============ ============ ============
router violations at sign-off    11,414       1,481        38
DRC markers beyond stock blocks  1,754        286          2
LVS shorts                       756          264          11
pins over the slew limit at SS   1,849        1,520        268
setup at SS                      -40.9 ps     +16.1 ps     +25.8 ps
hold at FF                       +9.4 ps      -1.6 ps      +10.1 ps
register clock slew at TT        60.173 ps    37.4 ps      40.5 ps
port skew, ``clk`` at SS         21.4 ps      22.8 ps      12.5 ps
static drop, VDD / VSS           1.80% /      1.792% / -   1.795% /
                                 1.65%                     1.648%
top power at TT, workload        -            211.3 mW     212.3 mW
top cell area                    -            11,682 um2   12,219 um2
================================ ============ ============ ============

The DRC deck ran on 345 of the die's 1,722 windows, as sign-off draws
them. The worst slew, 0.492 ns at a bus repeater's input, and most of the
others are on the scan enable of the north spine's bus registers and on
logic that partition outputs drive straight. Summary lines are in
``runs/signoff/mce_tile.txt`` and ``runs/signoff/mce_top.txt``, figures in
``runs/signoff.csv``. A dash is a figure that the release's record does not
give.
