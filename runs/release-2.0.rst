=============================
Release 2.0 of Both Revisions
=============================

Release 2.0 is commit c80b7ab2e6a1d5cce569712410d5d8fbea933682 (c80b7ab), tagged ``v2.0``. A fresh
clone may hold no tags, so the rebuild starts from the commit: ``git checkout
c80b7ab2e6a1d5cce569712410d5d8fbea933682``. It is the area-recovery derivative of both revisions,
with 20 barrier slots for each unit and an outline of 194.832 x 121.770 um, and it takes the place
of release 1.1 (commit d828bd71e1a74d1154f3bc986548284da8452887, 24 slots) only with the changes of
the Iller-MCB Integration Notes, section 11.

Run R14 rebuilt both revisions in a fresh clone of the release commit with an empty build folder by
``make signoff SIGNOFF_FLAGS=--record``, and ``signoff run signoff/NAME.toml --release -j 6 --out
build/release/NAME`` then ran on both levels in the same checkout, on the same layouts, side by
side. Three further draws of the DRC deck's windows followed on both levels (section 5).

Run R13 had run the same steps on the same commit. Its machine was replaced while its further DRC
draws ran, and its build folder was lost with it, so no figure of this record comes from run R13,
and run R14 repeated the whole run in a new clone.

The release commit differs from commit 5d8e894, whose layouts run R11 signed off, only in the copies
of the locked limit files, whose die-area goal now names the derivative's outline (23,723.7 to
23,725.7 um2 on both levels), and in the README's row for that goal. The RTL, the constraints, the
flow, the sign-off configurations and the testbench are those of run R11, and the pending list is
empty, as no ``tb/pending`` file is in the project.

1 Verdicts
==========

Both levels ended SIGNOFF PASS in the ordinary run and under the release bars.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   SIGNOFF PASS mcb_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcb_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   0 of 2 levels failed

.. code-block:: text

   signoff run signoff/mcb_base.toml --release -j 6 --out build/release/mcb_base
   SIGNOFF PASS mcb_base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/mcb_final.toml --release -j 6 --out build/release/mcb_final
   SIGNOFF PASS mcb_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ordinary run wrote 18 figures of the base and 18 of the final to
``runs/signoff.csv``, and the file came out byte for byte as committed from run R11, so the record
needed no commit of its own. The release runs judged ``record`` against it, and every figure was
within its 2%. The project's own checks passed on both levels, and the hand-off views were written
and read back (section 6).

Run R14 reproduced the layouts of runs R11 and R13. Its netlists, SPEF, LEF and every Liberty view
and SDC of both levels have the digests that run R13 had found for them, and run R13 had found those
views, the routed DEF and the database byte for byte those of run R11. The GDS files hold the date
on which they were written, so their digests differ from run to run. The ordinary run wrote
``runs/signoff.csv`` byte for byte as committed, and every line quoted in this record from the
release reports was compared with the ordinary run's report and found the same, the path of the
DRC markers aside.

2 Excerpts of the Release Reports
=================================

The items below are quoted from ``report.json`` of each release run. The worst item of each timing
kind is the one with the least slack over both modes and the three corners, and the shift mode's
setup is added.

.. code-block:: text

   mcb_base
   slack  setup/func/SS         0.073987 ns (at least 0), u_regs.arm_zero_q[2]$_SDFF_PP0_/QN to u_regs.count[8][13]$_SDFF_PP0_/D
   slack  hold/func/FF          0.005815 ns (at least 0), cu_7_arm_bytes[12] to gen_unit[7].u_barrier.arm_bytes_q[12]$_DFF_P_/D
   slack  output_setup/func/SS  0.25404 ns (at least 0), gen_port[1].u_ingress.l2_credit$_SDFF_PP0_/QN to l2_1_credit
   slack  output_hold/func/FF   0.040987 ns (at least 0), gen_unit[5].u_egress.cu_data[32]$_SDFF_PP0_/QN to cu_5_data[32]
   slack  pulse_width/func/SS   0.3939 ns (at least 0), gen_port[3].u_ingress.launch_offset[9]$_SDFF_PP0_/CLK
   slack  min_period/func/SS    0.752 ns (at least 0), gen_port[0].u_ingress.u_buffer_header.u_macro/rclk
   slack  setup/shift/SS        0.21821 ns (at least 0), u_request_fifo.storage[2][29]$_DFFE_PP_/QN to u_regs.count[8][13]$_SDFF_PP0_/D
   clocks  port_skew/func/FF/core_clk  0.0073766 ns (at most 0.04545), gen_port[0].u_ingress.held_count[1]$_SDFF_PP0_/CLK at 0.1494, mean 0.142; 0 of 6745 port registers over
   clocks  slew/func/TT         24.654 ps (at most 60), gen_unit[1].u_barrier.armed[4]$_SDFFE_PP0P_/CLK; 0 of 10366 pins over
   electrical  slew/func/SS     0 pins over; worst hold8590/Y 0.2604 ns (at most 0.32)
   electrical  capacitance/func/SS  0 pins over; worst hold8590/Y 14.1 fF (at most 23.04)
   mcb_final
   slack  setup/func/SS         0.078559 ns (at least 0), u_regs.underflow_q[0]$_SDFF_PP0_/QN to u_regs.count[6][10]$_SDFF_PP0_/D
   slack  hold/func/FF          0.00491 ns (at least 0), gen_port[2].u_ingress.read_pointer[0]$_SDFF_PP0_/QN to gen_port[2].u_ingress.u_buffer_low.u_macro/raddr_in[0]
   slack  output_setup/func/SS  0.21307 ns (at least 0), gen_port[1].u_ingress.l2_credit$_SDFF_PP0_/QN to l2_1_credit
   slack  output_hold/func/FF   0.038796 ns (at least 0), gen_unit[2].u_egress.cu_data[105]$_SDFF_PP0_/QN to cu_2_data[105]
   slack  pulse_width/func/SS   0.39033 ns (at least 0), gen_unit[4].u_barrier.arm_slot_q[0]$_DFF_P_/CLK
   slack  min_period/func/SS    0.752 ns (at least 0), gen_port[0].u_ingress.u_buffer_header.u_macro/rclk
   slack  setup/shift/SS        0.18846 ns (at least 0), u_request_fifo.storage[0][37]$_DFFE_PP_/QN to u_response_fifo.storage[0][5]$_DFFE_PP_/D
   clocks  port_skew/func/FF/core_clk  0.010867 ns (at most 0.04545), gen_ingress_monitor[3].u_monitor.occupancy_accumulator[4]$_SDFF_PP0_/CLK at 0.1631, mean 0.174; 0 of 8254 port registers over
   clocks  slew/func/TT         24.425 ps (at most 60), gen_unit[2].u_barrier.remaining[3][5]$_DFFE_PP_/CLK; 0 of 11893 pins over
   electrical  slew/func/SS     0 pins over; worst hold9262/Y 0.2545 ns (at most 0.32)
   electrical  capacitance/func/SS  0 pins over; worst hold9262/Y 13.74 fF (at most 23.04)

In mode ``shift`` the worst hold item is the same path with the same slack as in mode ``func``.
For the clock checks and the electrical limits, the item nearest its limit is given.

Static drop per rail, at SS with 1.5 mW added to each macro:

.. code-block:: text

   mcb_base
   ir  drop/VDD  2.3781 % (at most 3), 15 mV at gen_port[3].u_ingress.u_buffer_header.u_macro (153.868, 25.824)
   ir  drop/VSS  2.2305 % (at most 3), 14.1 mV at gen_port[2].u_ingress.u_buffer_high.u_macro (116.338, 25.824)
   mcb_final
   ir  drop/VDD  2.3673 % (at most 3), 14.9 mV at gen_port[3].u_ingress.u_buffer_header.u_macro (153.868, 25.824)
   ir  drop/VSS  2.2259 % (at most 3), 14 mV at gen_port[2].u_ingress.u_buffer_high.u_macro (116.338, 25.824)

Power:

.. code-block:: text

   mcb_base
   power  annotated  100 % (at least 95), of 196918 pins
   power  total      112.9 mW on the run test=workload, mode func, corner SS
   mcb_final
   power  annotated  100 % (at least 95), of 223678 pins
   power  total      110.9 mW on the run test=workload, mode func, corner SS

DRC and LVS:

.. code-block:: text

   mcb_base
   drc  gds/wires  0 wires, vias or pins of the database are missing from the GDS
   drc  gds/cells  0 cells differ between the GDS and the database
   drc  deck       ran 258 rules; markers in .../release/mcb_base/drc/violations.txt
   lvs  wells      0 n-wells reach no tap (fill every row)
   lvs  devices    0 shapes on device layers are drawn over the cells
   lvs  ports      0 of 2617 ports lack their label on their pin
   lvs  shorts     0 shorts
   lvs  opens      0 of 50167 nets open
   mcb_final
   drc  gds/wires  0 wires, vias or pins of the database are missing from the GDS
   drc  gds/cells  0 cells differ between the GDS and the database
   drc  deck       ran 258 rules; markers in .../release/mcb_final/drc/violations.txt
   lvs  wells      0 n-wells reach no tap (fill every row)
   lvs  devices    0 shapes on device layers are drawn over the cells
   lvs  ports      0 of 2617 ports lack their label on their pin
   lvs  shorts     0 shorts
   lvs  opens      0 of 57293 nets open

The final's pins and outline against the base, and the die-area goal:

.. code-block:: text

   mcb_final
   frozen  ports / pins / pin_order / outline  0 changes each
   mcb_base and mcb_final
   goals  die_area_um2/min  23725 (at least 23724)
   goals  die_area_um2/max  23725 (at most 23726)

The report rounds the goal's bounds and the die area of 23,724.7 um2 to whole um2.

3 Figures against Release 1.1
=============================

Every figure of the README's targets table meets its target. The figures are run R14's and the same
as run R11's, and ``runs/r11.rst`` compares them with run R9 (release 1.1) and traces every one that
moved the wrong way. Against release 1.1 the die is 849.1 um2 (3.5%) smaller, the base places 2,845
fewer cells (47,701 without spares) and the final 2,259 fewer (54,775), setup slack at SS fell by
0.8 ps on each level (+74.0 and +78.6 ps), hold slack at FF rose by 1.9 ps on the base (+5.8 ps) and
fell by 2.8 ps on the final (+4.9 ps), and the power fell by 1.1 and 0.6 mW.

4 What the Checks Left Out
==========================

The release runs passed with these items not judged, each with the command's reason:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing                       (base only)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run

The ordinary run did not judge ``record`` either ("18 figures were written to runs/signoff.csv, not
compared"), since it wrote the record. The notes below, quoted as the command printed them, say
what its checks did not cover. They are the same in the ordinary and the release runs.

- "the deck ran on 52 of the die's 260 windows; --seed draws others" (DRC, both levels), and
  "47587 markers lie in 14 rules that stock blocks break too, and are not judged" (base; the final
  47185 in 13 rules). Section 5 gives the further draws.
- "asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device
  was extracted" (LVS), and "black boxes with no layout, taken as their LEF pins:
  fakeregfile_64x64".
- "not a full proof: 10 of 34064 compare points rest on 20000 random cycles" (RTL check of the base,
  the ``stored_bytes[1]`` registers of the ingress entries; 9 of 38603 on the final), "compared only
  with scan_en = 0", and "outputs not compared: scan_out[0], ... and 11 more".
- "the power of fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so
  power and IR drop are estimates", "activity comes from a run without cell delays, so glitch power
  is left out", and "static, with ideal supplies".
- "paths that touch fakeregfile_64x64 are estimates: the timing views are typical only", "one set
  of RC rules serves the slow and the fast corner", "neither Liberty nor the SDC limits fanout",
  and "nets with a non-default rule were held to the LEF's spacing, not to that rule's".
- "mode shift only shifts scan chains, and was not searched", "structure only: Gray coding, pulse
  widths and the data's stability are left to the bench", and "an input that the SDC times against
  a clock is taken as synchronous unless a [[crossing]] names it" (crossings).
- "8 points in constant functions, or in code that constants switch off, are not counted"
  (coverage).

5 DRC Windows
=============

The deck judges 52 of the die's 260 windows in each run, drawn by a seed. ``signoff run
signoff/NAME.toml --only drc --seed N`` ran on the layouts of run R14 with N = 2, 3 and 4 on both
levels, each with its own output folder (``--out build/drc-seedN/NAME``), two runs side by side at
``-j 7``.

Each draw passed its three DRC items (the GDS against the database, wires and cells, and the deck on
the windows of its seed), as below. A run with ``--only`` judges one check, so the command calls it
partial and signs nothing off. The markers in the rules that the command does not judge vary with
the windows drawn.

.. code-block:: text

   signoff run signoff/mcb_base.toml --only drc --seed 2 -j 7 --out build/drc-seed2/mcb_base
   PASS drc 3 of 3 items passed, 731 s
   note: 49261 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL mcb_base (not signed off): 1 passed; not run: lock, design, ..., record

   signoff run signoff/mcb_final.toml --only drc --seed 2 -j 7 --out build/drc-seed2/mcb_final
   PASS drc 3 of 3 items passed, 707 s
   note: 48215 markers lie in 13 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL mcb_final (not signed off): 1 passed; not run: lock, design, ..., record

   signoff run signoff/mcb_base.toml --only drc --seed 3 -j 7 --out build/drc-seed3/mcb_base
   PASS drc 3 of 3 items passed, 699 s
   note: 48920 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL mcb_base (not signed off): 1 passed; not run: lock, design, ..., record

   signoff run signoff/mcb_final.toml --only drc --seed 3 -j 7 --out build/drc-seed3/mcb_final
   PASS drc 3 of 3 items passed, 706 s
   note: 48169 markers lie in 13 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL mcb_final (not signed off): 1 passed; not run: lock, design, ..., record

   signoff run signoff/mcb_base.toml --only drc --seed 4 -j 7 --out build/drc-seed4/mcb_base
   PASS drc 3 of 3 items passed, 521 s
   note: 46590 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL mcb_base (not signed off): 1 passed; not run: lock, design, ..., record

   signoff run signoff/mcb_final.toml --only drc --seed 4 -j 7 --out build/drc-seed4/mcb_final
   PASS drc 3 of 3 items passed, 541 s
   note: 47584 markers lie in 13 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL mcb_final (not signed off): 1 passed; not run: lock, design, ..., record

``scripts/drc_windows.py`` places each window that a run kept on the die's grid of 20 x 13 windows
(9.742 x 9.367 um) and counts the cells that the runs covered together. The sign-off command does
not write the windows' places, so the script finds each from the bounding boxes of its layers, and
it fails on a window that fits no single cell or on two windows of one run in one cell.

The sign-off and release runs drew the same 52 windows on each level. The windows of each level, in
the order of the runs:

.. code-block:: text

   $PYTHON_EXE scripts/drc_windows.py 260 build/signoff/mcb_base/drc build/release/mcb_base/drc \
     build/drc-seed2/mcb_base/drc build/drc-seed3/mcb_base/drc build/drc-seed4/mcb_base/drc
   build/signoff/mcb_base/drc: 52 windows, 52 not covered before, 52 of 260 so far
   build/release/mcb_base/drc: 52 windows, 0 not covered before, 52 of 260 so far
   build/drc-seed2/mcb_base/drc: 52 windows, 38 not covered before, 90 of 260 so far
   build/drc-seed3/mcb_base/drc: 52 windows, 26 not covered before, 116 of 260 so far
   build/drc-seed4/mcb_base/drc: 52 windows, 24 not covered before, 140 of 260 so far
   grid 20 x 13, 140 of 260 windows covered (53.8%)

   $PYTHON_EXE scripts/drc_windows.py 260 build/signoff/mcb_final/drc build/release/mcb_final/drc \
     build/drc-seed2/mcb_final/drc build/drc-seed3/mcb_final/drc build/drc-seed4/mcb_final/drc
   build/signoff/mcb_final/drc: 52 windows, 52 not covered before, 52 of 260 so far
   build/release/mcb_final/drc: 52 windows, 0 not covered before, 52 of 260 so far
   build/drc-seed2/mcb_final/drc: 52 windows, 40 not covered before, 92 of 260 so far
   build/drc-seed3/mcb_final/drc: 52 windows, 31 not covered before, 123 of 260 so far
   build/drc-seed4/mcb_final/drc: 52 windows, 26 not covered before, 149 of 260 so far
   grid 20 x 13, 149 of 260 windows covered (57.3%)

Together the five runs judged 140 of the 260 windows of the base (53.8%) and 149 of the final
(57.3%). The other 120 and 111 windows were not judged by any run, and the release does not claim
them clean.

6 Hand-off
==========

``make handoff`` ran on both levels as part of ``make signoff``. Every view was written and read
back, every report clocked every register, spare flip-flops included (10,378 in the base and
11,905 in the final), and ``make handoff-case`` rejected both bad SDCs on both levels. The load step
read the same worst slack as in run R11 (Iller-MCB Integration Notes, section 8.3), and the timing
models against the netlist as below.

========  ===============================  ===============================
Corner    Base, setup and hold             Final, setup and hold
========  ===============================  ===============================
SS        -4.4 to +0.5, -10.0 to +0.9 ps   -5.1 to +2.0, -5.8 to +2.5 ps
TT        -2.6 to +0.7, -7.2 to +1.3 ps    -3.3 to +1.9, -3.8 to +3.1 ps
FF        -2.0 to +0.6, -5.6 to +1.4 ps    -2.9 to +2.2, -2.9 to +2.7 ps
========  ===============================  ===============================

The views are in ``build/mcb_<revision>/handoff/`` of the release checkout. Their SHA-256 digests
are listed below. The GDS holds the date on which it was written, so its digest differs from build
to build, while every other view is reproduced exactly by a rebuild of the release commit, as run
R14 reproduced run R11's.

======================  ================================================================
View, base              SHA-256
======================  ================================================================
``mcb.gds``             3ec59dd26cfb6ccb19cb8c10c545e834936263a80f236ad3f89ed7763e5ed71c
``mcb.lef``             8a2c720813e8a73532d2f8129430f209ee2e7fecf47ee08d1006a3dd01e992fe
``mcb.v``               43d2ffc5893546c8528317397c727ce45c764f136e444c24833c85add9b44c55
``mcb_pg.v``            f27fe09c88fbdab35c10af0ac0504ece212d816e144d6909959b35bd47765c61
``mcb.spef``            172c59c072bc3e1cf95e79cbec229092b4187907bf3f6a6f2f5bf370bee69e14
``mcb_ss.lib``          ed8876dee393fefb028aadd13f466d59ff7be9870ef0f61ce59b0393c5434219
``mcb_tt.lib``          e28bba51d705783e1d44c225493dfb290a839f08079f759e3bd9893de15241ee
``mcb_ff.lib``          01a863a1558fde8e9f4bae0355186d63bb72e372bafe3c7cae81ad40b4c253b4
``mcb_func_ss.sdc``     08dba0dff48ba3d8e63f8663b2dbdfdc87087939f66144436afafafd9d1f2538
``mcb_func_tt.sdc``     f43a1ef8ab672b7cd4bb7deee241b97f31f3bec00c541e2025e3c5a72ed0509d
``mcb_func_ff.sdc``     dac3751477d71d58ad7d05eab6685dbde35da9456987d84112ce11b14a4ccfc3
``mcb_shift_ss.sdc``    5bcf63efb6902d4bb90a7ff4a18d62bd6867a70b014749543d9463d92ad6f022
``mcb_shift_tt.sdc``    ca3f3f01bbf3874063d61b5e3c5aa49993fe8b62e33c9f4c6f9f223bf517369a
``mcb_shift_ff.sdc``    411ec5abda7783f9bb9c317abf716759c17030b1e78a56dfd5acb9f5c40f4ac3
======================  ================================================================

======================  ================================================================
View, final             SHA-256
======================  ================================================================
``mcb.gds``             fca34be6c0aafeb9dae7eb7ccc459c8ff4adcb94da89c4f4d742e3048034105f
``mcb.lef``             8a2c720813e8a73532d2f8129430f209ee2e7fecf47ee08d1006a3dd01e992fe
``mcb.v``               7081e294508d6eba58d9e995f78f2ede9fe8a7d823f7756affb482bc4b39f792
``mcb_pg.v``            bd64f06496ecc7d5378f25e7f6b687b7db1e48ea5f455a4598d16933220785c6
``mcb.spef``            4a7f82e1784af5c822720a9bda0eb93b4e69c5b1b6c3f0caa3f2a22990ecb913
``mcb_ss.lib``          013ba5cc3c61d28d897ed7b91e292217d66f2d3e45a86fe17fb63d9ccb369e00
``mcb_tt.lib``          43173ab43090d235f8c96a457f63ebe1f01965ce0e5b4249f8f7be85720050b5
``mcb_ff.lib``          54b80d6642aabb5031aef73cad6b0e65ffd253649855917c7980f54d8d6f8823
``mcb_func_ss.sdc``     fb6b4450c71867589a885f5b00fee93a0ad0b6da89c914ca509b93dbd7e3e5cb
``mcb_func_tt.sdc``     3ca6dcc0db089db2bdced9689ccf20fb29f45f994686e385abd91f8dc79ed4bd
``mcb_func_ff.sdc``     39cbf9ca6fb5b8955753b017aeea504a7167d6307128ad860d5f0b8bff63156a
``mcb_shift_ss.sdc``    e5b7c9293db3d088195c6913a3ca4a8a05f3e6301527fa3c75559bdeac19a588
``mcb_shift_tt.sdc``    4b62ee8dd30dfa8c287501cace4b4dc01ea3dd07290ffdb67a81e557f7b57031
``mcb_shift_ff.sdc``    1739ed01d4bc3d79c182b230678a4602a08ba9ce9a65a71fcbf730fbe34d6f41
======================  ================================================================

The two revisions share one LEF view, as they share one outline and one pin map.

The comparison of the views with sign-off at FF, endpoint by endpoint, and the hold margin that the
chip must keep are in the Iller-MCB Integration Notes, section 11.8. It was made on these views and
on the sign-off files of this run's ordinary run, and it gave every figure of release 2.0 in that
section. The pin lists of section 11.2, the boundary slack of section 11.7 and the clock latency of
section 11.6 were read from this run's views and clock reports too, with the same result.

7 Commits after the Release
===========================

The commits below follow the release commit on the branch up to this record. None of them changes
a file that the layout flow, the hand-off views or the sign-off configurations read. Each adds or
changes only documents, run records and scripts that no make target or flow stage calls.

.. code-block:: text

   git log --oneline c80b7ab..
   (the commit that adds this record)
   ed34222 Integration notes for release 2.0: section 11 lists each change from release 1.1 ...
   5c901b4 Scripts for the release's change list: pin list of a LEF view by edge (pin_list.py), ...

   git diff --name-only c80b7ab..
   README.rst
   doc/integration.rst
   runs/release-2.0.rst
   runs/runs.rst
   scripts/boundary_slack.py
   scripts/drc_windows.py
   scripts/handoff_swap.tcl
   scripts/hold_compare.py
   scripts/pin_list.py

No make target, flow stage or sign-off configuration names any of the five scripts. Four are new,
and ``scripts/handoff_swap.tcl``, which existed at the release commit and is run only by hand,
gained the ``SWAP_ENDPOINTS`` output. The commit that adds this record also names run R14 in section
11 of the integration notes, where the previous commit had named run R13.
