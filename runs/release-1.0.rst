Release 1.0
===========

Release 1.0 is commit e819189, tagged ``v1.0``. ``make signoff`` ran on it
once, from a clean checkout on an empty build folder, at the flow's 8
threads and sign-off's 8 cores. It took 80 minutes and ended in
``signoff: 5 passed, 4 failed``.

============================== ======== =====================================
Step                           Result   What decided it
============================== ======== =====================================
``tile-final``                 passed
``top-final``                  failed   the flow's extraction refuses the
                                        top while its route has shorts, so no
                                        SPEF is written (DEF, netlist and GDS
                                        are)
``signoff-tile``               passed   SIGNOFF PASS, 27 checks
``signoff-top``                failed   SIGNOFF FAIL, 22 checks passed
``check-scan-tile-routed``     passed   8 chains of 922 to 924 flip-flops
``check-scan-top``             passed   81 chains
``check-reset-x``              passed   169 signals, no control output
                                        unknown after reset
``check-flat-timing``          failed   no SPEF of the top
``check-targets``              failed   the port clock targets need the flat
                                        timing's arrival tables; SLVT share,
                                        utilization and channels pass
============================== ======== =====================================

The summary lines of both sign-off runs are kept in
``runs/signoff/mce_tile_e819189.txt`` and ``runs/signoff/mce_top_e819189.txt``, and their
figures in ``runs/signoff.csv``.

Partition
---------

::

    PASS  slack        30 of 30 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS mce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup slack at SS is +51.8 ps, hold at FF +9.0 ps, the drop 1.10 mV
(0.157%), utilization 57.1%, and the mutants 29 of 30 (one proved
equivalent) and 20 of 20 in control logic.

Top
---

::

    FAIL  slack        47 of 48 items passed
            fail setup/func/SS: -0.040859 ns (at least 0), scan_in[29] to u_tile3/scan_in[5]; 5 of 34745 endpoints miss, by 0.1074 ns in all
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 60.173 ps (at most 60), u_east_pk_spine.lane_n[429]$_DFF_P_/CLK; 4 of 13638 pins over
    ERROR goals        3 of 4 items passed
            error bench_sram_to_tile_cycles: this run measured no figure bench_sram_to_tile_cycles
    OPEN  routing      3 of 42 items passed
    OPEN  drc          3 of 12 items passed
    OPEN  lvs          6 of 7 items passed
            fail shorts: 756 shorts
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 1849 pins over; worst u_feeder.u_north_spine.bus_data_n[86]$_DFF_P_/SE 1.108 ns (at most 0.32)
    SIGNOFF FAIL mce_top (not signed off): 22 passed; failed: slack, clocks, goals; open: routing, drc, lvs, electrical

Every functional path meets setup at every corner; the five misses are scan
inputs of partition 3 that run from the notch's right edge straight to its
scan pins, which the flow does not repair. Hold at FF is +9.4 ps, the drop
1.80% on VDD and 1.65% on VSS (at the plane memories), the port skew 21.4 ps
and the register clock skew 84.6 ps. The router's check counts 11,414
violations and the DRC deck 1,754 markers outside the rules that stock blocks
break, with 756 shorts. The goal ``bench_sram_to_tile_cycles`` has no figure,
because the bench cannot reach the path it measures (``signoff/pending``).
The rows ``goals``, ``slack`` and ``clocks`` were not yet in
``signoff/pending`` at e819189, so the run ends in FAIL and not OPEN.

The layout is that of ``runs/top-third-pass.rst`` with pins above the
partition's core (e7a4465): the clock tree stage's global route leaves 13
routing cell edges short after its repair, the detailed route 8,750
violations besides the notch's 2,219 markers, and the routed repair, which
repairs hold only from e819189 on, 9,653. Three runs of the routed repair led
to e819189: with its incremental global route kept as it was it stopped on
GRT-0232 (207 edges short); with setup repair it added 4,922 buffers on the
scan enable and the router gave up at 247,841 violations; with hold alone it
routes 6,515 nets again.

What was not run
----------------

``make handoff`` was not run on the release build, since it needs the top's
SPEF. No flat timing across the hierarchy was measured.
