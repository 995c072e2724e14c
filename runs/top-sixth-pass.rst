Top sixth pass: the last route faults
=====================================

Release 1.2 (df61554) left 67 markers in the routed repair's report
besides the notch's 2,219, and the flow's extraction stopped on the faults
among them, so the top had no SPEF. Rebuilt from a clean build folder at
commit dc6afd1, the flow gave the same layout (setup +18.3 ps, hold
+10.2 ps, 300 pins over the slew limit at SS), and its markers fell into
three classes, each at one cause.

Causes
------

* West edge scan pins, 32 markers. The partition scan chains of the north
  arm leave on M4 at the die's west edge. The grid's VSS strap on M5 at
  x = 0.24 to 0.36 um drops a via stack onto every VSS rail, with an M4 pad
  at x = 0.248 to 0.352 um. The pin placer counted strap wires but no via, so
  pins stood against the pads and the router shorted five of them to VSS
  (the LVS shorts of ``scan_in[55]``, ``scan_out[0]`` and ``scan_out[20]``).
* Stacked staging banks, 12 markers. Each bank's M4 obstruction covers the
  whole macro and counts as wide metal, which wants 72 nm of spacing. The
  upper bank's ``rd_out[0]`` stands 48 nm above its own edge, so with the
  banks abutted it stood 48 nm from the lower bank's obstruction, and the
  router left a short or spacing fault there on all four stacks.
* East trunk, 22 markers. 426 of the east arm's 640 BUFx12f bus drivers
  stood in a 16 x 17 um window where the trunk meets the channel, because
  each driver stood at its register's x on the line of the partition pins,
  and 400 of the registers stand up the trunk. That window's rows were full,
  and the M2 and M3 faults stood in it, with M6 and M7 shorts over the
  corner of partition 1 beside it.

The last marker was one M7 short in the north channel at x = 158 um.

Runs
----

Each run starts from the synthesis and partition of release 1.2 and goes
through the routed repair. The router and placer gave byte-identical
layouts at 7 and 8 threads (the route database of run D and of commit
e1b5d91 at 8 threads compare equal), so runs at 7 threads stand for the
flow's 8.

=================================================== ===== ========= ======== ======== ======== ===== ======
Change                                              Run   Global    Slew at  Markers  Markers  Slew  Setup /
                                                          route WNS global   after    after    after hold
                                                          (ps)      route    routing  repair   repair (ps)
=================================================== ===== ========= ======== ======== ======== ===== ======
release 1.2 rebuilt                                 base  -142.5    602      72       67       300   +18.3 /
                                                                                                       +10.2
via pads kept clear by pins; upper banks turned     A     -40.3     1,005    4        4        627   +16.9 /
over, 24 nm above the lower ones; east drivers                                                         +4.0
beside their registers up the trunk
as A, the banks 72 nm apart                         B     -85.0     750      0        0        517   +18.1 /
                                                                                                       +4.6
as B, every input net of a spine register longer    C     -280.0    -        5,942    -        -     -
than 50 um cut to 50 um (1,328 nets, 1,741                                                             
buffers)
as B, east drivers halfway down to the channel;     D     +11.4     595      0        0        353   +25.5 /
spine scan enable nets cut to 40 um                                                                    +7.1
=================================================== ===== ========= ======== ======== ======== ===== ======

Markers exclude the notch's 2,219, which lie between the ports at the
notch and the notch itself. The slew columns count pins over their limit
in the flow's own timing at SS. Run A's four markers were spacing faults
between the two banks' obstructions, 24 nm apart; at 72 nm both the
obstructions and the turned bank's pins, which then fall on the M4 tracks,
are clean. Run C left 28 global route edges short of tracks, and its
detailed route stopped after six passes. In run B, 170 partition and
repeater pins of the east arm broke the slew limit, on driver nets of 250
to 470 um from up the trunk; halfway down, in run D, that class is gone.

Run D is commit e1b5d91. Its scan enable cut found 13 nets longer than
40 um and put 18 buffers in; 44 such nets stood at the end of placement,
so most scan enable nets grow after the cut, and 118 scan enable pins of
the north spine stay over the limit after the routed repair.

Tried and not kept
------------------

* Every scan enable net over 40 um and every data net from outside a spine
  over 100 um, cut at the end of placement (140 nets, 1,214 buffers). The
  global route read 623 slew faults against run D's 595, and its detailed
  route stood at 1,862 markers when it was stopped.
* The router's own repair of timing and limits on extracted parasitics
  (not in the flow), from run A's repaired layout. Its first round put
  6,464 buffers where wires went round, its route left 57,569 more
  markers, and it put 25,889 cells back; its second round was undone. It
  was stopped.
* A buffer halfway along each net still over its slew limit after the
  faster threshold voltages, on run D's routed layout (145 nets). The
  repair's route stopped at 4,669 markers, most over partition 0, and its
  placement check failed.

What is left
------------

The routed repair of commit e1b5d91 leaves no marker outside the notch.
Of its 353 pins over the slew limit at SS, 118 are scan enables and 44
data inputs of the north spine's registers, 67 are fed from partition
outputs through output repeaters or straight from the partition, 25 are
data inputs of the north header plane's logic from ``plane_n`` registers,
and the rest are scattered. The long nets in both arms route two to three
times their placed length: the source repeater nets over the limit average
104 um between pins and 290 um of wire.
