Tile size against the number of fitters
=======================================

The partition was synthesized at the slow corner at 888 ps with each value of
``NUM_FITTERS`` from 2 to 6, from the RTL of commit fcf6620, with the flow's
synthesis script and a copy of it that sets the parameter. Cells count every
cell of the netlist, with the flip-flops before scan.

======= ======= ========= ============ ============================
Fitters Cells   Registers Area (um2)   888 ps by synthesis estimate
======= ======= ========= ============ ============================
2       20,753  6,962     3,692.0      met, 4 ps spare
3       21,837  7,168     3,883.1      met, 3 ps spare
4       23,608  7,390     4,135.7      met, 3 ps spare
5       26,591  7,628     4,496.6      met, 4 ps spare
6       27,459  7,834     4,673.8      met, 0 ps spare
======= ======= ========= ============ ============================

Four fitters come nearest the planned 24,000 cells (392 under), so
``NUM_FITTERS`` stays at 4. The count rises by about 1,000 to 3,000 cells a
fitter, as each adds a plane derivation and its evaluation on 64 values. The
flip-flops stay under the 8,000 that eight chains of 1,000 allow at every
value.
