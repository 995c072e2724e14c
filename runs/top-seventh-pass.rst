Top seventh pass: slews on the routed layout
============================================

Release 1.3 (2635eab) left only the top's slews open: sign-off counted 307
pins over the 320 ps limit at SS, and the flow's own timing after the routed
repair 353. Rebuilt from an empty build folder at commit f29ea87 on another
machine, the flow gave the same figures at every stage (global route WNS
+11.4 ps with 595 slew faults and no edge short, routed repair +25.5 ps
setup, +7.1 ps hold, 70,446 cells, 353 pins), and every run below starts
from that layout.

Causes
------

A script read each pin over the limit at SS on the repaired layout (317 of
the 353; the rest are at FF) with its net's driver, fanout, pin span and
routed length by layer.

========================================= ====== ==== =========================
Class                                     Pins   Nets Example
========================================= ====== ==== =========================
scan enable leaves of the north spine     113    7    30 pins over 179 um, 276 um
                                                      of wire, 0.53 ns from a
                                                      BUFx16f
pins 100 um or more apart                 144    105  staging register at
                                                      x = 200 um to a north bus
                                                      register at x = 95 um,
                                                      295 um of wire
pins 60 to 100 um apart                   28     23
pins less than 60 um apart                32     13   ``u_tile3/pk_data[131]``,
                                                      19 um apart, 169 um of
                                                      wire
========================================= ====== ==== =========================

The wire, not the driver, sets these slews. A net that runs along a channel
climbs onto M6 and M7 over the partitions and drops back to its pins, so
the staging register's net above has 96 um of M7 and 112 um of M6 for
107 um along the channel. The global route also sends nets round full gcells
over a partition: ``u_tile3/pk_data[131]`` runs down M7 from y = 97 um to
y = 31 um over partition 3, back up the gap beside it on M3, and into the
channel. The scan enable leaves come from placement's repair, whose clusters
span the channel's west half.

Runs
----

============================================================= ============ ======== ======== ===========
Change                                                        Stage        Setup    Route    Pins over
                                                                           (ps)     faults   the limit
============================================================= ============ ======== ======== ===========
none (f29ea87)                                                routed       +25.5    0        353
                                                              repair
A: scan enable tree per spine at placement, leaves of 16      route        -74.9    0        516 after
registers within 20 um, 620 buffers                                                          routing
                                                                                             (440 before)
B: repair of the design on global routes, nets over 288 ps    global       -956.6   -        -
only                                                          route        before
                                                                           repair
C: one repeater halfway on each net of 60 um or more over     global       -154.2   47 edges 831 at
288 ps on global routes (489)                                 route                 short    global route
D: routed repair, scan enable nets split, 125 long nets given routed       -        3,446    -
a repeater halfway                                            repair
E: routed repair, scan enable nets split                      routed       -336.6   0        218
                                                              repair       (scan
                                                                           enable)
F: as E, every other slow net routed again under a wide rule  routed       +25.5    0        91
                                                              repair
G: as F, a second pass with repeaters on nets over 80 um (30) routed       +25.5    1,332    88
                                                              repair
H: as F in two passes, without the wide rule                  routed       +25.5    2,173    35
                                                              repair
I: as F in two passes                                         routed       +25.5    0        49
                                                              repair
J: as F in three passes                                       routed       +25.5    42       51
                                                              repair
K: as I, then a third pass with repeaters on the 11 nets      routed       +25.5    3        54
farther than 80 um from their driver, 29 routed again         repair
============================================================= ============ ======== ======== ===========

Route faults are the router's violations besides the notch's 2,219, or
gcell edges short of tracks at global route. Setup is the flow's at SS, with
the scan enable held constant as in sign-off's modes from run E on; run E
also shows it at the core clock, at which the flow times the scan enable,
where the split's extra levels miss by 336.6 ps. Hold at FF stayed at
+7.1 to +7.3 ps in every routed repair.

Runs A to C change the layout before routing, and each moved timing and
slews elsewhere far more than it mended. In run A the scan enable pins left
the global route's faults, but the data inputs over the limit rose from 140
to 165, and setup at the clock stage came out at -178.4 ps against -39.3 ps.
Run B put 5,595 buffers into 1,927 nets and run C 489 repeaters, after
which the setup repair added 14,810 buffers. All three were stopped.

Runs D to K change only the routed layout. A repeater's nets are routed
again in channels that are already full, and the route does not close
(runs D, G and K). In run D the repair's own scan enable buffers, which
stand above the pocket, joined the north spine once their loads were new
buffers in it, and the placement check failed on seven of them; a cell that
stood outside the spines now stays out.

Routing a slow net again, once the rest of the layout is routed, gives it a
shorter path: in run F the 142 nets so treated took the count from 218 to
91. The wide rule (double width on M4 to M7) is not drawn: the router writes
those wires at the least width and says so in its log (``tools/log_excerpts.rst``), so the rule only
changes how the nets are routed. Without it the first pass left the route at
4,718 violations (run H), with it the route closed in both passes (run I).
Run I is the routed repair of commit 7701a75, whose sign-off counts 46 pins
over the limit at SS (``runs/release-1.4.rst``).

What is left
------------

Of the 49 pins over the limit at SS after run I, 18 are the header-plane
logic's inputs in the elbow driven by ``plane_n`` registers of the north
packer spine at x = 60 to 100 um, and 17 are north bus registers' data and
scan inputs driven by staging registers at the channel's mouth. Both kinds
are nets of two pins about 130 to 180 um apart, with 200 to 430 um of wire,
from SDFHx4 cells, the strongest scan flip-flops of the kit. The rest are 4
pins on partition output repeaters, 3 on bus registers, 2 on bus drivers
and 5 on other nets. The worst, 0.655 ns at the B input of ``_055584_``
from ``plane_n[29]``, is worse than release 1.3's worst (0.556 ns), because
that net's new route is longer. Placing those registers nearer the elbow,
or a repeater on each of these nets before routing, would take the wire
away; neither was run.
