=======================
Placement at 40 entries
=======================

The first synthesis at the planned ``TRACKER_ENTRIES`` of 40 gave 142,150 cells (22,485
registers, 19,634 um2 of cells). That is 1.67 times the 85,000 estimate and over the 110,000
cells that sign-off fits in one level. A tracker entry costs about 2,050 cells, and the 1,024
usefulness counters about 33,000 whatever the size.

Placement of that netlist missed the clock by 444 ps and overflowed on about 60% of the die.
The cause was the tracker and issue region. Synthesis keeps the names of registers only, so a
region found by name held the tracker flops while the logic between them was fenced outside.
The router treats a region as a fence for every other cell, so the flops and their logic were
pulled apart across the band.

Fixes that followed:

- The region now takes the tracker and issue registers and the logic that feeds only them, is
  sized for that content, and releases its members after the first placement so that repair
  buffers can sit beside them. The 40-entry netlist then routed clean.
- ``TRACKER_ENTRIES`` was set to 16, the accepted value nearest 85,000 cells (92,862 cells at
  16). Run 2 is the first layout of that netlist.

Not kept: the timing report and congestion map of this run.
