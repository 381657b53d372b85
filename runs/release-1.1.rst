=============================
Release 1.1 of Both Revisions
=============================

Release 1.1 is commit d828bd71e1a74d1154f3bc986548284da8452887 (d828bd7), tagged ``v1.1``. A fresh
clone may hold no tags, so the rebuild starts from the commit: ``git checkout
d828bd71e1a74d1154f3bc986548284da8452887``. Both revisions were rebuilt and judged in a clean
checkout of that commit with an empty build folder by ``make signoff SIGNOFF_FLAGS=--record`` (run
R9, ``runs/r9.rst``), and ``signoff run signoff/NAME.toml --release`` then ran on both levels in the
same checkout, on the same layouts, each with its own output folder (``--out
build/release/NAME``), side by side at ``-j 6``.

Against release 1.0.1 (commit 4c77b6f) the release carries spare cells in both revisions: 54 groups
of 14 spares and a tie in the base (810 cells) and 61 in the final (915 cells), placed by a stage of
their own after placement (Iller-MCB Block Specification, section 6.5). The RTL, the constraints,
the sign-off configurations and the locked limits are those of release 1.0.1, and neither
configuration needed an entry for the spares. The metal-only ECO stage and its rehearsal (run R10)
landed in later commits, which change no input of either level's layout.

1 Verdicts
==========

Both levels ended SIGNOFF PASS in the ordinary run and under the release bars.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   SIGNOFF PASS mcb_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcb_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   0 of 2 levels failed

   signoff run signoff/mcb_base.toml --release -j 6 --out build/release/mcb_base
   SIGNOFF PASS mcb_base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/mcb_final.toml --release -j 6 --out build/release/mcb_final
   SIGNOFF PASS mcb_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release runs judge ``record`` too, against the figures that the ordinary run wrote to
``runs/signoff.csv`` in the same checkout, and every figure was within its 2%. The items that were
not judged have the command's reasons given in ``runs/r9.rst``.

2 Excerpts of the Release Reports
=================================

The items below are quoted from ``report.json`` of each release run.

Timing, the worst item of each kind (slack in ns):

.. code-block:: text

   mcb_base
   slack  setup/func/SS   0.074756 ns (at least 0), u_regs.not_armed_q[1]$_SDFF_PP0_/QN to u_regs.count[5][12]$_SDFF_PP0_/D
   slack  hold/func/FF    0.003875 ns (at least 0), scan_in[9] to gen_unit[4].u_barrier.remaining[18][19]$_DFFE_PP_/SI
   slack  setup/shift/SS  0.24496 ns (at least 0), u_request_fifo.storage[3][41]$_DFFE_PP_/QN to u_response_fifo.storage[1][2]$_DFFE_PP_/D
   slack  hold/shift/FF   0.003875 ns (at least 0), scan_in[9] to gen_unit[4].u_barrier.remaining[18][19]$_DFFE_PP_/SI
   mcb_final
   slack  setup/func/SS   0.079424 ns (at least 0), u_regs.arm_zero_q[1]$_SDFF_PP0_/QN to u_regs.count[8][4]$_SDFF_PP0_/D
   slack  hold/func/FF    0.007678 ns (at least 0), gen_port[1].u_ingress.pin_data[1]$_SDFF_PP0_/QN to gen_port[0].u_ingress.launch_offset[1]$_SDFF_PP0_/SI
   slack  setup/shift/SS  0.18096 ns (at least 0), u_request_fifo.storage[0][34]$_DFFE_PP_/QN to u_response_fifo.storage[0][1]$_DFFE_PP_/D
   slack  hold/shift/FF   0.007678 ns (at least 0), gen_port[1].u_ingress.pin_data[1]$_SDFF_PP0_/QN to gen_port[0].u_ingress.launch_offset[1]$_SDFF_PP0_/SI

Static drop per rail, at SS with 1.5 mW added to each macro:

.. code-block:: text

   mcb_base
   ir  drop/VDD  2.533 % (at most 3), 16 mV at gen_port[1].u_ingress.u_buffer_header.u_macro (89.014, 25.824)
   ir  drop/VSS  2.1476 % (at most 3), 13.5 mV at gen_port[3].u_ingress.u_buffer_header.u_macro (157.324, 25.824)
   mcb_final
   ir  drop/VDD  2.5233 % (at most 3), 15.9 mV at gen_port[1].u_ingress.u_buffer_header.u_macro (89.014, 25.824)
   ir  drop/VSS  2.1375 % (at most 3), 13.5 mV at gen_port[3].u_ingress.u_buffer_header.u_macro (157.324, 25.824)

Power:

.. code-block:: text

   mcb_base
   power  annotated  100 % (at least 95), of 210949 pins
   power  total      114 mW on the run test=workload, mode func, corner SS
   mcb_final
   power  annotated  100 % (at least 95), of 237478 pins
   power  total      111.5 mW on the run test=workload, mode func, corner SS

DRC, LVS and the final's pins and outline against the base:

.. code-block:: text

   mcb_base
   drc  gds/wires  0 wires, vias or pins of the database are missing from the GDS
   drc  gds/cells  0 cells differ between the GDS and the database
   drc  deck       ran 258 rules; markers in .../release/mcb_base/drc/violations.txt
   lvs  ports      0 of 2617 ports lack their label on their pin
   lvs  shorts     0 shorts
   lvs  opens      0 of 53006 nets open
   mcb_final
   drc  gds/wires  0 wires, vias or pins of the database are missing from the GDS
   drc  gds/cells  0 cells differ between the GDS and the database
   drc  deck       ran 258 rules; markers in .../release/mcb_final/drc/violations.txt
   lvs  ports      0 of 2617 ports lack their label on their pin
   lvs  shorts     0 shorts
   lvs  opens      0 of 59562 nets open
   frozen  ports / pins / pin_order / outline  0 changes each

3 Figures against Release 1.0.1
===============================

Every figure of the README's targets table meets its target. The figures that moved against run R8
are given with their causes in ``runs/r9.rst``, section 2. The base's setup slack fell from 88.2 to
74.8 ps because its worst path's two clocks now part nearer the root of a tree rebuilt with the
spare flip-flops among its sinks, so pessimism removal credits 12.9 ps instead of 26.1 ps. The
final's setup slack rose from 77.4 to 79.4 ps. Hold moved from 4.8 to 3.9 ps (base) and from 4.4 to
7.7 ps (final). The placed cells rose by 319 and 1,215, the spares included, the power by 0.3 and
0.8 mW, and the drop by less than 0.01 points.

4 What the Checks Left Out
==========================

The release runs passed with these notes of the command, quoted as it printed them, which say what
its checks did not cover:

- "the deck ran on 52 of the die's 260 windows; --seed draws others" (DRC, both levels), and
  "47884 markers lie in 14 rules that stock blocks break too, and are not judged" (base; the final
  48037 in 13 rules). No further draw was run on these layouts.
- "asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device
  was extracted" (LVS), and "black boxes with no layout, taken as their LEF pins:
  fakeregfile_64x64".
- "not a full proof: 12 of 36080 compare points rest on 20000 random cycles" (RTL check of the
  base, the ``stored_bytes[1]`` registers of the ingress entries; 12 of 40619 on the final), and
  "compared only with scan_en = 0".
- "the power of fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so
  power and IR drop are estimates", "activity comes from a run without cell delays, so glitch power
  is left out", and "static, with ideal supplies".
- "paths that touch fakeregfile_64x64 are estimates: the timing views are typical only".

5 Hand-off
==========

``make handoff`` ran on both levels in the same checkout as part of ``make signoff``: every view was
written and read back, every report clocked every register, spare flip-flops included (11,058 base,
12,585 final), and ``make handoff-case`` rejected both bad SDCs on both levels (``runs/r9.rst``,
section 3). The views are in ``build/mcb_<revision>/handoff/`` of a checkout that has run ``make
signoff``, as the integration notes list them, with the spare cells of section 10 of those notes.
