First synthesis of the top
==========================

The top was synthesized at the slow corner at 888 ps, from the RTL of commit
0e92683 with all units in, partitions and SRAMs as boxes.

::

    Note: [FLOW-040] 71386 cells, 16026 of them registers, area 22630.7;
    the clock of 888 ps is met with 5 ps to spare, by an estimate of the layout

Sign-off's size check on that netlist::

    FAIL  size         1 of 2 items passed
            fail cells: 71102 cells (at most 54000), buffers and ties aside; 36000 planned

The count is well above both the 18,000 of the requirements' estimate and the
28,000 to 30,000 that design review case DR-10 predicted. Of it, 14,175 cells
are inverters, one behind nearly every flip-flop, because every ASAP7 scan
flip-flop has only an inverted output. Unit syntheses split the rest:

=================================== ======= =========
Unit                                Cells   Registers
=================================== ======= =========
packer (window, writers, contexts)  37,707  5,459
header collector                    2,184   577
packer spine, each of two           2,691   688
feeder (staging and read path)      about 24,000 (by difference)
register block and crossing         about 700
=================================== ======= =========

The 4,096-bit window alone is about 22,700 cells, some 5.5 cells a bit for its
three write ports. A cycle model of the packer (``tests/packer/cycle_model.py``)
showed that 3,072 or 3,584 bits or two writers give 35 to 40 cycles for the
tiles of review case R2-3, so the window and writers stay, and the reduction
goes to the write structure of the window, the feeder's enable multiplexers
and its duplicated registers.
