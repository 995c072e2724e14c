First placement of the tile
===========================

The partition was placed from the RTL then present (commit 771ea76), with scan
swapped in after the floorplan and eight chains stitched after the first
global placement, at 95.04 x 89.1 um. It reached 60.5% utilization before any
clock tree, against the 58% routed that the specification targets, and area
grows by clock tree, hold buffers and repair. The outline was raised to
99.198 x 93.42 um, which placed the same design at 55.3%
(``flow/tile/settings.tcl``).

::

    cells 27734
    cell_area_um2 4972.4
    core_area_um2 9060.2
    utilization_pct 55.3
    cells_slvt_pct 5.9
    wns_ps -8.8
    tns_ps -12.3

The worst paths ended at the candidate choice (``u_choose.nonzero``,
``u_choose.magnitude``) through a chain of full adders; the partition's RTL
then took the carry chains and selects off those paths (commit d4620e0). The
second placement (commit fcf6620) gave WNS -7.5 ps and TNS -14.6 ps at 54.7%,
within the 5% of the period allowed at this stage.
