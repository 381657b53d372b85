=================================================
R3: Sign-off with the ECO Stage and the New Merge
=================================================

Run R3 rebuilt the base revision from synthesis to GDS on commit 8c735fc and ran the whole sign-off
command with ``--record``. Two things had changed since run R2. The barrier merges an arm and a flit
by their cycle at the unit pins and ends an over-long count at zero, and the flow has an ECO stage on
the routed database between routing and the GDS.

1 Result
========

The verdict was SIGNOFF OPEN with 27 checks passed and ir open. The lines that changed against R2
are below.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 610 s
   PASS  slack        36 of 36 items passed, 616 s
   PASS  bench        15 of 15 items passed, 891 s
   PASS  coverage     3 of 3 items passed, 1394 s
   OPEN  ir           0 of 2 items passed, 1918 s
           fail drop/VDD: 3.1873 % (at most 3), 20.1 mV at gen_port[2].u_ingress.u_buffer_header.u_macro
           fail drop/VSS: 5.1951 % (at most 3), 32.7 mV at gen_port[3].u_ingress.u_buffer_low.u_macro
   PASS  mutants      2 of 2 items passed, 1949 s
   SIGNOFF OPEN mcb_base (not signed off): 27 passed; open: ir

The main figures are compared with run R2 below.

===========================  ==============  ==============
Figure                       R2              R3
===========================  ==============  ==============
Setup slack, SS              +77.0 ps        +78.2 ps
Hold slack, FF               +5.1 ps         +4.8 ps
Placed cells                 51,581          51,077
Worst slew, SS               349.5 ps        258.2 ps
Completion latency           2 cycles        3 cycles
Static IR drop, VDD / VSS    3.19 / 5.19%    3.19 / 5.20%
Lines / branches covered     99.5 / 99.3%    99.6 / 99.3%
Mutants caught, all          29 of 30        28 of 30
===========================  ==============  ==============

2 Diagnosis
===========

The ECO stage was first tried on a copy of run R2's routed database. There it resized the four hold
cells (HB1xp67) whose outputs missed the slew limit to BUFx2 and routed their eight nets again, with
no router violation. The flow's own report read 356, 355, 354 and 348 ps before and 120 to 132 ps
after, and sign-off's electrical and slack checks on that layout passed. In R3's rebuild the router
left no pin over the limit, so the ECO stage found nothing to do (0 slew, 0 load, 0 fanout misses),
and sign-off's worst slew was 258.2 ps on hold9247/Y. The stage stays in the flow for the runs that
need it.

Three mutants survived, two of them in the handshake synchronizers of the clock-crossing FIFOs and
one in bit 12 of a barrier's remaining count. The bars were met (28 of 30 and 19 of 20).

3 Next
======

After this run the handshake model found a fault in the clock-crossing FIFOs' reset handshake, fixed
in commit 1bd5ca6, so R3's RTL is not the frozen RTL. Run R4 signs off both levels on the fixed RTL.
