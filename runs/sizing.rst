============================
Sizing of the Barrier Slots
============================

The number of barrier slots for each unit, ``BARRIER_SLOTS``, is the one parameter that sets the
base's size. The specification asks for the value in 8 to 32 whose placed cell count, with repair
and the clock tree and without taps and fill, comes nearest 48,000.

1 Runs
======

Synthesis ran at each value with the committed script at the slow corner, effort high. Placement ran
the committed floorplan, grid and placement stages at 16 and 24 in the outline sized for 24, and at
32 in the trial outline of about 195 x 122 um. The counts are listed below.

=====  ==================  ==========  ===========  ================================
Slots  Synthesized cells   Registers   Area (um2)   Placed cells, before clock tree
=====  ==================  ==========  ===========  ================================
8      27,587              8,170       7,078        not placed
16     32,728              9,514       7,915        35,830
24     37,739              10,858      8,751        41,345
32     43,420              12,202      9,587        47,980
=====  ==================  ==========  ===========  ================================

Each step of eight slots adds about 5,300 synthesized cells, nearly all of them the 168 registers
and their select logic that each unit gains. Placement adds about 10% for scan flops, port buffers
and repair.

2 Decision
==========

At 24 slots the clock tree and its repair brought the count to 48,198 in run R1's clock-tree stage,
and sign-off counted 50,711 placed cells on the routed layout, after hold repair (51,037 in run R6).
At 32 slots the placed count was already 47,980 before the clock tree and about 5,500 more than at
24 throughout, so 32 would land near 56,000. At 16 it would land near 45,200. The value is 24. The
outline was sized from run P2 so that cells and macros fill 42.4% of the core less the keep-out.

The table was stepped by eight slots, and no value between 16 and 24 was synthesized. By the
table's slope, about 690 placed cells a slot, the count of sign-off would fall from 51,037 at 24 to
about 48,300 at 20 and to about 47,600 at 19, so a value near 20, not 24, would land nearest
48,000. The specification's rule for choosing the value is therefore not met, and this stays
listed as a deviation. 24 stands because the RTL is frozen (Iller-MCB Block Specification, section
11.1) and the outline, the die-area goal and both utilization targets (42 to 43% for the base and
near 46% for the final) are set at 24 slots. Changing the slot count now would change the RTL, the
outline and every figure of sign-off, and it is not done.

3 What was not run
==================

The 8-slot netlist was not placed, and the 16- and 32-slot netlists did not go through the clock
tree, so their counts after it are estimates from the 24-slot run.
No value between 16 and 24 was synthesized or placed, so the counts at 19 and 20 above are read
from the table's slope and were not measured.
