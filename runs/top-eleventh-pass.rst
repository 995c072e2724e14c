Top eleventh pass: spot repeaters for the last slews
=====================================================

Release 1.7's top failed sign-off on its slews alone: 5 pins over the
0.32 ns limit at SS and 2 at TT and FF (``runs/release-1.7.rst``). This pass
adds the stage ``spot`` after ``clean`` (``flow/top/spot.tcl``, commit
c1f22db). All trials below started from the same ``clean`` database (setup
+37.3 ps, hold +6.6 ps in the flow's timing) and ran at 8 threads.

The slow nets
-------------

The five pins lie on four nets. Each runs along a full channel at two to
five times its pins' span:

================================ =========== ======== ======== ===================
Net, far load                    Slew at SS  Wire     Span     Driver
                                 (sign-off)  (um)     (um)
================================ =========== ======== ======== ===================
``source_net5661``,              0.359 ns    209.7    101.7    ``BUFx6f``, at the
``output1207/A``                                               crossing of the
                                                               channels
``_001951_``,                    0.342 ns    229.2    71.9     scan flip-flop of
``bus_data_n[378]/D``                                          ``u_stage``
``bus_drive4644``,               0.336 ns    242.8    123.2    ``BUFx12f``
``bus_repeater4660/A``
``_014870_``, two AO221 inputs   0.335 ns    170.3    36.3     ``u_tile3`` pin
                                                               ``pk_data[230]``
================================ =========== ======== ======== ===================

``source_net5661`` leaves the channel between ``u_tile1`` and ``u_tile3``,
climbs 50 um north in the vertical channel on M4 and M5 and comes back
over ``u_tile1`` in steps of M6 and M7; ``_001951_`` runs 75 um north of
both its pins before it turns west.

The flow's timing and sign-off's
--------------------------------

The flow's own extraction lists 8 pins over the limit on the same layout,
sign-off's 5. A timing session of the flow that reads sign-off's SS
parasitics in place of its own extraction gives sign-off's slews to within
0.03 ps (0.3589 ns at ``output1207/A``), so the difference lies in the
extraction. The two agree on each net's resistance within 1.5% and on its
total capacitance within 1.3%, but split it differently: on
``bus_drive4644`` the flow puts 58% of it between nets and sign-off 75%, and
that net's far pin is at 0.317 ns in the flow and 0.336 ns at sign-off.
Giving the via layers the resistances that sign-off gives them changed none
of the flow's slews. The cause of the split was not found. The stage
therefore names its nets from sign-off's report, and the two east-spine
wires that sign-off's parasitics put within 3 ps of the limit
(``bus_cand_plane_n[38]`` at 0.318 ns, ``[61]`` at 0.317 ns).

Trials
------

Each repeater is connected in the database, placed at a fraction of the way
along the straight line from the driver to its loads and legalized with
every other cell locked; only the nets that it splits lose their wires.

================================= ======== ======== ======= ===== ==========
Trial                             Setup    Hold     Pins    Worst Sign-off
                                  (ps,     (ps,     over,   (ns,  electrical
                                  flow)    flow)    flow    flow)
================================= ======== ======== ======= ===== ==========
A: the four nets, repeaters at    +35.0    +2.6     4       0.330 not run
half way (30% for the tile pin)
A, then a second stage on the two +35.0    +2.6     3       0.324 not run
pins it left
B: six nets, the channel          +37.4    +4.5     2       0.323 pass
repeaters at 75 and 80% (the
stage of record)
B, then a second stage on the two +37.3    +4.4     0       -     stopped
pins it left
C: seven nets, B and              -        -        -       -     -
``bus_cand_plane_n[34]``, stopped
in routing
================================= ======== ======== ======= ===== ==========

In trial A the two repeaters in the channel between ``u_tile1`` and
``u_tile3`` stood at 254 and 261 um, among the east spine's registers
(x 240 to 270 um), and the router's room-making moved the wire of
``bus_cand_plane_n[38]`` from 0.321 to 0.330 ns. The router changed the
wires of 2,146 nets, most of them over the north edge of ``u_tile3`` and
over ``u_tile0`` and ``u_tile4``. Trial B sets those two repeaters west of
the spine (228 and 236 um), where the rows are mostly filler, and the
plane store's two wires get repeaters of their own at 30% of the way,
south of the memories (at half way they would stand over ``u_tile1``). It
changed the wires of 2,020 nets and left no router marker besides the
2,219 at the notch.

Sign-off's ``electrical`` and ``slack`` checks, run alone (``--only
electrical,slack``, with their own ``--out``) on the final views of trial
B, passed::

    PASS  electrical   13 of 13 items passed, 642 s
    PASS  slack        48 of 48 items passed, 643 s

A timing session on sign-off's SS parasitics of that run puts the slowest
pin at 0.3165 ns (``bus_data_n[349]/D``). The two pins that the flow still
counts over the limit (``lane_n[96]/SI`` at 0.323 ns and
``bus_cand_plane_n[34]/D`` at 0.320 ns) are at 0.314 ns and under 0.310 ns
there. The second stage of B was therefore not kept, and its sign-off run
was stopped.

The flow's ``make top-views`` then rebuilt ``clean`` (whose marker rounds
moved to ``flow/top/markers.tcl``) and ``spot`` from committed files, and
gave trial B's DEF byte for byte.
