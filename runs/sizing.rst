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
and sign-off counted 50,711 placed cells on the routed layout, after hold repair. At 32 slots the
placed count was already 47,980 before the clock tree and about 5,500 more than at 24 throughout, so
32 would land near 56,000. At 16 it would land near 45,200. The value is 24. The outline was sized
from run P2 so that cells and macros fill 42.4% of the core less the keep-out.

3 What was not run
==================

The 8-slot netlist was not placed, and the 16- and 32-slot netlists did not go through the clock
tree, so their counts after it are estimates from the 24-slot run.
