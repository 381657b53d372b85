=============================================
R4: First Sign-off of Both Levels, Frozen RTL
=============================================

Run R4 rebuilt both revisions from synthesis to GDS, from commit 0865382 in a fresh build folder,
and ran the whole sign-off command on each level with ``--record`` on commit 0d90483. The RTL is the
frozen RTL of commit 1bd5ca6, with the reset handshake fix that the handshake model called for. The
later commits up to 0d90483 changed only the bench, the documents, the checks and the pending list.
A first start of both runs on commit 0865382 was stopped after a quarter of an hour, because a
bench run had found that the ERROR windows of the new handshake no longer matched the bench (commit
d2a1aed), and nothing of it is recorded.

1 Result
========

The base ended SIGNOFF OPEN with 27 checks passed and ir open. The final ended SIGNOFF FAIL with
28 checks passed, failing only ir, because its pending row was added while the run was going and
the run had read the list at its start. A run of the ir check alone on the same layout with the row
in place (``--only ir``) read it as OPEN, with the same figures, and ended SIGNOFF PARTIAL, as any
run of some checks does. The main lines of both runs are below.

.. code-block:: text

   mcb_base
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.1852 % (at most 3), 20.1 mV at gen_port[2].u_ingress.u_buffer_header.u_macro
           fail drop/VSS: 5.1846 % (at most 3), 32.7 mV at gen_port[3].u_ingress.u_buffer_low.u_macro
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN mcb_base (not signed off): 27 passed; open: ir

   mcb_final
   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        16 of 16 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.1698 % (at most 3), 20 mV at gen_port[2].u_ingress.u_buffer_header.u_macro
           fail drop/VSS: 5.1262 % (at most 3), 32.3 mV at gen_port[3].u_ingress.u_buffer_low.u_macro
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL mcb_final (not signed off): 28 passed; failed: ir

The figures of both levels are compared with run R3 below.

===============================  ==============  ==============  ==============
Figure                           R3, base        R4, base        R4, final
===============================  ==============  ==============  ==============
Setup slack, SS                  +78.2 ps        +90.9 ps        +67.0 ps
Hold slack, FF                   +4.8 ps         +6.6 ps         +4.5 ps
Synthesized cells                37,670          37,549          42,433
Placed cells                     51,077          50,533          56,496
Utilization at placement, plan   42.43%          42.42%          46.24%
Worst slew, SS                   258.2 ps        255.0 ps        253.1 ps
Clock skew                       --              17.1 ps         20.5 ps
Power at the workload            113.8 mW        113.7 mW        110.9 mW
Static IR drop, VDD / VSS        3.19 / 5.20%    3.19 / 5.18%    3.17 / 5.13%
Lines / branches covered         99.6 / 99.3%    99.5 / 99.3%    99.6 / 99.4%
Mutants caught, all              28 of 30        28 of 30        27 of 30
Mutants caught, control logic    19 of 20        20 of 20        20 of 20
===============================  ==============  ==============  ==============

The frozen check of the final compared its ports, pins, pin order and outline with the base's
routed DEF of the same run and found no change. The own checks passed on both levels: the floorplan
check, the SLVT share (3.3% on the base and 3.7% on the final), the scan shift through all 16 chains of the routed
netlist, the four-state run, and the clock report, whose bad-input case with a cut leaf pin failed
as it should. ``make handoff`` wrote all nine views of both levels.

2 Diagnosis
===========

The drop is the same on both levels and has the cause of runs R2 and R3: each macro counts its
Liberty clock-pin power and the locked 1.5 mW on top, about 7.4 mW in all, against the 1.5 mW of
the requirements. Both levels stand in ``signoff/pending`` with their figures.

The final's monitors cost 13% more synthesized cells than the base and 12% more placed cells, above
the plan's 8% (Iller-MCB Block Specification, section 12.6), and its placed count of 56,496 is above
the planned 52,000, inside the limit of 104,000. Its worst setup path is an error counter of the
register file, not a monitor path.

Mutant survivors are listed below. They are within the bars. The first has a directed case in
test=barrier since this run (commit after 0d90483), which fails on a copy of the RTL with that bit
stuck and passes on the RTL, and the other two have no better test yet.

=========================================================  =====================================
Survivor                                                   Why no run catches it
=========================================================  =====================================
Bit 12 of a slot's remaining count read as 0 in unit 7     No run armed unit 7 with 4,096 bytes
(both levels)                                              or more (a directed case is added
                                                           after this run)
One synchronizer stage left out of the request FIFO's      Shifts the handshake by one cycle,
handshake synchronizer (both levels)                       inside the ranges that the interface
                                                           allows for the clock phase
Clock of a monitor threshold's clock gate inverted         The threshold register loads at the
(final)                                                    falling edge, and no read follows the
                                                           write within half a cycle
=========================================================  =====================================

3 Next
======

The ir item needs the limit's macro power restated by the owner of the locked limits, or a macro
view whose power stands for the 1.5 mW. Nothing else is open on either level.
