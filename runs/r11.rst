==============================================================
R11: Area-Recovery Derivative, Whole Sign-Off, SIGNOFF PASS
==============================================================

Run R11 rebuilt both revisions of the area-recovery derivative from synthesis to GDS in a clean
checkout of commit 05184c4 with an empty build folder, and ran ``make signoff
SIGNOFF_FLAGS=--record``. The derivative's RTL and outline were frozen at commit ce857ce
(Iller-MCB Block Specification, section 11.1): ``BARRIER_SLOTS`` is 20 in place of 24, and the
outline has 443 rows in place of 451 (``runs/sizing.rst``). The commits between ce857ce and 05184c4
change documents and the spares stage's refusal of an outline that is too small, which leaves both
layouts' DEFs byte for byte those of the sizing trials T4 and T16. The run is compared below with
run R9, release 1.1 (commit d828bd7).

A first attempt of this run, at commit 885453e, was stopped after the machine's disk filled and
several sign-off steps of the base failed to write their files. Its layouts were the same, and
none of its verdicts is used here.

1 Result
========

Both levels ended SIGNOFF PASS, with no configuration eased against run R9.

.. code-block:: text

   SIGNOFF PASS mcb_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcb_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   0 of 2 levels failed

The final's ``[frozen]`` table found 0 changes of ports, pins, pin order and outline against the
base's routed layout. The structure check listed the same constant outputs and unread input as in
run R9 (12 constant outputs on the base, one unread input on both), and the equivalence check proved
every output, register and macro input on both levels. The project's own checks passed on both
levels, and the hand-off views were written and read back.

2 Figures against Run R9
========================

Slack is the sign-off command's, at SS for setup and at FF for hold. Placed cells are sign-off's
count after the tree and repair, taps and fill excluded, and the utilization is the floorplan
check's on the placed layout over the core less the keep-out. Power and drop are estimates, since
the macros have a typical view only. Wire length, congestion, the router's markers, hold buffers
and the SLVT share come from the flow's logs and the project's Vt check on the routed DEFs.

==================================  ============  ============  ============  ============
Figure                              Base, R9      Base, R11     Final, R9     Final, R11
==================================  ============  ============  ============  ============
Barrier slots                       24            20            24            20
Die area, um2                       24,573.8      23,724.7      24,573.8      23,724.7
Core area, um2                      23,882.5      23,045.5      23,882.5      23,045.5
Placed cells                        51,356        48,451        57,949        55,630
Placed cells without spares         50,546        47,701        57,034        54,775
Utilization with spares             42.86%        42.23%        46.80%        46.58%
Utilization without spares          42.40%        41.79%        46.28%        46.07%
Utilization, sign-off's count       45.51%        44.84%        49.90%        49.89%
Setup slack, func                   +74.8 ps      +74.0 ps      +79.4 ps      +78.6 ps
Hold slack, func                    +3.9 ps       +5.8 ps       +7.7 ps       +4.9 ps
Setup slack, shift                  +245.0 ps     +218.2 ps     +181.0 ps     +188.5 ps
Hold slack, shift                   +3.9 ps       +5.8 ps       +7.7 ps       +4.9 ps
Core clock latency, SS              279.3 ps      245.1 ps      256.7 ps      302.2 ps
Core clock skew, SS                 20.2 ps       13.4 ps       15.9 ps       20.1 ps
Static drop, VDD                    2.53%         2.38%         2.52%         2.37%
Static drop, VSS                    2.15%         2.23%         2.14%         2.23%
Power at the workload, SS           114.0 mW      112.9 mW      111.5 mW      110.9 mW
SLVT share of cells                 3.20%         3.35%         3.65%         3.08%
Wire length                         487,914 um    464,614 um    525,537 um    505,197 um
Vias                                586,410       552,978       648,031       615,799
Edges into the held-back capacity   841           787           1,116         900
Hold buffers added after routing    1,179         1,113         1,243         1,689
Router markers, DRC violations      0, 0          0, 0          0, 0          0, 0
==================================  ============  ============  ============  ============

Every figure meets its target. The die is 849.1 um2 smaller (3.5%), and the base places 2,845
cells fewer without spares, 299 below the estimate of 48,000. The final places 54,775, which
replaces its estimate of 52,000 (Iller-MCB Block Specification, section 11). Neither level
overflowed in global routing. The held-back capacity is the share of each gcell edge that the
router keeps back, and the edge counts are those of the first global route. Both DRC columns are
the sign-off deck's violations, on 52 of the die's 260 windows, beside 47,587 (base) and 47,185
(final) markers in rules that stock blocks break too.

3 Figures That Moved the Wrong Way
==================================

The narrower block shortens the crossbar's wires, but most figures that moved are set by logic
depth from synthesis or by the shape of the clock tree, not by wire. The causes below were traced
in the flow's and the sign-off command's timing reports.

The base lost 0.8 ps of setup slack. Its worst path is of the same kind as in run R9, an error
flag into an error counter of the register file (``u_regs.arm_zero_q[2]`` to
``u_regs.count[8][13]``, against ``u_regs.not_armed_q[1]`` to ``u_regs.count[5][12]``). The data
path is 8.3 ps shorter, but the pessimism removal falls from 12.9 to 6.6 ps, because the launch and
capture clocks now part right after the root buffer, where in R9 they shared two buffers.

The base's shift-mode setup slack fell from 245.0 to 218.2 ps. It is the 909 ps bound on the
fabric-to-core crossings, and its worst path (``u_request_fifo.storage[2][29]`` to
``u_regs.count[8][13]``) has 18 cells, against 13 on R9's worst. The wire delay on it is 6 ps
against 12, so the loss is logic depth from synthesis.

The final's hold slack fell from 7.7 to 4.9 ps, and its skew rose from 15.9 to 20.1 ps. Its core
tree has one level more than R9's and is 45.5 ps longer at SS, in a smaller die with fewer sinks.
The worst hold path is a macro read address (``gen_port[2].u_ingress.read_pointer[0]`` to the
low payload macro of port 2), whose clock pin the tree reaches 22.5 ps after the launching
register, against 19.8 ps on R9's worst macro path. The route stage's hold repair added 1,689
buffers against 1,243, most of them at scan inputs, where the deeper tree is first timed on routed
clock nets. The tree builder's choice of depth was not traced further.

VSS drop rose from 2.15% to 2.23% (14.1 mV against 13.5 mV), while VDD fell from 2.53% to 2.38%.
The worst VSS node moved from port 3's header macro to port 2's high payload macro (116.3, 25.8
um). The macros draw the same current in a grid 3.5% smaller, with the four macro groups 1.15 um
closer together, and the pads moved 2.5 um west with the block's new place on the bump array
(Iller-MCB Integration Notes, section 7.2). No run separated the two.

The base's SLVT share rose from 3.20% to 3.35% with fewer SLVT cells (1,623 against 1,644),
because all cells fell by 2,905. The wire per routed cell rose by 0.9% in the base, because the
crossbar, clock and port nets keep their length (139,530 um against 139,526) while the removed
barrier slots had short local nets. Without those nets the wire per cell fell by 1.1%.

The crossbar's worst path has 24.9 ps of wire delay against 38.3 ps in the base and 34.2 against
45.1 ps in the final. The arbitration loop's wire is 10 to 17 ps of about 710 ps, so the outline
does not shorten it measurably, and its slack moved by -4.5 ps in the base (two cells more) and by
-1.6 ps in the final (the longer tree).

4 Hand-off Views
================

``make handoff`` wrote every view of both levels, and the load step read each back in a fresh
session for each mode and corner. Every name matched, every loaded net had parasitics, and every
report clocked every register. The load step's reports read the figures below in ps.

======================  ==============  ==============  ==============  ==============
Report                  Base, setup     Base, hold      Final, setup    Final, hold
======================  ==============  ==============  ==============  ==============
func, SS                +69.9           +18.4           +73.6           +19.4
func, TT                +238.8          +10.4           +205.3          +11.8
func, FF                +275.1          +4.9            +251.6          +6.2
shift, SS               +209.7          +18.0           +180.3          +19.4
shift, TT               +419.4          +10.8           +394.8          +11.8
shift, FF               +530.0          +6.5            +510.0          +6.2
======================  ==============  ==============  ==============  ==============

The views read 4.1 ps (base) and 5.0 ps (final) less setup slack at SS than sign-off, against 5.2
and 3.4 ps in run R9, the difference that the Iller-MCB Integration Notes, section 8.4, trace to the
layout tool's extraction. Against the netlist, the Liberty views gave at most 1.4 ps (base, FF) and
3.1 ps (final, TT) more hold slack, against 1.4 and 2.6 ps in run R9.

5 Not Run or Not Judged
=======================

- The macros have a typical view only, so their timing, power and drop are estimates, and the
  power check's activity comes from a run without cell delays, so glitch power is left out.
- The sign-off DRC deck ran on 52 of the die's 260 windows of each level, and no other draw was
  run on these layouts. ASAP7 has no LVS deck: the sign-off LVS traced the GDS's metal and vias
  to the cells' pins.
- 10 of 34,064 compare points of the base (R9: 12 of 36,080) and 9 of 38,603 of the final (R9: 12
  of 40,619) rest on random cycles in the sign-off RTL check, not on proof.
- The release bars (``--release``) were not run. The release of the derivative follows once the
  locked die-area goal names its outline.
- The crossbar trunk's length in the base (112,548 um against 111,166) and the final tree's extra
  level were not traced to their cause.
