Top fifth pass: repeaters along the arms
========================================

Release 1.1 (7009155) left the top's route with 1,481 violations at
sign-off, 1,520 pins over their slew limit at SS and one hold miss of
1.6 ps on a scan input. This pass read where those came from on the release
layout and changed the placement of the arms' long nets and the routed
repair. Every run starts from the synthesis and partition of release 1.1.
Runs F and I ran at the flow's 8 threads, G and H at 4 and 6; the figures
of different thread counts are not the same draw.

What the release layout showed
------------------------------

* Bus nets. Each bus register drove all four partitions of its arm through
  one BUFx12f beside it, on one protected net. The router gave that net a
  branch to each pin: the net of bit 303 of the north arm ran 186 um on M6
  and 328 um on M7 from x = 209 um to pins at x = 32 and 131 um, and carried
  87 fF. Sign-off read 259 ps of wire delay and 0.776 ns of slew at the far
  pins against the partition's 0.32 ns limit. 862 of the 1,520 slew faults
  were partition bus pins.
* Channel cells. The north channel held its cells between x = 100 and
  200 um at 45 to 66% of its rows, and less than 7% west of x = 100 um.
  Between x = 80 and 140 um stood 539 buffers that repair had put on the
  ``pk_data`` and ``pk_hdr_plane`` outputs of partitions 2 and 6, among
  the bus registers, and the north channel's route faults gathered at
  x = 100 to 130 and 160 to 170 um.
* Other slew faults. 149 scan enable pins of the north spine's registers
  and about 300 logic pins fed from partition outputs were over the limit
  after routing, though repair at placement had met the limit on its own
  estimate; global routing already read 2,062 faults.
* Hold. The flow loads both corners in one session, so the ports' budgets
  (``at_mean_arrival``) counted from a register that is nearest the mean
  at both corners; sign-off, one corner at a time, took another, whose
  clock arrived 17.5 ps earlier at FF. Scan inputs into the partitions met
  hold by 15 to 20 ps in the flow and by -1.6 to 2.2 ps at sign-off.

Runs
----

========================================== ======== ============ =========== ================ ============
Change                                     Run      Global route Slew faults Detailed route   Slew faults
                                                    WNS (ps)     at global   (besides the     after
                                                                 route       notch's 2,219)   routing
========================================== ======== ============ =========== ================ ============
release 1.1                                7009155  -122.0       2,062       1,482            1,566
a repeater for the far pair at its pins,   F        -93.0        1,472       95               1,242
drivers beside the registers, repeaters at
partition outputs beyond 80 um, repair of
the design after global routing
repeaters at every pair beyond 40 um,      G        -101.1       1,403       stopped          -
chained outwards (BUFx8)
as G, the driver where the register's x    H        -22.7        656         112              415
meets the channel, placement's repair
with 30% slew and 20% load margins
as H, output repeaters beyond 50 um        I        -142.5       602         72               427
========================================== ======== ============ =========== ================ ============

Slew faults are pins over their limit in the flow's own timing at the
corner of the stage (global routes, then extraction). Repair of the design
after global routing ran 537 s in run F and was taken back whole (the
repair found no places for its cells), so it was dropped from the later runs. Run G was
stopped during detailed routing once run H, which contains it, was started.

Run I is the layout of commit ed480e7 and later: 1,264 bus drivers, 1,651
bus repeaters and 1,655 output repeaters, 68,655 cells before the routed
repair. Its setup after routing was +14.7 ps at SS and its hold -0.1 ps at
FF in the flow's timing.

The routed repair
-----------------

Each row starts from the routed layout of run F or I. The route column
gives the repair's detailed route less the notch's 2,219 markers; the slew
column gives pins over their limit after it.

==================================================== ====== ======== ======== ====== =====
Repair                                               Layout Setup at Hold at  Route  Slew
                                                            SS (ps)  FF (ps)         faults
==================================================== ====== ======== ======== ====== =====
hold repair, port buffers placed by the tool         F      -464.2   +5.1     96     1,345
as above, port buffers beside their endpoints        F      -458.2   +3.6     102    1,328
as above, new buffers joining the spine where they   F      +14.2    +5.6     59     1,242
stand
and stronger cells for the drivers of slew faults    I      +20.2    +10.1    2,155  171
  (three more router calls: 714)
faster threshold voltages for those drivers instead  I      +18.3    +10.2    67     300
==================================================== ====== ======== ======== ====== =====

The legaliser keeps cells that are not members of a spine out of its
region. Port buffers set beside a partition's pin in the channel were
pushed up to 218 um into the elbow, and a scan input then missed setup by
464 ps; once they joined the spine, none moved more than 7.4 um. Repair of
the design on the routed layout read 5,611 long wires and put 17,391
buffers into 13,807 nets, so that run was stopped. Stronger cells for the
drivers of slew faults moved those cells, and their nets, most of them
long, had to be routed again; faster threshold voltages keep footprint,
pins and wires. The last row is the routed repair of commit 4035424.

The router's own command for mending the markers left on a routed layout
took the release 1.1 layout from about 1,285 markers to 1,181, and on run
F's repaired layout it left 26 markers and the same 33 faults that stop
extraction; it is not in the flow.

What is left
------------

Besides the notch's markers, the repaired layout of run I keeps about 40
markers in the router's report, most of them shorts and spacing faults on
M3 to M7 in the east trunk (x = 289 to 314 um, y = 97 to 113 um) and M4
shorts where nets reach the pins of two stacked staging SRAMs at the line
where they abut (x = 242.7, 262.8, 293.8 and 313.8 um). Taking the wires of
the 42 nets in those markers off and routing them again, in a scratch run,
left 54 nets in markers and the router's count at 2,294 against 2,286.

The flow's own timing after the routed repair of run I, the layout of
release 1.2, counts 300 pins over the slew limit at SS (sign-off counts
268): 73 scan enables of the north spine's bus registers and 13 of its
plane registers, on long fanout nets; 39 data inputs of the north bus
registers; 46 logic pins fed straight from partition outputs, and 13 from
the output repeaters; 34 loads of one AND2x6 select; 21 bus repeater
inputs.
