=====================================================
R7: Power and IR Drop at 1.5 mW a Register-File Macro
=====================================================

Run R7 ran the sign-off command's power and IR checks alone on run R6's routed layouts of both
levels, after the amended locked limits were copied in (commit 35c70d0). The limits now count each
of the twelve register-file macros at the specification's estimate of 1.5 mW, added to the power
that the macro's own Liberty view gives. Each level ran in its own output folder, side by side:

.. code-block:: text

   signoff run signoff/mcb_base.toml  -j 4 --only power,ir --out <folder>/base
   signoff run signoff/mcb_final.toml -j 4 --only power,ir --out <folder>/final

The configuration, grid, feed model and layouts are those of run R6 (commit fce4d9b, grid G3 of
run R5). Nothing in the layout was changed for this run.

1 Result
========

Both checks passed on both levels. The verdict is SIGNOFF PARTIAL, as for every ``--only`` run.

.. code-block:: text

   mcb_base
   PASS  power        4 of 4 items passed, 706 s
   PASS  ir           2 of 2 items passed, 1060 s
   figures: power_mw=113.67
   SIGNOFF PARTIAL mcb_base (not signed off): 2 passed; not run: lock, design, bench, ...
   mcb_final
   PASS  power        4 of 4 items passed, 813 s
   PASS  ir           2 of 2 items passed, 1164 s
   figures: power_mw=110.73
   SIGNOFF PARTIAL mcb_final (not signed off): 2 passed; not run: lock, design, bench, ...

The items of each check, as ``report.json`` gives them:

.. code-block:: text

   mcb_base
   power annotated      100 % (at least 95), of 210055 pins
   power total          113.7 mW on the run test=workload, mode func, corner SS
   ir    drop/VDD       2.5329 % (at most 3), 16 mV at gen_port[1].u_ingress.u_buffer_header.u_macro (89.014, 25.824)
   ir    drop/VSS       2.1468 % (at most 3), 13.5 mV at gen_port[3].u_ingress.u_buffer_header.u_macro (157.324, 25.824)
   mcb_final
   power annotated      100 % (at least 95), of 234756 pins
   power total          110.7 mW on the run test=workload, mode func, corner SS
   ir    drop/VDD       2.5208 % (at most 3), 15.9 mV at gen_port[1].u_ingress.u_buffer_header.u_macro (89.014, 25.824)
   ir    drop/VSS       2.136 % (at most 3), 13.5 mV at gen_port[3].u_ingress.u_buffer_header.u_macro (157.324, 25.824)

The checks noted that the workload's activity comes from a run without cell delays, so glitch power
is left out, that the register files' power is only what their Liberty view and ``macro_mw`` state,
so power and drop are estimates, and that the drop is static with ideal supplies at the 81 VDD and
54 VSS feed points of the configuration.

2 Figures
=========

=====================================  ==============  ==============
Figure                                 Base            Final
=====================================  ==============  ==============
Total power at SS, workload            113.7 mW        110.7 mW
Register files (Liberty + 12 x 1.5)    90.7 mW         90.7 mW
Internal / switching / leakage         84.6 / 8.9 /    82.8 / 7.6 /
                                       2.2 mW          2.4 mW
Clock network                          4.7 mW          4.1 mW
Sequential / combinational             10.7 / 7.7 mW   9.4 / 6.6 mW
Workload length                        2,584.9 ns      3,597.4 ns
Pins annotated by the workload         100% of         100% of
                                       210,055         234,756
VDD drop, worst                        2.53%, 16.0 mV  2.52%, 15.9 mV
VSS drop, worst                        2.15%, 13.5 mV  2.14%, 13.5 mV
=====================================  ==============  ==============

The register files' Liberty view gives about 72.7 mW for the twelve (run R6's per-instance power),
and the limits add 18.0 mW, so the total is 18.0 mW above the sum that run R6's stand-in read
(95.7 mW base, 92.7 mW final). The power check's own bar, the share of pins whose activity the
workload sets, is judged for the first time here and passes at 100% on both levels: every net of
the routed netlist took its activity from the workload's trace.

The worst node of each rail is at a pin of a register-file macro in the south band, where the
macros and the ingress registers draw most of the current: VDD at port 1's header buffer, VSS at
port 3's. With 1.5 mW added to each macro the drop rose from 2.05% to 2.53% on VDD and from 1.74%
to 2.15% on VSS on the base, against the stand-in's R6 figures on the same layout, both below the
3% limit. The layout therefore stays as it is, and no grid change was tried.

3 Drop Maps
===========

The pictures below are a reading aid, drawn by ``scripts/drop_map.py`` (``make drop-map``) from the
IR check's own voltage files of the base: each 1 x 1 um square takes the worst drop of the nodes
under it, from blue (none) to red (16 mV). The macros are white, but for their pins.

.. image:: r7_drop_base_vdd.png
   :alt: VDD drop of the base, run R7

.. image:: r7_drop_base_vss.png
   :alt: VSS drop of the base, run R7

4 What Changed After the Run
============================

With both checks judging, the IR-drop stand-in (``scripts/ir_drop.tcl``, its bad-input case and its
make targets) repeated a check that the command makes, and was removed, with the four pending rows
whose reasons started with 'tool:' (commit 90c5072). Those reasons were wrong: the sign-off
command's help on the layout checks says that ``macro_mw`` is added to each instance of the macro,
so the locked 0.0 mW added nothing, and the command asks for a value above zero. The cause lay in the
locked limit, not in the command.
