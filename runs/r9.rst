=================================================
R9: Whole Sign-Off with Spare Cells, SIGNOFF PASS
=================================================

Run R9 rebuilt both revisions from synthesis to GDS in a clean checkout of commit
d828bd71e1a74d1154f3bc986548284da8452887 (d828bd7) with an empty build folder, and ran ``make
signoff SIGNOFF_FLAGS=--record``. The commit differs from run R8's (4c77b6f) in the spares stage,
which places 54 groups of spare cells in the base and 61 in the final after placement (Iller-MCB
Block Specification, section 6.5), in the clock-tree stage, which protects the spare flip-flops once
they hang on the tree, and in the project's floorplan and scan checks, which count the spares. The
RTL, the constraints and the sign-off configurations are those of run R8. The same checkout then
ran the release bars on both levels (``runs/release-1.1.rst``).

1 Result
========

Both levels ended SIGNOFF PASS, and ``make signoff`` ended with no level failed.

.. code-block:: text

   SIGNOFF PASS mcb_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcb_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   0 of 2 levels failed

The spares needed no entry in either configuration. The structure check listed the same 12
constant outputs and one unread input as in run R8, and the equivalence check proved the netlist
with the spares against the synthesized one. The project's own checks passed on both levels. The
floorplan check's spare figures of the placed layout are listed below.

======================================  ==============  ==============
Figure                                  Base            Final
======================================  ==============  ==============
Placed cells with spares                42,045          47,166
Placed cells without spares             41,235          46,251
Spare and tie cells                     810             915
Utilization with spares, plan           42.86%          46.80%
Utilization without spares, plan        42.40%          46.28%
Spare groups                            54              61
Reach, worst register                   24.9 um         23.1 um
Spare flip-flops off the chains         108             122
======================================  ==============  ==============

Every spare and tie reached the routed DEF with its master unchanged, 810 instances on the base and
915 on the final, so repair sized and removed none. The scan check shifted all 16 chains with the
chain lengths of run R8, and reported the spare
flip-flops as off the chains. The clock report counted the spare flip-flops among the register
sinks.

2 Figures against Run R8
========================

Slack is at SS for setup and at FF for hold, from the sign-off command. Placed cells are sign-off's
count after the tree and repair, taps and fill excluded.

================================  ==============  ==============  ==============  ==============
Figure                            Base, R8        Base, R9        Final, R8       Final, R9
================================  ==============  ==============  ==============  ==============
Setup slack                       +88.2 ps        +74.8 ps        +77.4 ps        +79.4 ps
Hold slack                        +4.8 ps         +3.9 ps         +4.4 ps         +7.7 ps
Placed cells                      51,037          51,356          56,734          57,949
Core clock skew, sign-off         15.0 ps         20.2 ps         23.0 ps         15.9 ps
Static drop VDD / VSS             2.53 / 2.15%    2.53 / 2.15%    2.52 / 2.14%    2.52 / 2.14%
Power at the workload, SS         113.7 mW        114.0 mW        110.7 mW        111.5 mW
Pins annotated by the workload    100%            100%            100%            100%
Wire length                       489,506 um      487,914 um      523,395 um      525,537 um
DRC and router markers            0               0               0               0
================================  ==============  ==============  ==============  ==============

Every figure still meets its target. The base lost 13.4 ps of setup slack. Its worst path is of the
same kind as in run R8, from an error flag to an error counter in the register file
(``u_regs.not_armed_q[1]`` to ``u_regs.count[5][12]``, against ``u_regs.arm_busy_q[2]`` to
``u_regs.count[7][12]``). Data arrival is the same to 0.1 ps (1.0512 against 1.0513 ns), and so are
the launch and capture arrivals within 1.2 ps. The loss is in the clock reconvergence pessimism
removal, 12.9 ps against 26.1 ps. With the 108 spare flip-flops among its sinks, and the cells that
legalization moved beside the groups, the tree builder clustered the north registers differently.
The two clock paths now share the root buffer and one level below it, where in run R8 they shared
five buffers down to the leaf level.

The final's worst path is of the same kind (``u_regs.arm_zero_q[1]`` to ``u_regs.count[8][4]``,
against ``u_regs.no_credit_q[2]`` to ``u_regs.count[3][12]``). Its capture clock arrives 8.6 ps
later than in run R8 and its launch clock 4.2 ps later, its data path is 3.7 ps longer and its
pessimism removal 1.1 ps larger, for 2.0 ps more slack. Hold at FF moved by -0.9 ps in the base and
+3.3 ps in the final with the new tree; the hold paths were not compared one by one.

The placed cells grew by 319 in the base and 1,215 in the final. The spares add 810 and 915 cells,
and repair and hold buffering, which the new tree changed, took 491 cells fewer in the base and 300
more in the final. The power grew by 0.3 mW in the base and 0.8 mW in the final, the clock tree's
share by 0.2 and 0.8 mW, with the spare flip-flops' clock pins on the tree. The drop
is the same to 0.01 points on both rails.

3 Hand-off Views
================

``make handoff`` wrote every view of both levels, and the load step read each back in a fresh
session for each mode and corner. Every name matched, every loaded net had parasitics, the port
slack under the resolved SDCs equalled that under the project's constraints within 0.001 ps, and
every report clocked every register, spare flip-flops included: 11,058 of 11,058 on the base and
12,585 of 12,585 on the final. Both bad hand-off SDCs were rejected on both levels. The load step's
reports read the figures below in ps.

======================  ==============  ==============  ==============  ==============
Report                  Base, setup     Base, hold      Final, setup    Final, hold
======================  ==============  ==============  ==============  ==============
func, SS                +69.6           +20.8           +76.0           +20.0
func, TT                +223.0          +12.2           +228.7          +12.7
func, FF                +263.5          +6.1            +270.0          +8.0
shift, SS               +236.0          +20.8           +173.3          +20.0
shift, TT               +429.9          +12.2           +383.8          +12.7
shift, FF               +536.3          +6.7            +497.8          +8.0
======================  ==============  ==============  ==============  ==============

The views read 5.2 ps (base) and 3.4 ps (final) less setup slack at SS than sign-off, the
difference that the Iller-MCB Integration Notes, section 8.4, trace to the layout tool's
extraction. The Liberty views gave at most 1.4 ps (base) and 2.6 ps (final, at ``cu_6_credit``)
more hold slack than the netlist, against 2.1 and 4.8 ps in run R8.

4 Not Run or Not Judged
=======================

- The macros have a typical view only, so their timing, power and drop are estimates, and the
  power check's activity comes from a run without cell delays, so glitch power is left out.
- The sign-off DRC deck ran on 52 of the die's 260 windows of each level, as in run R8, and no
  other draw was run on these layouts.
- ASAP7 has no LVS deck: the sign-off LVS traced the GDS's metal and vias to the cells' pins.
- 12 of 36,080 compare points of the base (R8: 11) and 12 of 40,619 of the final rest on random
  cycles in the sign-off RTL check.
- The spares stage was not run with another thread count, and no spare was used on these layouts.
  The metal-only ECO stage was rehearsed on the routed base of this run in a configuration of its
  own (run R10, ``runs/r10.rst``).
