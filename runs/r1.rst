==============================
R1: First Sign-off of the Base
==============================

Run R1 took the base revision at 24 barrier slots from synthesis to GDS with the committed stages
of commit 1ec3505, and ran the whole sign-off command on it, in both modes. It is the first routed
layout of the block.

1 Result
========

The sign-off command passed 26 checks and failed three. Its summary lines are below.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 5 items passed
           fail rule/M7.W.2: 89 of 'Max. horizontal width of M7 : 640nm' at (46.28, 51.68) ...
           fail rule/V6.S.1-2-3: 906 of 'Min. spacing between V6 : 45nm' at (40.72, 54.38) ...
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 6.4544 % (at most 3), 40.7 mV at gen_port[1].u_ingress.u_buffer_header.u_macro
           fail drop/VSS: 9.0056 % (at most 3), 56.7 mV at gen_port[0].u_ingress.u_buffer_low.u_macro
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for mcb_base
   SIGNOFF FAIL mcb_base (not signed off): 26 passed; failed: ir, drc, record

The main figures are listed below.

===========================  =============
Figure                       Value
===========================  =============
Setup slack, SS              +69.9 ps
Hold slack, FF               +5.7 ps
Clock skew / latency         20.6 / 256.8 ps
Placed cells                 50,711
Utilization (sign-off)       45.0%
Power at the workload        113.6 mW
Macro power                  90.7 mW
Static IR drop, VDD / VSS    6.45 / 9.01%
===========================  =============

2 Diagnosis
===========

Both DRC rules fall on the power grid. The M7 straps are wider than the 640 nm that the deck allows
for horizontal M7, and the grid's via arrays between M6 and M7 stand closer than the 45 nm spacing
of V6. Neither touches a signal wire.

The drop peaks at the macros. The macro's Liberty gives its two clock pins 1.345 pJ an edge each, so
at 1.1 GHz each macro draws about 6 mW from its clock pins alone, and the sign-off command adds the
specification's 1.5 mW on top. The twelve macros make 90.7 of the 113.6 mW, all of it drawn through
their M4 supply pins from the M5 straps above them, and the worst points sit at the macros' lower
edge, farthest from the M9 feed rows.

3 Fix
=====

The grid's M7 straps are narrowed to the deck's width, the M6 to M7 connections get a wider cut
pitch, and the macro band gets denser M5 straps with more vias down to the macro pins. The figures of
that run go in the table when it has run. The record check needs a run with ``--record``, which is
made once the other checks pass.
