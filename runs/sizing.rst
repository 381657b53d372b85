============================
Sizing of the Barrier Slots
============================

The number of barrier slots for each unit, ``BARRIER_SLOTS``, is the one parameter that sets the
base's size. The specification asks for the value in 8 to 32 whose placed cell count, with repair
and the clock tree and without taps, fill and spares, comes nearest 48,000. Release 1.1 carries 24
slots. The area-recovery derivative carries 20, measured as below.

1 Release 1.1: a table stepped by eight slots
=============================================

Synthesis ran at 8, 16, 24 and 32 slots (runs S1 to S4), and placement at 16, 24 and 32 (P1 to
P3), before the clock tree. The counts are listed below.

=====  ==================  ==========  ===========  ================================
Slots  Synthesized cells   Registers   Area (um2)   Placed cells, before clock tree
=====  ==================  ==========  ===========  ================================
8      27,587              8,170       7,078        not placed
16     32,728              9,514       7,915        35,830
24     37,739              10,858      8,751        41,345
32     43,420              12,202      9,587        47,980
=====  ==================  ==========  ===========  ================================

The value 24 was taken, and sign-off counted 50,711 placed cells in run R1 and 50,546 without spares
in run R9. No value between 16 and 24 was run. By the table's slope a value near 20 would have
landed nearest 48,000, so the rule was not met at 24.

2 Trials around 20
==================

Each trial (``make sizing SIZING_SLOTS=... SIZING_ROWS=...``, commit 71eb1b0) synthesized the
revision with the slot count overridden, ran the committed floorplan, grid, placement, spare-cell,
clock-tree, routing and timing-ECO stages in a trial outline of the given rows at 1.6:1, and counted
the cells after the clock tree with its repair and on the routed layout, taps, fill and spares
excluded. The utilization is the floorplan check's on the placed layout, over the core less the
keep-out. Synthesis gave the cells below.

=====  ===========================  ==========================
Slots  Base: cells, registers       Final: cells, registers
=====  ===========================  ==========================
19     34,691, 10,098               39,807, 11,611
20     35,219, 10,266               40,155, 11,779
21     35,785, 10,434               40,864, 11,947
=====  ===========================  ==========================

Each slot adds 168 registers, a 20-bit count and an armed flag in each of the eight units. The
trials of the base are listed below.

=====  =====  ====  ===========  =============  ============  ==============
Run    Slots  Rows  Utilization  Utilization,   Cells after   Cells, routed
                                 with spares    the tree
=====  =====  ====  ===========  =============  ============  ==============
T1     19     440   41.94%       42.39%         45,955        47,097
T2     20     440   42.41%       42.86%         46,271        47,410
T3     20     442   42.04%       42.48%         46,751        47,882
T4     20     443   41.79%       42.23%         46,592        47,701
T5     20     444   41.61%       42.05%         46,425        47,588
T6     20     445   41.42%       41.85%         46,605        47,706
T7     20     446   41.24%       41.67%         46,122        47,221
T8     21     440   42.91%       43.15%         47,066        48,289
T9     21     442   42.49%       42.94%         47,220        48,397
T10    21     443   42.34%       42.79%         46,948        48,073
T11    21     444   42.08%       42.53%         47,274        48,407
T12    21     445   41.92%       42.37%         47,226        48,822
T13    21     446   41.75%       42.19%         47,297        48,455
=====  =====  ====  ===========  =============  ============  ==============

In T8 the plan's bound of 43% left room for 26 spare groups in place of the rule's 51, so that
outline is too small for 21 slots. Its count is kept but not used for the choice. Every other
trial of the base placed the rule's 50 groups (20 slots or fewer) or 51 (21 slots).

3 Choice
========

The counts of one value move by up to 1,100 cells between outlines that differ by 0.2 points of
utilization, because the clock tree and the hold repair after routing do not grow smoothly with the
area. Over the outlines of 440 to 446 rows the base averages 47,585 cells at 20 slots and 48,431
at 21 (T9 to T13), 415 and 431 from 48,000, which does not decide. Each value is therefore taken in
the trial outline where it places nearest 42.5% with its spares, the middle of the base's range, as
its own outline would be sized.

=====  ===========  ==========  ==============  ===============
Slots  Run          Rows        Cells, routed   From 48,000
=====  ===========  ==========  ==============  ===============
19     T1           440         47,097          -903
20     T3           442         47,882          -118
21     T11          444         48,407          +407
=====  ===========  ==========  ==============  ===============

The value is 20. In the derivative's outline of 443 rows (T4) the base counts 47,701, 299 below
48,000, while 21 slots in the same outline (T10) would count 48,073. That single outline would
favour 21, and the choice rests on the comparison at 42.5% above.

4 The final at 20 slots
=======================

The trials of the final are listed below.

=====  =====  ====  ===========  =============  ============  ==============
Run    Slots  Rows  Utilization  Utilization,   Cells after   Cells, routed
                                 with spares    the tree
=====  =====  ====  ===========  =============  ============  ==============
T14    19     440   46.31%       46.82%         52,148        53,568
T15    20     440   46.71%       47.15%         53,281        54,530
T16    20     443   46.07%       46.58%         53,087        54,775
T17    20     444   45.83%       46.33%         52,400        53,894
T18    21     440   47.29%       47.36%         53,850        55,105
T19    21     445   46.22%       46.73%         54,105        55,588
=====  =====  ====  ===========  =============  ============  ==============

In T15 and T18 the final's bound of 47% cut the spare groups to 49 and 7 of the rule's 57 and
58. At 20 slots in the derivative's outline (T16) the final places 54,775 cells, 2,775 (5.3%) above
the estimate of 52,000. The monitors add 7,074 placed cells to the base's 47,701 (14.8%), where
the plan allowed 8%, so the measured count replaces the estimate (Iller-MCB Block Specification,
section 11).

5 Outline
=========

At 20 slots the outline was chosen from T3 to T7 and T15 to T17. Rows of 443 place the base at
42.23% and the final at 46.58%, spares included, and 444 rows give 42.05% and 46.33%. The smaller
outline was taken, because it keeps the base 0.23 points inside its range and saves more area,
while the final stays within the floorplan check's band of 45 to 47% and below the spares' bound of
47%. The die is 194.832 x 121.770 um (23,724.7 um2), 849.1 um2 (3.5%) below release 1.1's.

6 What was not run
==================

The trials stop at the routed layout, without sign-off. Values below 19 and above 21 were not run,
since 19 and 21 already lie farther from 48,000 than 20. The final was not run at 21 slots in its
own outline of 42.5%.
