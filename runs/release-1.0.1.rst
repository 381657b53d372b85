===============================
Release 1.0.1 of Both Revisions
===============================

Release 1.0.1 is commit 4c77b6f524aecb0657fe79d8936182c51d61ae09 (4c77b6f), tagged ``v1.0.1``; the
same commit is tagged ``mcb_base-signoff``. A fresh clone may hold no tags, so the rebuild starts
from the commit: ``git checkout 4c77b6f524aecb0657fe79d8936182c51d61ae09``. Both revisions were
rebuilt and judged in a clean checkout of that commit with an empty build folder by ``make signoff
SIGNOFF_FLAGS=--record`` (run R8, ``runs/r8.rst``), and ``signoff run signoff/NAME.toml --release``
then ran on both levels in the same checkout, on the same layouts, each with its own output folder
(``--out build/release/NAME``), side by side at ``-j 6``.

Against release 1.0 (commit fce4d9b) the release carries the amended locked limits, which add
1.5 mW to each register-file macro so that the power and IR checks judge both levels, and the
hand-off shift SDCs, which now time every register. The RTL, constraints and layout are those of
release 1.0; the routed DEF of each level is byte for byte the same.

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

The release runs judge ``record`` too, which the ordinary run, writing the record, leaves out. The
other items that were not judged have the command's reasons given in ``runs/r8.rst``: the base
freezes nothing, the kit has no antenna rules, no view is listed for rebuilding, no macro is a
hardened block, and no fault is listed.

2 Excerpts of the Release Reports
=================================

The items below are quoted from ``report.json`` of each release run.

Timing, the worst item of each kind (slack in ns):

.. code-block:: text

   mcb_base
   slack  setup/func/SS   0.08821 ns (at least 0), u_regs.arm_busy_q[2]$_SDFF_PP0_/QN to u_regs.count[7][12]$_SDFF_PP0_/D
   slack  hold/func/FF    0.004804 ns (at least 0), hwdata[11] to u_request_fifo.storage[3][11]$_DFFE_PP_/D
   slack  setup/shift/SS  0.24222 ns (at least 0), u_request_fifo.storage[3][40]$_DFFE_PP_/QN to u_response_fifo.storage[3][2]$_DFFE_PP_/D
   slack  hold/shift/FF   0.004804 ns (at least 0), hwdata[11] to u_request_fifo.storage[3][11]$_DFFE_PP_/D
   mcb_final
   slack  setup/func/SS   0.077417 ns (at least 0), u_regs.no_credit_q[2]$_SDFF_PP0_/QN to u_regs.count[3][12]$_SDFF_PP0_/D
   slack  hold/func/FF    0.004383 ns (at least 0), scan_in[13] to gen_unit[7].u_barrier.remaining[3][14]$_DFFE_PP_/SI
   slack  setup/shift/SS  0.18677 ns (at least 0), u_request_fifo.storage[0][34]$_DFFE_PP_/QN to u_response_fifo.storage[1][12]$_DFFE_PP_/D
   slack  hold/shift/FF   0.004383 ns (at least 0), scan_in[13] to gen_unit[7].u_barrier.remaining[3][14]$_DFFE_PP_/SI

Static drop per rail, at SS with 1.5 mW added to each macro:

.. code-block:: text

   mcb_base
   ir  drop/VDD  2.5329 % (at most 3), 16 mV at gen_port[1].u_ingress.u_buffer_header.u_macro (89.014, 25.824)
   ir  drop/VSS  2.1468 % (at most 3), 13.5 mV at gen_port[3].u_ingress.u_buffer_header.u_macro (157.324, 25.824)
   mcb_final
   ir  drop/VDD  2.5208 % (at most 3), 15.9 mV at gen_port[1].u_ingress.u_buffer_header.u_macro (89.014, 25.824)
   ir  drop/VSS  2.136 % (at most 3), 13.5 mV at gen_port[3].u_ingress.u_buffer_header.u_macro (157.324, 25.824)

Power:

.. code-block:: text

   mcb_base
   power  annotated  100 % (at least 95), of 210055 pins
   power  total      113.7 mW on the run test=workload, mode func, corner SS
   mcb_final
   power  annotated  100 % (at least 95), of 234756 pins
   power  total      110.7 mW on the run test=workload, mode func, corner SS

DRC and LVS:

.. code-block:: text

   mcb_base
   drc  gds/wires  0 wires, vias or pins of the database are missing from the GDS
   drc  gds/cells  0 cells differ between the GDS and the database
   drc  deck       ran 258 rules; markers in .../release/mcb_base/drc/violations.txt
   lvs  ports      0 of 2617 ports lack their label on their pin
   lvs  shorts     0 shorts
   lvs  opens      0 of 53443 nets open
   mcb_final
   drc  gds/wires  0 wires, vias or pins of the database are missing from the GDS
   drc  gds/cells  0 cells differ between the GDS and the database
   drc  deck       ran 258 rules; markers in .../release/mcb_final/drc/violations.txt
   lvs  ports      0 of 2617 ports lack their label on their pin
   lvs  shorts     0 shorts
   lvs  opens      0 of 59201 nets open

3 What the Checks Left Out
==========================

The release runs passed with these notes of the command, quoted as it printed them, which say what
its checks did not cover:

- "the deck ran on 52 of the die's 260 windows; --seed draws others" (DRC, both levels), and
  "47747 markers lie in 14 rules that stock blocks break too, and are not judged" (base; the final
  47769 in 13 rules).
  Three more draws of the DRC deck's windows ran after the release on the same layouts
  (``signoff run signoff/NAME.toml --only drc --seed N`` with N = 2, 3 and 4, each with its own
  output folder): all six passed, each on 52 windows. The overlap of the draws was not measured,
  so the share of the die that the deck has seen is not known; it is at least the 20% of one draw.
- "asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device
  was extracted" (LVS), and "black boxes with no layout, taken as their LEF pins:
  fakeregfile_64x64".
- "not a full proof: 11 of 36080 compare points rest on 20000 random cycles" (equivalence of the
  base, the ``stored_bytes[1]`` registers of the ingress entries; 12 of 40619 on the final), and
  "compared only with scan_en = 0".
- "the power of fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so
  power and IR drop are estimates", "activity comes from a run without cell delays, so glitch power
  is left out", and "static, with ideal supplies".
- "paths that touch fakeregfile_64x64 are estimates: the timing views are typical only", "one set
  of RC rules serves the slow and the fast corner", "mode shift only shifts scan chains, and was not
  searched" (crossings).

4 Hand-off
==========

``make handoff`` ran on both levels in the same checkout as part of ``make signoff``: every view was
written and read back, every report clocked every register (10,950 base, 12,463 final), and
``make handoff-case`` rejected both bad SDCs on both levels (``runs/r8.rst``, section 3). The views
are in ``build/mcb_<revision>/handoff/`` of a checkout that has run ``make signoff``, as the
integration notes list them.
