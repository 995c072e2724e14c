Top eighth pass: slew on upper layers
=====================================

Release 1.4 (7701a75) left only the top's slews open: sign-off counted 46
pins over the 320 ps limit at SS, and the flow's own timing after the routed
repair 49. The runs below started from release 1.4's layout at the detailed
route, or after its routed repair, in the build folder that began empty at
f29ea87, except runs P and Q, which placed the top anew.

Causes
------

A script read the remaining pins with their nets' drivers, spans and routed
length by layer, and one net in full. ``plane_n[27]`` of the north packer
spine drives an OR2 at the elbow, 140 um away, from an SDFHx4, the kit's
strongest scan flip-flop: its new route was 236 um long and extracted at
5.6 kohm and 60 fF, about 24 ohm and 0.25 fF a micron, against 12 ohm a
micron for M6 alone in the platform's layer values. Its far pin read 0.50 ns.
The remaining nets are of this kind: two or three pins 80 to 180 um apart
along the north channel, routed over 1.5 to 3 times that, with 40 to 100 um
on M2 to M5 near their pins, where the resistance per micron is two to four
times that of M6 and M7, and 60 to 160 um of M7 up and down to free M6 tracks
over the partitions. About half are driven by the strongest flip-flop, the
others by buffers of placement's repair and by the protected bus drivers and
source repeaters, which the first pass of the repair leaves at their
threshold voltage.

Runs
----

============================================================= ========== ======== ======== ==========
Change                                                        Start      Setup    Route    Pins over
                                                                         (ps)     faults   the limit
============================================================= ========== ======== ======== ==========
L: routed repair, the nets routed again kept to M4 to M7      detailed   +25.5    0        52
with a greatest length of 1.2 times their span and 15 um,     route
in both passes
M: a third pass as L on release 1.4's repaired layout         repaired   +25.5    0        47
                                                              layout
N: a third pass kept to M6 and M7 on release 1.4's repaired   repaired   +25.5    0        34
layout                                                        layout
O: three passes, all kept to M6 and M7                        detailed   +25.5    1,277    8
                                                              route
P: placement: repair of the design with a greatest wire of    place      +30.7    0        613 after
80 um on register outputs longer than that, after the setup              at the   routing  routing
repair; 377 buffers, mostly BUFx2, protected                             route             (440)
Q: placement: a BUFx6f every 80 um on each register output    place      -125.8   -        -
longer than that (249 nets, 254 repeaters), protected                    at the
                                                                         route
R: three passes, the third kept to M6 and M7                  detailed   +25.5    0        26
                                                              route
S: a fourth pass on N's layout with a BUFx8 halfway on the    repaired   -        1,886    -
28 nets over 60 um, routed again                              layout
T: a fourth pass on R's layout: protected drivers quickened   repaired   +25.5    3        19
(11), buffers of slow nets made BUFx12f (8), the rest         layout
routed again on M6 and M7
T2: a further detailed route on T's layout                    T          +25.5    0        23 (all
                                                                                           corners)
W: the new last stage on T2's layout: slow drivers quickened  T2         +25.5    0        9 (all
(16, protected ones too) and given their family's strongest                                 corners)
cell (3), 5 nets routed again on M6 and M7
X: W's stage again on W's layout                              W          +25.5    0        21 (all
                                                                                           corners)
U: four passes, as R and T, with a second detailed route      detailed   +25.5    0        17 after
after the last, and W's stage (67ab70b)                       route                        the passes,
                                                                                           4 after
                                                                                           the stage
Y: W's stage again on U's layout                              U          +25.5    0        1
Z: W's stage again on Y's layout: one driver quickened,       Y          +25.5    0        0
nothing routed again
============================================================= ========== ======== ======== ==========

Route faults are the router's violations besides the 2,219 at the die's
notch, which no wire mends. Pins over the limit are at SS in the flow's
timing, with the scan enable held constant, except T2, whose count covers
all three corners. Hold at FF stayed at +7.1 to +7.2 ps in every routed
repair.

Keeping a net's new route to M6 and M7 takes most of the resistance out: in
run N, of release 1.4's 49 pins 34 remained, and in R, where the bound
applies in the third of three passes, 26. Applied in every pass (O), the
bound left the second pass's route open; M4 to M7 (L, M) gained nothing,
since the route still ran down M4 and M5 near its pins. The greatest length
that the bound also sets was not met on any of these nets (236 to 320 um for
spans of 135 to 160 um): free M6 tracks lie over the partitions, away from
the channel.

Runs P and Q cut the long register outputs at placement. In P the repair's
cuts were mostly of the smallest buffer, some beside their driver, and its
repeaters' own outputs made 37 of 613 pins over the limit after routing, 440
before, on the same detailed route's timing. In Q the repeaters were placed evenly on each net. Its first try
also cut clock gates' outputs, and the tree's insertion rose from 384 to
770 ps; with those left out, the clock stage's setup was +15.2 ps against
-39.3 ps, but with 4,141 hold buffers against 2,117, and the global route
came out at -74.2 ps, its worst path from a north spine register clocked
107 ps after its capture register, and the detailed route at -125.8 ps
setup and -363 ps hold.
Both were stopped; placement-stage changes move the tree and timing
elsewhere, as run A of the seventh pass did.

Run S adds to runs D, G and K of the seventh pass: repeaters on the routed
layout leave the route open, here with shorts on M6 and M7 around the
channel; a further call with 1,500 s left 1,131. In run T the
threshold voltage swaps keep the cells' wires, and 8 larger buffers and the
nets routed again left 3 violations, which a second call of the router
closed (T2): the router stops once its count falls slowly, and a further
call goes on from the wires it left.

In run W the swaps took the slow nets from 17 to 5 and the route stayed
closed; the pins left were on 9 nets of small drivers and of the strongest
flip-flop. A second round (X) took its 7 slow nets to 2, but one of the
cells it resized drives a scan enable net that was routed again, whose 16
leaves then read 0.40 ns, and 21 pins were over the limit; the stage runs
once.

Run U is the flow of commit 67ab70b: the routed repair in four passes, the
last with a second call of the router, and W's stage after it, rebuilt from
the floorplan in the build folder of release 1.4, with the partition rebuilt
beside it. Up to the detailed route and through the repair's first three
passes its figures equal those of release 1.4 and of run R (the same 7,794,
86 and 40 nets routed again in the first three passes), and its fourth pass
quickened and strengthened the same cells as run T. Its last stage
quickened 15 drivers and strengthened 6, and routed 6 nets again: the flow
counts 4 pins over the limit, the worst 0.351 ns at the B input of
``_055564_``, a header-plane input fed from a buffer of placement's repair,
with the route closed (the notch's 2,219 markers alone), setup +25.5 ps at
SS, hold +7.1 ps at FF and 70,527 cells of 12,164.5 um2. Its sign-off
(release 1.5, ``runs/release-1.5.rst``) counted the same 4 pins at SS, the
worst 0.335 ns, 1 at TT and none at FF; every other check passed.

Runs Y and Z repeat the last stage on U's layout. Y quickened 2 drivers,
strengthened 1 and routed 3 nets again, which left one pin over the limit,
a bus register's D input at 0.330 ns; Z quickened its driver and changed
nothing else. Unlike run X, neither rerouted a scan enable net. Commit
1007a21 makes the stage three rounds.

Sign-off of the three rounds
----------------------------

At 1007a21 the top was built in a build folder of its own, copied from
release 1.5's up to the routed repair with the digests and dates, so that
``make top-final`` ran only the three rounds and the final views; they
reproduced runs U, Y and Z (4, 1 and no pins over the limit in the flow's
timing; route closed; setup +25.5 ps, hold +7.1 ps). ``check-scan-top``,
``check-flat-timing`` (setup +19.8 ps at SS, hold +7.1 ps at FF) and
``check-targets`` (partition clock pins within 43.9 ps of the mean at SS
against 44.4 ps) passed there. A first ``make signoff-top`` was stopped
once its electrical check had found every slew and capacitance item met and
failed only on the pending row, which f037537 removes. ``make signoff-top``
at f037537 then ran in full (3,685 s, ``runs/signoff/mce_top_f037537.txt``)::

    SIGNOFF FAIL mce_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
            fail mce_tile: no run of its own has judged this GDS; see 'signoff help levels'

Every check of the layout passed: no pin over the slew limit at any corner,
the worst 0.3194 ns at SS at the B input of ``_055580_`` against 0.32 ns;
setup +33.3 ps at SS, hold +5.8 ps at FF, register clock slew 53.4 ps at TT,
port skew 18.8 ps at SS, drop 1.797%, 70,565 cells of 12,166.3 um2, routing,
DRC and LVS. ``levels`` failed because the partition's own sign-off ran in
release 1.5's build folder (on the same partition GDS, copied), not in this
one; for the same reason the run counted each partition's power as nothing
(114.4 mW for the top against 211.4 mW). ``make signoff-tile`` and then
``make signoff-top`` were started again in that folder at the end of the
session; their result is not recorded. The top is not signed off until one
run with the partition's own run beside it gives SIGNOFF PASS.
