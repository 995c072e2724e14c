First routed tile and its sign-off run
======================================

The partition was taken from the RTL of commit 1c80cc1 through clock tree,
global route, detailed route and a routed hold repair to GDS and its views
(``make tile-final``), and a whole sign-off run followed.

Outline
-------

At 99.198 x 93.42 um the routed tile reached 59.3% utilization, against the
58% of the specification. The height was raised by eight rows to 95.58 um,
and the same netlist then routed at 58.2%, and at 58.6% after the routed
hold repair.

======================= ============ ============
Stage (99.198 x 95.58)  WNS SS (ps)  Hold FF (ps)
======================= ============ ============
placement               +8.7         -
clock tree              +27.1        +8.0
global route            +36.5        +8.3
detailed route          +38.3        +0.4
routed repair (ECO)     +38.3        +9.0
======================= ============ ============

Global route left 1,530 tracks over the capacity that the layer adjustment
of 0.25 holds back, and none over the real tracks. Detailed route ended with
0 violations. Clock insertion delay was 238 ps at SS and 138 ps at FF, with
154 ps of skew, most of it between gated and free branches.

Sign-off
--------

The run was made on the layout before the routed repair. It failed slack by
one hold path of 0.13 fs at FF::

    fail hold/func/FF: -0.000129 ns (at least 0),
      g_frag[0].u_frag.g_channel[1].channel_q[11]$_DFF_P_/QN to
      g_frag[1].u_frag.g_channel[3].channel_q[16]$_DFF_P_/SI

Extraction of the detailed routes took 8 ps of hold from the global-route
estimate. The ECO stage (``flow/common/eco.tcl``) now repairs hold on the
extracted routes with a margin of 6 ps, which flat timing inside a top is
known to take, and reroutes the 1,002 nets of new, moved and resized cells.
It added 461 cells.

Other figures of the run: setup +44 ps at SS, power 12.56 mW at TT on the
workload run, static drop 0.13% against 1%, 0 DRC violations in the 36 windows
that the deck drew, LVS and equivalence passed, mutants 96.7% (all) and 95%
(control), line and branch coverage 100%.

Two function checks failed and stay open:

- gatesim: the runs random1, random2 and stall fail with the synthesized and
  the routed netlist from a random or all-ones start state, and pass from
  the first seed. A tile register is read before it is written.
- rtl: 96 of 7,358 registers' next states differ from the RTL, among them
  ``u_choose.nonzero`` and ``u_choose.magnitude``, whose unpacked arrays the
  netlist and the RTL reader name differently.
