Top first full pass
===================

The top was taken from placement to GDS (``make top-final``, 8 threads)
with the flow of commit ba19056, except that its clock tree was built before
that commit added ``-balance_levels`` and the return of spine clock buffers
to their loads, on the views of the signed-off 99.198 x
97.20 um partition. Its global route still overflowed, so the detailed route
ran six passes only, as ``flow/top/route.tcl`` does on an overflowing route,
and the layout went on to the routed repair and the final views with its
violations. The whole sign-off run was then made on it.

Timing is at each corner with the flow's own extraction after detailed
routing, and with the global routes' estimate before it.

=============== ========= ========== ========== ========== ========== ===========
Stage           WNS SS    TNS SS     Hold SS    WNS FF     Hold FF    Other
=============== ========= ========== ========== ========== ========== ===========
placement       -126.3    -15,095    ideal      -          -          237,078 overflow
clock tree      -172.6    -22,726    +13.7      +79.9      +0.9       insertion 365.5 ps
global route    -519.8    -160,121   -149.3     -174.2     -147.1     35,487 edges short
detailed route  -363.7    -39,290    -38.2      +22.9      -46.5      227,975 violations
routed repair   -317.8    -36,313    +10.4      +20.6      +3.5       228,891 violations
=============== ========= ========== ========== ========== ========== ===========

The router's violations after the repair are mostly shorts (99,900),
end-of-line keep-outs (55,025) and cut spacing (32,085), in the north spine
channel and over the tiles on either side of it. The flow's extraction
refuses the layout, on 19,260 faults, and keeps no parasitics, so no SPEF
was written for the top (``tools/log_excerpts.rst``, "First pass").

The clock tree balances the tiles against the registers as planned: at SS
the registers' clocks arrive at 372.0 ps on average and the tiles' at 364.0 ps
once their own insertion delay of 194 ps is added. The registers spread over
132.5 ps, and the worst paths start in the spines, whose leaf clocks have
slews of up to 357 ps::

    Startpoint: u_north_pk_spine.hdr_valid$_SDFF_PP0_
    Endpoint: u_feeder.u_plane_store.buffer_plane[1][107]$_DFF_P_
      458.65 ^ u_north_pk_spine.hdr_valid$_SDFF_PP0_/CLK (slew 357.10)
      ...    ^ 26 buffers of the header select's fanout to the plane store
     -317.81   slack (VIOLATED)

The tree builder had legalized its buffers before they could join a spine,
so every leaf of a spine was driven from the channel's mouth: the leaf that
clocks ``hdr_valid`` above runs from x = 56 to 197 um with 40 loads. The
clock stage of commit ba19056 returns each spine clock buffer to the middle
of its loads after the tree is built, and builds the tree with
``-balance_levels``. This layout was made before that change. The same
placement was taken through the whole flow again with it (``build/top_b``,
not signed off):

=================== ============ ============ ============ ============
Figure              First pass   With change  Unit         Corner
=================== ============ ============ ============ ============
global route short  35,487       12,955       gcell edges
register spread     132.5        119.7        ps           SS
setup WNS           -317.8       -300.2       ps           SS
setup TNS           -36,313      -72,651      ps           SS
hold WNS            +3.5         -21.0        ps           FF
router violations   228,891      174,996
=================== ============ ============ ============ ============

The change narrowed the spine leaves (one from 160 um to 8 um wide) and cut
the global route's shortfall to a third, but left the registers' spread near
120 ps and did not improve timing, so the first pass stands as the top's
layout of record.

The detailed route, the repair and the final views each took under ten
minutes. What must change before the top can close is the north spine
channel, whose traffic all enters at its east end (``runs/top-spines-place.rst``),
and the spines' clock leaves.
