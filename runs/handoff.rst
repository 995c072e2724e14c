Hand-off views and stand-alone constraints
==========================================

The constraints of both levels count every port budget from the mean clock
arrival at the registers, through the sign-off command's helper
(``at_mean_arrival``), which gives the delay a reference register. An SDC
handed to integration cannot source that helper, so ``make handoff`` writes
each mode's SDC once for each corner with plain delays against the clock.
A timing session on the routed layout first reads the original SDC and
measures the early and late clock arrival at the reference register. The
timer counts an input's ``-max`` delay from the late arrival and its ``-min``
delay from the early one, and an output delay is taken off the capture edge
with the same arrivals, so the written delays are the budget plus (inputs) or
minus (outputs) that arrival. A second session reads the written SDC, and
``flow/handoff/compare_ports.py`` compares the arrival at every input, the
required time at every output and the worst path to every endpoint from the
inputs and to the outputs.

Partition
---------

The partition was built with ``make tile-final`` on the flow of commit
291fec5 (pins 0.72 um deep), and the comparisons were run at commit f72b287
(``make handoff-sdc`` for ``mce_tile``, two sessions at a time with two
threads each, about four minutes).

======= ====== ============================================ ================ ============== ==========
Mode    Corner Reference register                           Arrival (ps),    Ports, port    Largest
                                                            early / late     paths          difference
======= ====== ============================================ ================ ============== ==========
func    SS     ``g_pack[1].u_pack.g_word[0].word_q[129]``   200.72 / 237.98  1,056 / 2,134  0.0001 ps
func    TT     ``g_pack[1].u_pack.g_word[0].word_q[77]``    148.76 / 174.81  1,056 / 2,134  0
func    FF     ``g_pack[1].u_pack.g_word[2].word_q[84]``    119.96 / 139.51  1,056 / 2,134  0.0001 ps
shift   SS     ``u_choose.chosen[19]``                      195.98 / 233.93  1,056 / 2,134  0
shift   TT     ``bus_data_q[423]``                          146.57 / 171.43  1,056 / 2,134  0
shift   FF     ``c1_color[125]``                            117.77 / 137.72  1,056 / 2,134  0.0010 ps
======= ====== ============================================ ================ ============== ==========

Every comparison passed. The first tolerance, 0.001 ps, was nearly reached in
shift mode at FF, where delays near 4,000 ps are kept in single precision, so
the tolerance is 0.01 ps.

``make handoff-sdc-fails`` raises the reset's budget from 600 to 610 ps in a
copy of the functional SDC, resolves it with the arrivals measured at SS and
requires the comparison to fail. It fails on ``rst_n`` and on the 23 setup
paths that start there::

    FAIL  arrival rst_n: original (clk ^) r 200.721771:837.979919 f 200.721771:837.979919,
          handed-off (clk ^) r 200.721771:847.979919 f 200.721771:847.979919
    1056 ports and 2134 port paths compared, 24 differ by more than 0.01 ps; ...
    FAIL

The manifest's own checks were tried on two bad views. The original
functional SDC given as a view stops it with "still depends on the sign-off
helper", and the netlist given as the LEF with "has no MACRO mce_tile".

Top
---

No routed top of the current floorplan existed while this was written, so
``make handoff`` was not run to its end and no manifest of the top was made.
The resolution was tried on the top's clock tree layout (its DEF) of the flow
at 291fec5, read from another build, without parasitics (a copy of the
session script that skips ``read_spef``).

====== ====== ================================================= ================ ============== ==========
Mode   Corner Reference register of ``clk``                     Arrival (ps),    Ports, port    Largest
                                                                early / late     paths          difference
====== ====== ================================================= ================ ============== ==========
func   SS     ``u_feeder.u_north_spine.bus_data_n[468]``        187.53 / 223.99  1,818 / 3,562  0.0002 ps
shift  SS     ``u_feeder.u_north_spine.bus_data_n[409]``        186.92 / 223.07  1,818 / 394    0.0010 ps
====== ====== ================================================= ================ ============== ==========

The reference register of ``reg_clk`` was ``u_regs.link_data[1]`` in both
modes (48.49 / 59.04 ps). The scan netlist was written from an earlier placed
database of the same build. The top's SPEF, routed netlist and GDS, the
sessions at TT and FF and the manifest's check of the merged GDS were not
run.

Sign-off of the partition
-------------------------

``make signoff-tile SIGNOFF_JOBS=4 SIGNOFF_RECORD=`` ran the partition's part
of ``make signoff`` at commit f72b287 on the partition above, in 20 minutes.
It failed, and the target failed with it::

    FAIL  ir           1 of 2 items passed, 847 s
            fail drop/VSS: 4.544 % (at most 1), 31.8 mV at clkbuf_0_clk (60.048, 96.66)
    FAIL  record       16 of 17 items passed, 0 s
            fail wire_length_um: 2.7069e+05, recorded as 2.6359e+05 (within 5.27e+03)
    SIGNOFF FAIL mce_tile (not signed off): 26 passed; failed: ir, record; not applicable:
    frozen, macros, antenna, rebuilt, levels, faults

The worst VSS drop is at the clock root buffer, 0.54 um below the pin edge,
in the band where the partition's M6 straps now stop 4.4 um short of that
edge. The partition's earlier sign-off runs passed the drop at 0.145%. The
cause was not looked into further here. Setup (+38.8 ps), hold (+9.0 ps),
DRC in the 36 windows drawn, LVS and every other check passed. The whole
``make signoff`` and the top's sign-off were not run.
