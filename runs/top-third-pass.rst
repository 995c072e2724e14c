Top third pass: partition pins reached from above
=================================================

The second pass (``runs/top-second-pass.rst``) left both of the top's spine
channels short of tracks. This pass redraws the partition's pin edge so that
the top's router can reach every pin from above, and judges each change at
global route and then by a detailed route. The build folder was rebuilt from
the repository at commit 6193b67 first, which gave the recorded figures
again (8,275 routing cell edges short of tracks at the clock tree stage's
global route, 15,061 after repair).

Where the wires go
------------------

On the placement of 6193b67, 1,752 nets cross the line between the north
arm's two partition columns and 1,928 the arm's mouth. The channel gives 406
free tracks on M4 and M6 and the two partition rows 2 x 1,232 on M6, so about
three quarters of the nets must run above the partitions (specification,
section "Arm routing").

On the global route of 6193b67, the routing cells just inside partition 0,
next to the north channel, carried 10 to 11 wires on M7 against 7.6 free
tracks. A 0.24 um pin under the partition's last M6 strap could be reached
only from its end, so every net that ran above a partition came into the
channel on M5, climbed to M7 there and went back over the partition.

Runs
----

Each row is one layout of the top, at the clock tree stage's global route
and after the detailed route. Router violations leave out the 2,219 markers
that the router puts between the notch's pins and the notch (see below).

=========================== ======== ======= ============== =================
Change                      Commit   Threads Global route   Detailed route
=========================== ======== ======= ============== =================
rebuilt, 0.24 um pins       6193b67  8       8,275 / 15,061 not run
M6 and M7 reserve 10%       6193b67  4       9,894 / 10,057 not run
0.72 um pins, no M6 strap   c2b59f4  4, 8    0 / 0          2,597 (2,954 at
within 4.41 um of the edge                                  sign-off)
pins 0.12 um off straps,    22d3b0f  8       9,719 / 7,875  stopped
no hold repair at global
route
M7 straps 21.6 um off the   a3f3787  8       3,984 / 151    38,446
pin edge
pins above the core, 0.44   scratch  6, 7    3,290 / 18     9,253
um, M7 gap of a3f3787
pins above the core, M7     e7a4465  6, 7    46 / 13        8,750
over the edges
=========================== ======== ======= ============== =================

The global route column gives edges short of tracks on the first route and
on the route after setup repair, which is a full route in the last two rows
and an incremental one before. Runs at other thread counts than the flow's
8 were made in a scratch worktree of the same commit, and the scratch row is
a3f3787 with the pins of e7a4465. The 22d3b0f layout was routed with six
passes only, since its global route was over the flow's limit, and was
stopped.

A uniform reserve of 10% on M6 and M7 in place of 25% moved the shortage
around and was dropped. The 0.72 um pins with the partition's M6 straps
stopped 4.41 um short of the edge gave the first global route with no edge
short. Its detailed route stopped by itself after six rounds at 4,816
violations, because the count fell too slowly, from 2,910 to 2,813 in 16
passes (``tools/log_excerpts.rst``, "Third pass").

Of the 2,597 violations that the router could mend, 1,295 were in the north
channel and 851 over the north partitions next to it. Its routed repair
reached -15.2 ps of setup at SS and +8.8 ps of hold at FF, and sign-off's
routing check counted 2,954 violations on it, none of them at the notch.

The partition of that layout failed its own sign-off on the drop:
``fail drop/VSS: 4.544 % (at most 1), 31.8 mV at clkbuf_0_clk (60.048,
96.66)``. The pin script had placed the M5 straps 0.108 um east of where the
grid puts them, so pins stood over the edges of the VSS straps, and the grid
cut those straps back to y = 96.132 um, below the pin band. The rail on the
core's top edge (y = 96.66 um) then had no via to any VSS strap. Keeping the
pins 0.12 um off the straps (22d3b0f) let the straps reach the rail but left
1.4 tracks a pin, and its layout routed far worse. Putting the pins in a
band above the core's top rail (e7a4465, y = 96.76 to 97.20 um) lets them
take any track, 1.9 tracks a pin, and keeps every strap whole.

Hold repair at global route
---------------------------

On the global routes of c2b59f4 the clocks of the north spine's registers
arrived at 395.7 ps at FF, against 298.5 ps from extraction after the
detailed route, and hold repair there put chains of eight buffers on the
partitions' lane and header words (3,582 buffers). After the route the path
from partition 4's ``pk_hdr_plane[93]`` through eight of them to
``u_north_pk_spine.plane_n[93]`` had 166 ps of hold slack, and the lane and
header registers missed setup by up to 69 ps. Hold is now repaired at the
clock tree stage and in the routed repair, on extracted wires (22d3b0f).

The incremental global route after the setup repair left 16,309 and 21,555
edges short where the first route had 3,290 and 46. A full global route after
the repair leaves 18 and 13 (e7a4465).

M7 straps at the pin edges
--------------------------

Stopping the top's M7 straps 21.6 um short of each partition's pin edge
(a3f3787) gave M7 about 15% more free tracks where the wires come down to
the pins, and took global routing from 9,719 to 3,984 edges short. Its
detailed route was the worst of the pass, and the gap left the partition's
top four M6 strap pairs fed only through its M5 straps, which neither
level's drop check sees. The straps run over the pin edges again from
e7a4465.

Notch pins
----------

The router counts a short and an end-of-line fault between each pin on the
notch's two edges and the notch, 2,219 in every layout, and says that no
wire mends them (``tools/log_excerpts.rst``, "Third pass").

``signoff run signoff/mce_top.toml --only routing`` on the c2b59f4 layout
counted none of them, so the pins stay on the notch's edges, where the tile
buffer abuts.

What did not close
------------------

No pin edge tried here closes the top's detailed route. The violations stay
in the north spine channel (3,874 of 9,253 at e7a4465 with the M7 gap), the
east channel and the east trunk, mostly end-of-line faults on M2 and M4
between the spine's cells and shorts on M6 and M7. The channel still holds
the header-plane select of four partitions, the repeaters of every wire that
runs above the partitions, since no row stands over a partition, and the
scan stitching of the spine registers. Review finding R3-2 (the design
review) gives the count.

Routed repair
-------------

From a clean build of e7a4465's layout, the routed repair added 3,563 hold
buffers, and its incremental global route stopped on ``GRT-0232`` with 207
edges short; it now keeps the overflow (cbe23d9). Its setup repair then
chased the scan enable, which the flow times at the core clock, with 4,922
buffers and 2,641 resized cells, so the wires of 19,897 nets were routed
again and the router gave up after its first start, with 247,841
violations, since two starts in a row had left 10,969 or more
(``tools/log_excerpts.rst``, "Third pass").

Locking the unchanged cells while the new ones were legalised and a seed of
the repair's own did not change that (e161c75). With hold repair alone
(e819189), 6,515 nets are routed again and the route ends at 9,653
violations besides the notch's markers. That layout is release 1.0
(``runs/release-1.0.rst``), whose sign-off counts 11,414 router violations.
