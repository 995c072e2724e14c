Release 1.9
===========

Release 1.9 is tagged ``v1.9``. Its RTL, scripts, constraints and cases are
those of a8641dc, and its layout is that of release 1.8. Two things are new.
The packer that the top's base layout is synthesized from is committed as
``flow/top/eco_base/mce_packer.sv`` (a8641dc), so the layout no longer reads
the repository's history. The four-state reset check also runs on the
routed netlists (``make check-reset-x-netlist``, 618d6fd), and ``make
signoff`` runs it from c7fa53e on. The commits after a8641dc change the
checks and documents only.

One run of make signoff
-----------------------

``make -j2 signoff`` ran in a copy of a8641dc cloned with a depth of one,
so that no commit before a8641dc was present, into an empty build folder
on 15 cores. It took 165 minutes (07:23 to 10:08). All ten steps passed::

    signoff: 10 passed, 0 failed

The partition's flow and the top's synthesis took a few minutes. Most of
the time went to the top's base layout and its ECO stages (about 95
minutes, most of it in detailed routing) and to the top's sign-off (about
60 minutes).

The rebuild gave the same bytes as the build of release 1.8. This was
compared with ``cmp`` for the partition's DEF, netlist, GDS, LEF and
Liberty at SS, TT and FF, for the synthesized netlist of the base layout,
and for the top's synthesized netlist, final DEF, netlist, GDS and SS SPEF
and the databases of the stages ``clean`` and ``spot``. The database of the
stage ``patch`` differs in its bytes, and the stage after it does not.

The two sign-off runs ended::

    SIGNOFF PASS mce_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mce_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check found no lock in a copy outside the project's folder, as in
CI, and was not applicable. It ran on its own for both levels at 0cd7fea
(``--only lock``) and passed, 2 of 2 items each. Every figure equals that of
release 1.8, and ``runs/signoff.csv`` was written again unchanged.

================================ ============ ============
Figure                           Release 1.8  Release 1.9
================================ ============ ============
top setup at SS                  +48.1 ps     +48.1 ps
top hold at FF                   +3.7 ps      +3.7 ps
worst slew at SS                 0.3165 ns    0.3165 ns
static drop, VDD / VSS           1.80%, -     1.80%, 1.65%
top power at TT, workload        213.3 mW     213.3 mW
register clock slew              41.7 ps      41.7 ps
port skew at SS, clk             9.3 ps       9.3 ps
partition setup SS / hold FF, ps +51.8 / +9.0 +51.8 / +9.0
partition drop, VDD / VSS        -            0.118%, 0.156%
control mutants caught (top)     18 of 20     18 of 20
================================ ============ ============

Release 1.8's record gives no VSS figure of the top and no partition drop,
which this run's report holds.

Own checks
----------

The own steps of the same run passed on its final views. The netlist reset
check ran afterwards on those views at 0cd7fea, and the runs that must fail
at 188e953:

============================== ======= ==============================================
Check                          Result  Note
============================== ======= ==============================================
scan shift, partition (routed) pass    8 of 8 chains
scan shift, top                pass    81 of 81 chains, 73,005 flip-flops
reset, four-state, RTL         pass    none of 169 signals unknown
reset, four-state, routed      pass    none of 147 signals unknown, with
netlists                               ``u_packer.tile_release``
flat timing                    pass    setup +19.8 ps at SS and hold +4.5 ps at FF
                                       in mode ``func``, both modes
targets                        pass    SLVT 8.9 / 10.4 / 9.2%, partition utilization
                                       57.1%, channels 11.880 um, port clocks within
                                       44.4 ps of the mean at SS and FF
mutant proofs                  pass    ``tail_phase``, ``buffer_coded`` and the
                                       plane order proof
runs that must fail            as      reset on the netlist, flat timing (bound and
                               meant   parasitics), targets, mutant proofs
============================== ======= ==============================================

Hand-off
--------

``make handoff`` ran at 0cd7fea in a clone of its own, on this run's final
views (``TILE_FINAL``, ``TOP_FINAL`` and ``TOP_BUILD`` given on the command
line), and took 30 minutes. All 12 comparisons of the port times under the
original and the written constraints passed, the largest difference
0.000977 ps against a tolerance of 0.01 ps. The manifest's note on the
top's scan netlist still said that it came from placement, so it was
corrected at 188e953 and the manifest written again from the same view
list; it names 28 views and commit 188e953.

Release bars, more DRC windows and CI
-------------------------------------

Both levels were also run with sign-off's release bars (``signoff run
--release``) at 61375c2, on the views of the build of release 1.8, which
are byte for byte those above. Both passed, with the lock compared and the
figures equal to ``runs/signoff.csv``::

    SIGNOFF PASS mce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off's DRC reads a sample of the die's 10 um windows: 36 of the
partition's 100 and 345 of the top's 1,722. Two more draws of the
partition (``--only drc --seed 2`` and ``--seed 3``) and one more of the
top (``--seed 2``) were run, and each passed (3 of 3 items). They counted
other numbers of markers in the rules that stock blocks break too than the
default draw of both full runs (partition 29,762 and 30,028 against
29,614, top 378,777 against 384,033), so they read other windows. Which windows each draw took
was not listed, so the share of the die that the draws cover together is
not known.

``.ci/run`` ran in a clone of 61375c2 with an empty home folder and passed
(``ci: 9 passed, 0 failed``, 14.6 minutes).

The summary lines are in ``runs/signoff/mce_top.txt`` and
``runs/signoff/mce_tile.txt`` (those of release 1.8 are kept with their
commit in their names).
