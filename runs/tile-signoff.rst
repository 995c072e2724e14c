Partition sign-off at 97.20 um
==============================

The partition was rebuilt from synthesis on the flow of commit 8f5b6d9, with
the outline raised from 95.58 to 97.20 um and the scan ports' budget raised
to 70% of the period, and its whole sign-off run passed::

    signoff run signoff/mce_tile.toml -j 6 --record --out build/signoff/mce_tile
    SIGNOFF PASS mce_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

The report's summary lines are in ``runs/signoff/mce_tile.txt`` and its
figures in ``runs/signoff.csv``.

============================== ============== ==============
Figure                         95.58 um       97.20 um
============================== ============== ==============
Cells after the routed repair  30,392         30,397
Utilization                    58.6%          57.3%
Setup slack, sign-off (ps)     +44            +53.9
Hold slack, sign-off (ps)      -0.00013       +8.5
Failed checks                  gatesim, rtl,  none
                               slack, record
============================== ============== ==============

The earlier misses closed as follows. The gate-level runs now start from a
top whose stream output has its scan enable connected (0994e0d). The RTL and
netlist name u_choose's registers alike since they became packed vectors
(c987d1c). The hold miss was closed by the routed repair stage. The ``record``
check compared nothing in this run, because it wrote the figures.

The bench cases changed during that run (commits 413513d to fff87ce), so the
whole run was made again at commit 0e4c413, on the same layout and with the
final cases and bench, without ``--record``. It passed every check, the
``record`` comparison with ``runs/signoff.csv`` included::

    SIGNOFF PASS mce_tile: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults

``runs/signoff/mce_tile.txt`` holds the summary lines of this second run.

The top's RTL then changed (``runs/top-second-pass.rst``), and sign-off's
``levels`` check at the top no longer took the partition's report, whose
inputs list every RTL file. The whole run was made a third time at commit
e59da13, on the same partition layout, without ``--record``, and passed
again with the ``record`` comparison::

    signoff run signoff/mce_tile.toml -j 6 --out build/signoff/mce_tile_final
    SIGNOFF PASS mce_tile: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults
