Release 1.1
===========

Release 1.1 is commit 7009155, tagged ``v1.1``. It adds the read latency
monitor (register ``READ_CYCLES``) with the bench's check of it, and the bus
drivers of the fourth pass (``runs/top-fourth-pass.rst``). ``make signoff``
ran on it once, from a clean checkout on an empty build folder, at the
flow's 8 threads and sign-off's 8 cores, and ended in
``signoff: 5 passed, 4 failed``: the top's flow stage (no SPEF while the
route has shorts), the top's sign-off, flat timing and the targets check.

The partition passed again (27 checks, +51.8 ps setup, +9.0 ps hold). The
top ended in SIGNOFF FAIL with 23 checks passed::

    SIGNOFF FAIL mce_top (not signed off): 23 passed; failed: clocks; open: routing, drc, lvs, slack, electrical

The clocks check failed only on its pending row, whose miss is gone
(register clock slew 37.4 ps), so the row was removed.

================================ ================== ==================
Figure                           Release 1.0        Release 1.1
================================ ================== ==================
router violations at sign-off    11,414             1,481
DRC markers beyond stock blocks  1,754              286
LVS shorts                       756                264
pins over the slew limit at SS   1,849              1,520
setup at SS                      -40.9 ps           +16.1 ps
hold at FF                       +9.4 ps            -1.6 ps (one scan
                                                    input)
register clock slew at TT        60.173 ps          37.4 ps
static drop, worst rail          1.80%              1.792%
read bound (bench)               not measured       4 cycles
================================ ================== ==================

The worst slew, 0.788 ns at ``u_tile6/bus_data[303]``, is on a bus net that
the bus driver carries and that repair may not buffer. Summary lines are in
``runs/signoff/mce_tile.txt`` and ``runs/signoff/mce_top.txt``, figures in
``runs/signoff.csv``.
