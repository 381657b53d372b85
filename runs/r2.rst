========================================
R2: Sign-off with the Widened Power Grid
========================================

Run R2 rebuilt the base revision from synthesis to GDS with the power grid of commit d6cf264 and ran
the whole sign-off command with ``--record``. The bench files of commit 8bdd9c8, which changed only
comments and alignment, were in place for its bench, coverage, gate-level and mutant checks.

1 Result
========

The two DRC rules of run R1 are gone, and the drop fell by half. The summary lines of the changed
checks are below.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 4 pins over; worst hold14448/Y 0.3495 ns (at most 0.32) ...
           fail slew/shift/SS: 4 pins over; worst hold14448/Y 0.3495 ns (at most 0.32) ...
   FAIL  drc          3 of 5 items passed
           fail pending/rule/M7.W.2: nothing fails under the pending row ...: remove the row
           fail pending/rule/V6.S.1-2-3: nothing fails under the pending row ...: remove the row
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.1919 % (at most 3), 20.1 mV at gen_port[2].u_ingress.u_buffer_header.u_macro
           fail drop/VSS: 5.1876 % (at most 3), 32.7 mV at gen_port[3].u_ingress.u_buffer_low.u_macro

The drc check failed only on its two pending rows, which no marker falls under any more, and the
record check only on its own pending row, since the run wrote ``runs/signoff.csv``. The three rows
were removed before the run ended. The main figures are compared with run R1 below.

===========================  ==============  ==============
Figure                       R1              R2
===========================  ==============  ==============
Setup slack, SS              +69.9 ps        +77.0 ps
Hold slack, FF               +5.7 ps         +5.1 ps
Placed cells                 50,711          51,581
Grid DRC markers             995             0
Static IR drop, VDD / VSS    6.45 / 9.01%    3.19 / 5.19%
Slew over the limit          0 pins          4 pins
===========================  ==============  ==============

2 Diagnosis
===========

The drop still peaks at the macros, whose Liberty view draws about 5.9 mW from the two clock pins
of each at 1.1 GHz. The locked limit adds the specification's 1.5 mW to that instead of standing for
it, so each macro counts about 7.4 mW where the requirements count 1.5 mW. A scratch sign-off of the
same grid with the macros at 1.5 mW read 1.19% on VDD and 1.79% on VSS. The item stays pending with
R2's figure.

The four slew misses are outputs of hold buffers that drive long wires at SS. Run R1's routing of
the narrower grid gave them shorter wires, and they passed there.

3 Next
======

An ECO stage on the routed database is to resize the four hold buffers and route their nets again.
The grid can still be widened at the macros' lower edge, where both worst points lie.
