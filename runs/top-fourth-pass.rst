Top fourth pass: the cells of the spine channels
================================================

The third pass (``runs/top-third-pass.rst``) left the top's detailed route
at 10,969 violations after its first five rounds on the layout of release
1.0 (e819189), besides the 2,219 markers at the notch's pins that sign-off
does not count. This pass looked for the cause in the router's reports and
the netlist, and tried four changes, each judged by a detailed route of the
whole top at 8 threads. Every row starts from the partition of release 1.0
unless it says otherwise.

Where the faults are
--------------------

Of the release's 8,750 faults away from the notch, 4,094 lay in the north
spine channel, 1,200 in the east trunk, 1,145 in the east channel and about
2,300 over the partitions within 7 um of their pin edges. In the north
channel they were end-of-line and short faults on M4 (1,705) and M2
(1,166), between nets that end at partition pins and the buffers that
electrical repair put in the channel. The channel held 2,559 buffers and
inverters: 1,253 of them were on the nets of the bus registers, which
repair had split into two or three nets each, so that a bus bit ran twice
along the east half of the arm and each buffer climbed from M1 to the upper
layers among the spine cells. Placement found 4,985 slew and 5,993 wire
length faults and inserted 13,024 buffers in 6,766 nets::

    [INFO RSZ-0034] Found 4985 slew violations.
    [INFO RSZ-0037] Found 5993 long wires.
    [INFO RSZ-0038] Inserted 13024 buffers in 6766 nets.

Runs
----

=============================== ============ ================ =================
Change                          Commit       Global route     Detailed route,
                                                              first 5 rounds
=============================== ============ ================ =================
release 1.0                     e819189      3,135 / 1,507    10,969
partition pins 0.72 um deep     scratch      10,359 / 9,214   162,687
where no M5 strap runs below
fewer tracks on M2 to M4 in the scratch      3,753 / 1,737    12,845
channels and on M6 and M7 near
the pin edges
a strong driver for each bus    9be6950      1,349 / 1,647    8,497
bit
bus drivers and header planes   e8107b6      13,572 / 2,172   11,643
of facing partitions merged at
their pins, with the read
latency monitor
bus drivers with the read       7a0b695      946 / 601        4,834
latency monitor
=============================== ============ ================ =================

The global route column gives routing cell edges short of tracks on the
first route and on the route after setup repair. The detailed route column
gives the router's count after its first five rounds, the 2,219 markers at
the notch's pins included. Routes with more than 1,000 edges short stop
after six rounds, the flow's limit; the others go on to the router's full
passes. The last two rows start from the top's synthesis with the read
latency monitor (``READ_CYCLES``), which also maps the unchanged logic
differently, so their placements differ from the first rows' in more than
the change.

Deeper pins. Partition pins 0.72 um deep wherever no M5 strap of the
partition runs below the band (72% of them), 0.44 um elsewhere, kept every
strap whole, but the partition's own slack fell from +47.8 to +32.9 ps in
the flow and the top's global route tripled its shortage. The change was
dropped.

Track adjustments. Half of the tracks of M2 to M4 held back in both spine
regions and half of M6 and M7 in a 6 um band inside each pin edge moved
global routes over the partitions, but the detailed route ended worse, with
more faults on M2 and M4 in the north channel (1,416 and 2,022). The faults
there do not come from global routing using those layers: they come from
the nets that must come down to the channel's cells. The change was dropped.

Bus drivers. Each bus register that drives two or more partition pins gets a
BUFx12f beside it, and repair may neither resize the buffer nor buffer its
net, so that the bit passes all four partitions on one wire. Placement then
inserted 10,180 buffers in 5,521 nets, the north channel held 1,910
buffers, and the detailed route fell to 8,497. The east arm nearly closed:
the east channel went from 1,145 faults to 245, the trunk from 1,200 to 7,
and the east partitions' edges from about 1,000 to about 150. The north
channel kept 4,206, 1,995 of them between x = 150 and 170 um, and 675 of
those on nets from the partitions' header-plane pins.

Header planes. Each arm's header lane takes its plane from a four-way select
of the four partitions' planes, 448 inputs that gathered at the north
channel's header-plane pins of partitions 0 and 4. Facing partitions put
their pins at the same x, so e8107b6 ANDed the planes of each facing pair
with their select and ORed them beside their pins. The bench passed and all
mutants but ``buffer_coded`` were caught on it. The north channel's faults
fell from 4,206 to 3,278 and the hotspot at x = 150 to 170 um from 1,995 to
1,231, but new ones came at the east trunk's mouth (about 1,450 near
(300, 210) um) and east of the north pocket (about 900), and the route ended
worse, so the change was taken back (7a0b695).

The same flow without it, on the same synthesis, left no global routing
edge short (946 and 601 on the router's own count) and reached 4,834
violations after five rounds, 2,615 besides the notch's markers.

Its full passes stopped by themselves after eight rounds at 3,701
violations, about 1,480 of them besides the notch's markers, because the
count fell too slowly, from 1,649 to 1,819 in 16 passes
(``tools/log_excerpts.rst``, "Fourth pass").

=================== ===========================
Region              Violations
=================== ===========================
north channel       892 (427 at x = 100 to 130
                    um, 307 at x = 160 to 170)
north partitions    448, within 7 um of their
                    pin edges
east channel        154
east partitions     about 10
elbow and trunk     about 65
=================== ===========================

That layout flow is the one of release 1.1, whose sign-off run follows it
through the routed repair (``runs/release-1.1.rst``).

Not run
-------

No sign-off was run on the layouts of this pass, and no routed repair; the
partition did not change. The header-plane merge was judged on one route
only. Its RTL differs from the row after it in the merge alone, but
synthesis maps unchanged logic differently when anything changes, so part
of the difference may come from that and not from the merge.
