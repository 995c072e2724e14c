Top sign-off runs on the first full pass
========================================

Two whole sign-off runs were made on the top (``signoff run
signoff/mce_top.toml``), both on layouts whose detailed route was stopped
with global-route overflow (``runs/top-first-pass.rst``). The first read the
layout whose clock tree predates the return of spine clock buffers to their
loads, the second the layout that the flow of commit ba19056 makes, which is
the top's layout of record. The second run was made with ``--record``, so
its figures are in ``runs/signoff.csv``. Both runs fail.

=========== ==================== ==================== ===========================================
Check       First run            Second run           What fails
=========== ==================== ==================== ===========================================
structure   fail                 pass                 unread and constant register-port bits,
                                                      listed with reasons after the first run
crossings   fail                 pass                 the register handshake's crossings, listed
                                                      after the first run
rtl         error                error                the RTL reader keeps 44 register arrays as
                                                      memories (``$mem_v2``) and stops
lvs         fail                 fail                 814, then 762 shorts; one open in the second
parasitics  pass                 fail                 the open net of the second layout
electrical  fail                 fail                 slew over 0.32 ns on 2,204, then 2,988 pins
slack       fail                 fail                 setup -320.9, then -301.4 ps at SS; hold
                                                      -3.2, then -23.0 ps at FF
clocks      fail                 fail                 clock slew 362, then 167 ps against 60 ps
ir          fail                 fail                 3.22% on VDD at the plane memories
drc         fail                 fail                 spacing faults of the unfinished route,
                                                      24,504 markers in nine rules in the second
routing     fail                 fail                 the router's shorts and spacing faults
=========== ==================== ==================== ===========================================

Every other check passed in both runs: lock, size, design, bench, coverage,
mutants, equiv, placement, grid, gatesim, power, macros, corners, sdc,
constrained and exceptions. The summary lines of both runs are in
``runs/signoff/mce_top_first.txt`` and ``runs/signoff/mce_top_583f24c.txt``.

The misses follow from the unfinished route and from three causes of their
own. The north spine channel cannot take its wires (``runs/top-spines-place.rst``).
The header select of each packer spine fans out to the plane store's 112-bit
buffer in one cycle from the channel. The plane memories' supply comes
through the thin M5 straps of the elbow (0.120 um at 5.40 um), and the drop
under them is 3.2% against the top's 2% share. The RTL reader's stop is a
matter of the top's RTL style, which keeps many small register files as
unpacked arrays; the partition's arrays were made packed vectors for the
same check (c987d1c).

Returning the spine clock buffers to their loads brought the clock slew at
the registers from 362 to 167 ps and the pins over the limit from 2,043 to
319, and it is in the flow.
