Top tenth pass: the release ECO
===============================

Commit 102bb4d changed the packer in two ways that release 1.6 needed. The
tile release is formed from known terms, so that four-state simulation
shows it 0 after reset, and the writer tags' ranges start at 0, so that
sign-off's register comparison pairs their bits as synthesis names them.
Both change the top's netlist, and the layout of record was made again for
them.

Before and after
----------------

The checks that the change must turn were run on both sides on this
machine:

- ``make check-reset-x`` with the packer of 71d5bbc in place of the new one
  (``--replace``) fails with ``unknown: u_packer.tile_release (first at
  22.200 ns)`` and 397 unknown samples; with 102bb4d it passes with none of
  its 169 signals unknown.
- sign-off's ``rtl`` check alone (``--only rtl``, with a copy of
  ``signoff/mce_top.toml`` that points ``files.def`` at the placed DEF)
  fails on the placement of 71d5bbc::

      FAIL  rtl          5 of 6 items passed, 178 s
              fail registers: 90 of 13924 registers' next states differ from the RTL: u_packer.coded_tag_position[12], ...
              note: 6 registers of the final netlist have no partner: u_packer.issued_position[0][11], ...

  and passes on the placement of 102bb4d (``PASS rtl 6 of 6 items
  passed``). Synthesis names ``issued_position[i][k]`` by the declared
  bounds (1 to 11 before, 0 to 10 now) and flattens the packed
  ``coded_tag_position`` to bits 0 to 65 either way; the check read the old
  declarations from 0, so each bit met its neighbour's function.

Layout from synthesis
---------------------

The new netlist laid out from synthesis placed far worse than that of
71d5bbc, whose layout this machine rebuilt exactly (63,591 cells and
+48.2 ps at placement, +1.6 ps at global route, +39.8 ps and 5 slew pins
after the third slew round, as in run F of ``runs/top-ninth-pass.rst``):

=============================== ======== ========= ========= ===========
Netlist                         Cells at Setup at  Setup at  Hold at
                                place    place     global    global
                                         (ps)      route     route (ps)
                                                   (ps)
=============================== ======== ========= ========= ===========
71d5bbc                         63,591   +48.2     +1.6      -14.2
102bb4d (OR of matching bits)   70,213   -44.4     -394.6    -69.7
the same with the release as a  73,541   +28.0     -233.1    -9.4
masked shift
=============================== ======== ========= ========= ===========

Placement's timing repair of the new netlists inserted 8,200 to 12,000
buffers against none for 71d5bbc, whose sizing alone took the worst path
from -533 to -5 ps; the global route then found 13,300 to 21,100 tracks over
115% of what detailed routing can fill, against 6,900 to 9,900, and detoured the bus
repeaters of the north channel (759 ps in one wire to ``u_tile6``). The
second form was not routed further.

The ECO
-------

The layout of record is therefore an ECO on the layout of 71d5bbc. ``make
top-eco-base`` synthesizes the packer of 71d5bbc (``git show``) with the
rest of the RTL, which gives the netlist of release 1.6 byte for byte, and
runs the flow's stages on it to the third slew round in
``build/eco_base/``. The ECO stages then run in ``build/top/``:

- ``patch`` renames the 66 registers ``issued_position[i][1..11]`` to
  ``[i][0..10]``, takes out the 69 cells of the old release logic and puts
  in the 75 cells that synthesis of 102bb4d gives for it
  (``flow/top/release_cone.py`` reads them from the netlist), each input on
  the net of its register or, for the reset, on the net of the reset tree
  with the polarity it needs nearest the release registers. The new cells
  are legalized with every other cell locked, and the 102 nets they touch
  are routed again.
- ``clean`` routes the nets of the router's markers again, with a seed of
  its own in each call, and gives the drivers of pins over the slew limit a
  faster threshold voltage.

========== ======== ========= ========= ======== ==========================
Stage      Setup    Hold      Router    Pins     Note
           (ps)     (ps)      markers   over
                              besides   320 ps
                              the notch (flow)
========== ======== ========= ========= ======== ==========================
slew3      +39.8    +6.4      8         5        base, 71d5bbc
patch      +39.1    +6.4      8         6        75 cells in, 69 out, 102
                                                 nets routed again
clean      +37.3    +6.6      0         8        3 rounds on the markers'
                                                 16 nets, 10 drivers
                                                 quickened
========== ======== ========= ========= ======== ==========================

The markers' nets took three calls: the first left 16 markers on the same
16 nets, the third none. Extraction of the clean database finds no net
touching another, so the final stage writes the top's SPEF at SS, TT and
FF, and flat timing and the port clock targets run again
(``runs/release-1.7.rst``).

Trials of the clean stage
-------------------------

Each trial started from the same ``patch`` database (setup +39.1 ps, hold
+6.4 ps, 6 pins over the slew limit, worst 0.360 ns, and 8 router markers
besides the 2,219 at the notch).

====================================== ========= ======== ======== ========
Trial                                  Markers   Setup    Pins     Worst
                                       left      (ps)     over     slew
                                                          320 ps   (ns)
====================================== ========= ======== ======== ========
repeaters on all 50 nets over 310 ps   936       -        -        -
(on the rebuilt copy of the base)
11 repeaters and 6 strong buffers for  0         +38.9    15       0.361
pins over 315 ps, 4 marker rounds
the same with detoured nets routed     0         -68.0    11       0.553
again, first stage
second stage                           0         -34.0    10       0.463
in-place changes only (the stage of    0         +37.3    8        0.362
record)
====================================== ========= ======== ======== ========

Each repeater or stronger buffer changes a footprint, and the first route
after them took 64 passes in the north channel and moved wires of other
nets over the limit. The router rests after about 13 starts in a row that
leave as many violations as before, and the 2,219 markers at the notch
count in every start, so every call of the ECO takes its own seed. In the
first trial the route after the repeaters gave up at 936 markers, and the
next call, on the same cells, routed nothing.
