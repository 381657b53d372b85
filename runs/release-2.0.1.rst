===============================
Release 2.0.1 of Both Revisions
===============================

Release 2.0.1 mends release 2.0 (commit c80b7ab2e6a1d5cce569712410d5d8fbea933682) in two points,
and both layouts were built again from the mended RTL. The outline, the keep-out, the pin map and
the feed points are those of release 2.0, and the LEF view of both revisions has release 2.0's
digest. A chip that took release 2.0 must take the changes of the Iller-MCB Integration Notes,
section 12.

Release 2.0.1 is commit 4817c7a2983b0eedcee21556e9ffff1598eef1ff (4817c7a), tagged ``v2.0.1``.
Three runs made the release. Run R15 judged the first commit of the mend and failed one electrical
item on both levels (section 1.3). Run R16 judged the commit with that item mended, commit 7a4fed9,
and passed on both levels. The release commit adds only run R16's sign-off record
(``runs/signoff.csv``) to commit 7a4fed9, and run R17 rebuilt both revisions from it under the
release bars (section 2). Every figure of this record is run R16's unless it names another run.

1 Causes and Fixes
==================

1.1 Barrier Slot Above a Lowered Slot Count
-------------------------------------------

A unit that armed slot s while SLOT_COUNT was above s lost the bytes that arrived after a write
lowered SLOT_COUNT to s or below. The count-down was enabled only for a flit whose slot was below
SLOT_COUNT, and a flit raised SLOT_RANGE from its slot number alone, so the slot kept waiting for
bytes that had already been delivered, and its completion never came. The Interface Specification
allows a write of SLOT_COUNT at any time and described the fault as the intended behaviour.

A flit to an armed slot now counts down whatever SLOT_COUNT holds, and a flit raises SLOT_RANGE only
when its slot is at or above SLOT_COUNT and not armed (``rtl/mcb_barrier.sv``, two expressions).
Arms keep their range check. The reference model follows the same rule, and the Interface
Specification (sections 7.2, 10 and 12), the Block Specification and the design review (R28) say
so.

The testbench is the locked copy, whose test=barrier holds a directed case for this fault. With
release 2.0's RTL and model it failed on both revisions in the simulator, as below, and every other
run of both test lists passed. The three further failures are in a later sweep of the same run,
which counted one event more or fewer than expected in three error classes. They were not traced
further, and none of them remains with the mend. With the mend
every run of both lists passed in both simulators, and in sign-off's bench check on both levels.

.. code-block:: text

   release 2.0's RTL, base, test=barrier
   BENCH FAIL at 1087.010 ns, cycle 1196: armed slot above a lowered slot count: unit 2 slot 19 completed 0 times, expected 1
   BENCH FAIL at 1414.250 ns, cycle 1556: sweep: 321 NOT_ARMED events, expected 320
   BENCH FAIL (4 failures)
   release 2.0's RTL, final, test=barrier
   BENCH FAIL at 1429.703 ns, cycle 1573: armed slot above a lowered slot count: unit 2 slot 19 completed 0 times, expected 1

1.2 Shift Timing on a Quarter of the Registers
----------------------------------------------

The shift constraints held ``scan_en`` at 1 on its port. Every clock gate takes ``scan_en`` as its
test enable, and OpenSTA passes no rising clock edge through the kit's clock gate when either
enable is held at 1 (``tests/cases/icg_held_open.tcl``). Sign-off's setup and hold items of mode
shift therefore judged only the registers outside the gated banks and could not fail for a chain
segment between two gated flops. The hand-off shift SDC already moved the value to the scan flops'
SE pins, and its load step passed on unclocked registers but not on slack.

The shift constraints now hold the value at the SE pin of every scan flop on ``scan_en``, the spare
flip-flops' tied pins excluded, and leave the gates' SE pins free, so that sign-off's own shift
items time every register at every corner. The hand-off stage no longer moves the value itself.
The load step's edit that puts the value back on the port shows the size of what had been left out
in run R16:

.. code-block:: text

   tests/cases/handoff_shift_port_case.sed: rejected                                    (base)
     Error: handoff_report.tcl, 230 8030 of 10378 registers have no rising clock arrival, ...
   tests/cases/handoff_shift_port_case.sed: rejected                                    (final)
     Error: handoff_report.tcl, 230 9530 of 11905 registers have no rising clock arrival, ...

With the value on the SE pins every timing report of the load step clocked every register, in both
modes and at the three corners:

.. code-block:: text

   handoff load: timing_shift_ss.rpt: 10378 of 10378 registers clocked                 (base)
   handoff load: timing_shift_ff.rpt: 10378 of 10378 registers clocked
   handoff load: timing_shift_ss.rpt: 11905 of 11905 registers clocked                 (final)
   handoff load: timing_shift_ff.rpt: 11905 of 11905 registers clocked

1.3 A Port Buffer for Scan Enable
---------------------------------

Run R15 judged commit 9911d6c, the two fixes above, with ``make signoff SIGNOFF_FLAGS=--record`` in
a fresh clone. With its case value off the port, ``scan_en`` switches in mode shift, and the
electrical check found it without a port buffer on both levels:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 366 s                                      (base)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   FAIL  electrical   12 of 13 items passed, 362 s                                      (final)

The stage's ``buffer_ports`` leaves the port out because the functional constraints hold it at 0,
and repair had built the enable tree from the port, with one scan flop's SE pin on the port net.
The clock-tree stage now puts a BUFx2 at the pin and fails unless the port drives that one buffer
(``flow/cts.tcl``). Run R15 was stopped once this was clear, before its hand-off step, and its
build folder was removed before any other figure of it was read, so it has no figures in the run
table. Before it stopped, every other check that had ended on either level had passed. A check of
the mended base with ``signoff run --only electrical,slack,sdc,constrained,exceptions`` then passed
all five checks, and run R16 followed.

2 Verdicts
==========

Run R16 rebuilt both revisions in a fresh clone of commit 7a4fed9 with an empty build folder by
``make signoff SIGNOFF_FLAGS=--record``. Both levels passed.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   SIGNOFF PASS mcb_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcb_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   0 of 2 levels failed

The run wrote 18 figures of each level to ``runs/signoff.csv``, which the release commit holds. The
project's own checks passed on both levels: the floorplan and scan check, the four-state run after
reset, the Vt share, the scan shift simulation through all 16 chains, the clock report and its bad
case, and the hand-off views with both bad SDCs rejected.

Run R17 rebuilt both revisions in a fresh clone of the release commit with an empty build folder by
``make signoff SIGNOFF_FLAGS=--release``, which judges every check under the release bars,
``record`` against the committed ``runs/signoff.csv`` included. Both levels passed.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   SIGNOFF PASS mcb_base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcb_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   0 of 2 levels failed

The ``record`` check passed 20 of 20 items on each level. Run R17 rebuilt run R16's layouts: the
routed DEFs and every hand-off view of both levels except the GDS, which holds its date, are byte for
byte those of run R16, and every item of both sign-off reports reads the same, the paths of the DRC
markers aside. The project's own checks passed on both levels as in run R16.

3 Excerpts of the Sign-Off Reports
==================================

The items below are quoted from ``report.json`` of each level. The shift mode's setup and hold are
given at SS and FF. In both levels the worst hold path of mode shift at FF is that of mode func.

.. code-block:: text

   mcb_base
   slack  setup/func/SS         0.096443 ns (at least 0), u_regs.arm_zero_q[1]$_SDFF_PP0_/QN to u_regs.count[8][10]$_SDFF_PP0_/D
   slack  hold/func/FF          0.005905 ns (at least 0), hwrite to u_ahb_slave.write_q$_DFFE_PP_/D
   slack  setup/shift/SS        0.21349 ns (at least 0), u_request_fifo.storage[1][41]$_DFFE_PP_/QN to u_regs.count[0][2]$_SDFF_PP0_/D
   slack  hold/shift/SS         0.015854 ns (at least 0), scan_in[11] to gen_unit[4].u_barrier.remaining[6][16]$_DFFE_PP_/SI
   slack  setup/shift/FF        0.52521 ns (at least 0), u_request_fifo.storage[1][40]$_DFFE_PP_/QN to u_response_fifo.storage[2][2]$_DFFE_PP_/D
   slack  hold/shift/FF         0.005905 ns (at least 0), hwrite to u_ahb_slave.write_q$_DFFE_PP_/D
   slack  output_setup/func/SS  0.244 ns (at least 0), gen_port[1].u_ingress.l2_credit$_SDFF_PP0_/QN to l2_1_credit
   slack  output_hold/func/FF   0.037521 ns (at least 0), gen_unit[6].u_egress.cu_data[93]$_SDFF_PP0_/QN to cu_6_data[93]
   clocks  port_skew/func/FF/core_clk  0.0094276 ns (at most 0.04545), ...; 0 of 6746 port registers over
   clocks  slew/func/TT         24.564 ps (at most 60), ...; 0 of 10366 pins over
   electrical  port_buffers     0 ports meet logic with no buffer or pad between
   mcb_final
   slack  setup/func/SS         0.073512 ns (at least 0), u_regs.credit_over_q[1]$_SDFF_PP0_/QN to u_regs.count[9][9]$_SDFF_PP0_/D
   slack  hold/func/FF          0.00713 ns (at least 0), gen_unit[1].u_barrier.err_arm_range$_SDFF_PP0_/QN to gen_unit[1].u_barrier.remaining[14][19]$_DFFE_PP_/SI
   slack  setup/shift/SS        0.1867 ns (at least 0), u_request_fifo.storage[0][32]$_DFFE_PP_/QN to u_response_fifo.storage[0][11]$_DFFE_PP_/D
   slack  hold/shift/SS         0.02039 ns (at least 0), gen_unit[3].u_barrier.flit_bytes_q[0]$_DFF_P_/QN to gen_unit[2].u_egress.cu_data[27]$_SDFF_PP0_/SI
   slack  setup/shift/FF        0.5056 ns (at least 0), u_request_fifo.storage[3][35]$_DFFE_PP_/QN to u_response_fifo.storage[3][15]$_DFFE_PP_/D
   slack  hold/shift/FF         0.00713 ns (at least 0), gen_unit[1].u_barrier.err_arm_range$_SDFF_PP0_/QN to gen_unit[1].u_barrier.remaining[14][19]$_DFFE_PP_/SI
   slack  output_setup/func/SS  0.19939 ns (at least 0), gen_port[3].u_ingress.l2_credit$_SDFF_PP0_/QN to l2_3_credit
   slack  output_hold/func/FF   0.039634 ns (at least 0), gen_unit[6].u_egress.cu_data[81]$_SDFF_PP0_/QN to cu_6_data[81]
   clocks  port_skew/func/FF/core_clk  0.0077227 ns (at most 0.04545), ...; 0 of 8255 port registers over
   clocks  slew/func/TT         24.886 ps (at most 60), ...; 0 of 11893 pins over
   electrical  port_buffers     0 ports meet logic with no buffer or pad between

Static drop, power, DRC and the final's pins against the base:

.. code-block:: text

   mcb_base
   ir  drop/VDD  2.3824 % (at most 3), 15 mV at gen_port[3].u_ingress.u_buffer_header.u_macro (153.868, 25.824)
   ir  drop/VSS  2.2321 % (at most 3), 14.1 mV at gen_port[2].u_ingress.u_buffer_high.u_macro (116.338, 25.824)
   power  total  112.9 mW on the run test=workload, mode func, corner SS
   drc  deck  ran 258 rules; markers in .../signoff/mcb_base/drc/violations.txt
   lvs  opens  0 of 50284 nets open
   mcb_final
   ir  drop/VDD  2.3646 % (at most 3), 14.9 mV at gen_port[3].u_ingress.u_buffer_header.u_macro (153.868, 25.824)
   ir  drop/VSS  2.2246 % (at most 3), 14 mV at gen_port[2].u_ingress.u_buffer_high.u_macro (116.338, 25.824)
   power  total  110.6 mW on the run test=workload, mode func, corner SS
   drc  deck  ran 258 rules; markers in .../signoff/mcb_final/drc/violations.txt
   lvs  opens  0 of 57050 nets open
   frozen  ports / pins / pin_order / outline  0 changes each
   mcb_base and mcb_final
   goals  die_area_um2/min  23725 (at least 23724)
   goals  die_area_um2/max  23725 (at most 23726)

4 Figures against Release 2.0
=============================

The table compares run R16 with run R14, release 2.0's release run. Slack is sign-off's, placed
cells are sign-off's count after the tree and repair, taps and fill excluded, utilization is the
floorplan check's on the placed layout over the core less the keep-out, and power and drop are
estimates, since the macros have a typical view only. Release 2.0's shift items judged only the
registers that OpenSTA clocked with the value on the port, so its shift figures are not those of
every register.

==================================  ============  ============  ============  ============
Figure                              Base, R14     Base, R16     Final, R14    Final, R16
==================================  ============  ============  ============  ============
Cells after synthesis               35,207        35,318        40,143        40,268
Placed cells                        48,451        48,567        55,630        55,388
Placed cells without spares         47,701        47,817        54,775        54,533
Utilization with spares             42.23%        42.31%        46.58%        46.56%
Utilization without spares          41.79%        41.87%        46.07%        46.06%
Setup slack, func, SS               +74.0 ps      +96.4 ps      +78.6 ps      +73.5 ps
Hold slack, func, FF                +5.8 ps       +5.9 ps       +4.9 ps       +7.1 ps
Setup slack, shift, SS              +218.2 ps     +213.5 ps     +188.5 ps     +186.7 ps
Hold slack, shift, FF               +5.8 ps       +5.9 ps       +4.9 ps       +7.1 ps
Registers timed in mode shift       part          10,378        part          11,905
Core clock latency, SS              245.1 ps      245.8 ps      302.2 ps      270.9 ps
Core clock skew, SS                 13.4 ps       15.0 ps       20.1 ps       17.0 ps
Wire length                         464,614 um    467,055 um    505,197 um    506,307 um
SLVT share                          3.35%         3.70%         3.08%         3.23%
Spare reach, worst register         24.0 um       23.0 um       22.0 um       22.3 um
Power at the workload, SS           112.9 mW      112.9 mW      110.9 mW      110.6 mW
Static drop, VDD / VSS              2.38 / 2.23%  2.38 / 2.23%  2.37 / 2.23%  2.36 / 2.22%
==================================  ============  ============  ============  ============

Synthesis of the mended RTL gave 111 more cells on the base and 125 more on the final. The final's
setup slack fell by 5.1 ps and its core tree is 31.3 ps shorter at SS. The layout flow places and
routes the changed netlist from the start, so moves of a few ps follow from any change of the
netlist, and none of them comes near a limit.

5 What the Checks Left Out
==========================

Both levels passed with these items not judged, each with the command's reason: ``frozen`` (the base
freezes nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no view is listed),
``levels`` (no hardened block), ``faults`` (none listed) and ``record``, which the run wrote. The
notes of the command are those of release 2.0 (``runs/release-2.0.rst``, section 4), with the
figures below.

- "the deck ran on 52 of the die's 260 windows; --seed draws others" (DRC, both levels), and 47,309
  markers of the base and 47,944 of the final "lie in 14 rules [13 on the final] that stock blocks
  break too, and are not judged". Section 7 gives the further draws.
- "asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device
  was extracted".
- The power and drop figures rest on the typical-only view of the register files and a fixed
  1.5 mW for each, and leave out glitch power.

6 Hand-off
==========

``make handoff`` ran on both levels as part of ``make signoff``. Every view was written and read
back, every timing report clocked every register (10,378 in the base and 11,905 in the final,
spare flip-flops included), and ``make handoff-case`` rejected both bad SDCs on both levels. The
load step read the worst slack below, in ps.

=============  ================  ================
Report         Base, setup/hold  Final, setup/hold
=============  ================  ================
func, SS       91.4 / 16.2       69.6 / 20.6
func, FF       267.1 / 6.3       268.6 / 6.9
shift, SS      208.1 / 16.2      174.3 / 20.6
shift, FF      521.7 / 6.3       500.1 / 6.9
=============  ================  ================

The SHA-256 digests of the views of run R16 are listed below, and run R17 wrote the same views. The
GDS holds the date on which it was written, so its digest differs from build to build. The LEF view
is the same file in both revisions and has the digest of release 2.0's.

======================  ================================================================
View, base              SHA-256
======================  ================================================================
``mcb.lef``             8a2c720813e8a73532d2f8129430f209ee2e7fecf47ee08d1006a3dd01e992fe
``mcb.v``               2c01a6a687e9c4f3d0b56213b682d369b5872bf8c47b8be040e00e0a68cf9669
``mcb_pg.v``            9c60fc7b68bdd26c6066d3632208f4aed2d153c95f4a3a278cec964713399ecd
``mcb.spef``            6a990b918bf6bf8961e6a43f168a2e247032486e52ecb5a024b0c54d4b3b21e7
``mcb_ss.lib``          a27e2dcc1d89750ea629591a558ebaab5676186e511753358d6b0efd9e4f5df9
``mcb_tt.lib``          0502bd9056fd7ef6a6a1b1f10e5e03c6561f91488de6b7bc2ac656c344bc3170
``mcb_ff.lib``          1901c34532eb3c9a8453ac3043596aaac5980a66b608ced44a455f23545060fc
``mcb_func_ss.sdc``     389cc8256cf4d923e43485a31e81ed1836daaf7a2c6b9160c84fbda9640a7d66
``mcb_func_tt.sdc``     b6b61370209e603784c959e809b84dfacd1db9bc74c022a5221542d0743983d4
``mcb_func_ff.sdc``     de7f80a61011c60bee632af2b71c57b98a1827d9702d2f2ac335b86c56dbf2ff
``mcb_shift_ss.sdc``    2bc6c2ddbbae203fcab957fa8cb1dcd899050f8e55a8b95ec090b6178be0b6c6
``mcb_shift_tt.sdc``    18b226bdf719b48b9c871ce9168d63ad71f67f9d4772c5b7636b246a26db5e9c
``mcb_shift_ff.sdc``    53000c64380a1a1fdc1adec5db72d7c29a599aa1dfe1c6942e1f0766bb317475
======================  ================================================================

======================  ================================================================
View, final             SHA-256
======================  ================================================================
``mcb.lef``             8a2c720813e8a73532d2f8129430f209ee2e7fecf47ee08d1006a3dd01e992fe
``mcb.v``               5c18431c6c478051bbed52f5602f332d22b55358ef01e13b95ab5b744ac6b687
``mcb_pg.v``            f33264f1248ee34dfe23e174b129bfffae2247f5f87a377b3290917562155ba6
``mcb.spef``            953d9795921dc73bf6cb2e2e25387fa93f8949eb75b5dbc518934e5732bd2d44
``mcb_ss.lib``          6bba46c91025317708d2a9108a1141ce09983b84f1e1fb2875a6abd424fad716
``mcb_tt.lib``          f186b3542d9bc0c98356f7cfc7ad37b6be1b1c30504758e746b6bac8c598d1dd
``mcb_ff.lib``          6a462aca33d0167635431d5566ec654388dd4bba58f1fb08104f4d41b978e784
``mcb_func_ss.sdc``     f2e74a6f759df60e9d71c70a2108c6dabfbbd397f0429d0ceb100d6672c49175
``mcb_func_tt.sdc``     5600eea47b72e1015fdb6996d721ece9ee6512666c5acc7a046360d7a85972b1
``mcb_func_ff.sdc``     52b66c571ce3d6c57513fbf767d887a49010115c30d97e687e7a472e8bf61d15
``mcb_shift_ss.sdc``    3d44bd9771cd163508619e45f339611bc68e871b46d201c46512bf2115e51735
``mcb_shift_tt.sdc``    9d8a2acd69557154571d24794590416c4485a26cd6fce7c7eeb94b5bd31808a3
``mcb_shift_ff.sdc``    45b5815138b6c4be1fc06554f365d629c2cdd7f2c807cab0197621c145d61acb
======================  ================================================================

7 DRC Windows
=============

The deck judges 52 of the die's 260 windows in each run, drawn by a seed. ``signoff run
signoff/NAME.toml --only drc --seed N -j 7 --out build/drc-seedN/NAME`` ran on the layouts of run
R16 with N = 2, 3 and 4 on both levels, the two levels side by side. Each draw passed its three DRC
items. A run with ``--only`` judges one check, so the command calls it partial and signs nothing
off.

.. code-block:: text

   seed  level      result                               markers in rules not judged
   2     mcb_base   PASS drc 3 of 3 items passed, 353 s  47481 in 14 rules
   2     mcb_final  PASS drc 3 of 3 items passed, 352 s  48363 in 13 rules
   3     mcb_base   PASS drc 3 of 3 items passed, 534 s  48278 in 14 rules
   3     mcb_final  PASS drc 3 of 3 items passed, 525 s  48111 in 14 rules
   4     mcb_base   PASS drc 3 of 3 items passed, 390 s  46467 in 14 rules
   4     mcb_final  PASS drc 3 of 3 items passed, 398 s  47712 in 13 rules

``scripts/drc_windows.py`` placed the windows of runs R16 and R17 and of the three draws on the
die's grid of 20 x 13 windows. Runs R16 and R17 drew the same 52 windows on each level.

.. code-block:: text

   $PYTHON_EXE scripts/drc_windows.py 260 R16 R17 seed2 seed3 seed4     (drc folders of mcb_base)
   grid 20 x 13, 142 of 260 windows covered (54.6%)
   $PYTHON_EXE scripts/drc_windows.py 260 R16 R17 seed2 seed3 seed4     (drc folders of mcb_final)
   grid 20 x 13, 148 of 260 windows covered (56.9%)

Together the five runs judged 142 of the 260 windows of the base and 148 of the final. The other
118 and 112 windows were judged by no run, and the release does not claim them clean.

8 Commits after the Release
===========================

The commits below follow the release commit on the branch up to this record. None of them changes
a file that the layout flow, the hand-off views or the sign-off configurations of the two levels
read. Run R18 rehearsed the metal-only ECO on the layouts of run R16 at the release commit
(``runs/r18.rst``), and its change lists, which only the ECO targets read, are the one change
outside documents and records.

.. code-block:: text

   git log --oneline 4817c7a..
   (the commit that adds this record)
   e2a69d9 ECO rehearsal R18 on release 2.0.1's layouts: change lists derived anew
   891d447 Integration notes for release 2.0.1, figures from run R16

   git diff --name-only 4817c7a..
   README.rst
   doc/integration.rst
   doc/spares_base.csv
   doc/spares_final.csv
   runs/r16_routing_base.png
   runs/r16_spares_base.png
   runs/r16_spares_final.png
   runs/r18.rst
   runs/release-2.0.1.rst
   runs/runs.rst
   tests/cases/eco_read_only_write_base.eco
   tests/cases/eco_read_only_write_final.eco

CI (``.ci/run`` in a fresh clone with an empty ``HOME``) passed on commit 891d447 with "24 passed,
0 failed" in 10 minutes.

