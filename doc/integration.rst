===========================
Iller-MCB Integration Notes
===========================

1 Design
========

Iller-MCB is the multicast broadcaster of a GPU cluster. It is delivered as a hardened block and
placed once in each of the chip's 18 clusters, between the L2 network and the eight compute units
of the cluster. It copies each 128-bit L2 fill flit from its four ingress ports to every unit that
the flit's destination mask names, over eight egress ports, and it returns a barrier completion to
a unit once the bytes that the unit expects have arrived. The block is flat, 194.832 x 121.770 um in
ASAP7, with twelve 64x64 register-file macros. Traffic runs on the core clock at 1.1 GHz, and
configuration and status are reached over AHB-Lite on the fabric clock at 400 MHz.

These notes describe release 2.0.1, release commit 4817c7a2983b0eedcee21556e9ffff1598eef1ff. It is
release 2.0, the area-recovery derivative whose outline was fixed at commit ce857ce, with the
barrier rule for a slot above a lowered slot count, the shift constraints and a buffer at the
``scan_en`` pin changed (section 12). It has 20 barrier slots for each unit in place of the 24 of
release 1.1, and its outline of 443 rows is 849.1 um2 smaller than release 1.1's 198.288 x 123.930
um (Iller-MCB Block Specification, section 6.1). Run R16 rebuilt both revisions in a fresh clone of
commit 7a4fed9 and ended SIGNOFF PASS on both levels, and the figures below that come from the
layouts, the hand-off views and the sign-off reports are that run's. The release run R17 rebuilt
both revisions from the release commit. Figures of releases 1.1 and 2.0 are given for comparison, or
where an analysis was not repeated on release 2.0.1, and are marked with their runs. Section 11
lists what the chip must change from release 1.1, and section 12 what it must change from release
2.0.

The base and final revisions share one outline and one pin map, and the final takes the place of
the base with no change at the chip level (section 9). The views that the chip receives are listed
with the corner and mode of each in section 8. Every figure below names the run or the commit that
it comes from, and a figure that rests on the typical-only view of the register-file macros is
marked as an estimate. The ports and registers are specified in full in the Iller-MCB Interface
Specification.

2 Clocks and Port Budgets
=========================

2.1 Clocks
----------

The block takes the two clocks below. Neither is divided or generated inside the block, and neither
leaves it.

============  ===================  ========================  ==============================
Clock port    Functional           Scan shift                Relation
============  ===================  ========================  ==============================
``core_clk``  1.1 GHz (0.909 ns)   100 MHz                   Cluster core clock
``hclk``      400 MHz (2.5 ns)     100 MHz                   Asynchronous to ``core_clk``
============  ===================  ========================  ==============================

Both clock pins are on the north edge near the centre, ``hclk`` at x = 103.596 um and ``core_clk``
at x = 104.848 um. Mode ``func`` holds ``scan_en`` at 0. Mode ``shift`` holds it at 1, with both
clocks at 100 MHz. Release 1.1 was signed off for setup at the SS corner (0.63 V, 100 C) and for
hold at the FF corner, with 5% OCV on cells and nets, 10% on the register-file macros, and a clock
uncertainty of 27 ps for setup and 8 ps for hold, and release 2.0.1 was signed off to the same
targets in run R16. The uncertainty must cover the jitter of the chip's clocks at the block's pins.

2.2 Port Budgets
----------------

Every core-domain port is registered at the pin. Each port budget counts from the mean clock arrival
at the port registers of its clock, not from the clock pin, so the chip times each port against the
clock arrival that the Liberty views give. The external delays below are those with which the block
was signed off in mode ``func``, and the block's own paths use the rest of each period. The drivers
are cells of the regular threshold flavour of ASAP7 (``BUFx2_ASAP7_75t_R`` and
``BUFx4_ASAP7_75t_R``).

=============================  ============  ============  ============  ======  =====
Ports                          Clock         Input delay   Output delay  Driver  Load
=============================  ============  ============  ============  ======  =====
``l2_*``                       ``core_clk``  0 to 500 ps   0 to 500 ps   BUFx4   6 fF
``cu_*``                       ``core_clk``  0 to 320 ps   0 to 320 ps   BUFx2   4 fF
``pm_event``                   ``core_clk``                0 to 450 ps           4 fF
``core_rst_n``                 ``core_clk``  0 to 300 ps                 BUFx4
``scan_en``, chains 0 to 14    ``core_clk``  0 to 300 ps   0 to 300 ps   BUFx2   4 fF
AHB-Lite                       ``hclk``      0 to 1.1 ns   0 to 1.1 ns   BUFx2   4 fF
``hresetn``                    ``hclk``      0 to 1.1 ns                 BUFx4
Scan, chain 15                 ``hclk``      0 to 300 ps   0 to 300 ps   BUFx2   4 fF
=============================  ============  ============  ============  ======  =====

In mode ``shift`` every input and output has an external delay of 0 to 3 ns against the 100 MHz
clock of its domain.

2.3 Clock Trees
---------------

The core clock has one tree for its registers and the clock pins of the macros, and the fabric clock
has a small tree of its own in the north centre. ``make clock-report`` gives the insertion delay
(the mean clock arrival at the registers) and the skew (the spread from the first to the last
register) of each clock at the SS, TT and FF corners of the routed layout, and the timing reports of
the hand-off views give the same for each mode (section 8.3). The table below holds the figures of
run R16 (commit 7a4fed9), the layouts of release 2.0.1 with their spare cells, in ps, for the
registers of each clock.

============  ======  ==========  ==========  ==========  ==========
Clock         Corner  Insertion,  Skew,       Insertion,  Skew,
                      base        base        final       final
============  ======  ==========  ==========  ==========  ==========
``core_clk``  SS      246.3       12.9        270.2       17.4
``core_clk``  TT      176.8       12.0        194.9       14.0
``core_clk``  FF      137.4       14.0        151.6       14.0
``hclk``      SS      77.9        2.0         96.1        1.2
``hclk``      TT      54.7        2.1         69.1        2.0
``hclk``      FF      42.2        2.2         53.7        2.9
============  ======  ==========  ==========  ==========  ==========

In run R16 the clock pins of the twelve macros arrive on average 1.5 ps after the registers' mean
at SS on the base and 0.1 ps after it on the final. The Liberty views give each clock's latency at
their own corner. The final's core tree in run R16 is 23.9 ps longer at SS than the base's, where
release 2.0's was 57.5 ps longer (run R14) and release 1.1's 23.7 ps shorter (run R9, commit
d828bd7). A chip that takes the final in place of the base must therefore time its core-clock ports
again with the final's views.

3 Resets and Power-Up
=====================

``core_rst_n`` and ``hresetn`` are active low and must be synchronous to ``core_clk`` and ``hclk``
respectively, asserted and released at a clock edge, as the reset controller of the cluster delivers
them. The block applies them as synchronous resets without a synchronizer. A reset must therefore
span at least one rising edge of its clock, and a pulse of one cycle is enough. The clock must run
while its reset is asserted.

``core_rst_n`` is the cluster reset. The L2 sender side of each link and the compute units must be
reset with it, because both credit links restart from their reset counts (section 4). A core reset
clears traffic, barrier slots, registers and monitors, and flits and completions in flight are lost.
The fabric reset may be applied alone at any time. It clears the AHB slave and leaves traffic and
registers untouched. Each port takes a transfer in the first cycle after the reset of its domain
ends.

After either reset the two clock-crossing FIFOs run a reset handshake, which needs edges of both
clocks. Until it ends, every AHB-Lite access is answered with ERROR. After a core reset of more than
one cycle the ERROR window closes 3 to 6 ``hclk`` edges after the release, and up to three edges
later when a synchronizer resolves a cycle late. Software therefore reads the ID register after a
reset and repeats the read until it returns OKAY. Traffic does not wait for the handshake, and the
L2 links and compute units run after a core reset even while ``hclk`` is stopped. ``hclk`` may stop
after any edge, also while an access waits for its response, which then ends after ``hclk`` runs
again.

The registers of the reset handshake have no reset of their own. At power-up the two resets must
therefore overlap as in the sequence below, which brings the handshake to a settled state.

====  ================================================================================
Step  Action
====  ================================================================================
1     The supplies are stable and both clocks run
2     ``core_rst_n`` and ``hresetn`` are asserted together for at least 8 ``hclk``
      cycles (20 ns)
3     Both are released, each at an edge of its own clock, in either order
4     Software reads ID until the response is OKAY. It then sets QUEUE_DEPTH for any
      unit whose write queue holds fewer than 8 entries, SLOT_COUNT where it differs
      from its reset value, and in the final revision the monitor window and thresholds
5     Traffic starts, with 64 credits at each L2 sender. A unit left at the reset depth
      of 8 may take flits from the first core cycle after ``core_rst_n`` rises
====  ================================================================================

After scan shift, both resets are applied as at power-up (steps 1 to 3) before functional use.

4 Credit Initialization
=======================

Both credit links are sender-initialized, and the block returns no credit at reset.

- Each L2 sender starts with 64 credits for its port after a core reset and spends one for each
  flit. Each cycle with ``l2_<i>_credit`` set returns one.
- The block starts with as many credits for each unit as its queue depth in QUEUE_DEPTH, which is 8
  after reset. A unit must have at least that many free entries in its write queue at reset, or
  software must set the depth of that unit before traffic starts. The unit returns one credit
  for each entry it frees.

A unit that returns a credit u cycles after it sees a flit needs a depth of at least u + 4 for one
flit per cycle. At the reset depth of 8 this holds for u up to 4.

5 Pins and Keep-Out
===================

5.1 Pin Map
-----------

The block has 2,615 signal pins, placed by script in a fixed order, and both revisions keep the
edge, layer and position of each pin. Along each edge the pins alternate between its two layers.
The edges are summarized below from the LEF view of run R16 (section 8), which is byte for byte that
of release 2.0 and gives the shape, layer and position of every pin. The pins of the base's and the
final's routed layouts are identical in shape, layer and position.

=====  ====================================  =====  ======  ==================================
Edge   Ports                                 Pins   Layers  Extent
=====  ====================================  =====  ======  ==================================
South  L2 ports 0 to 3                       776    M5, M7  x = 1.1 to 193.7 um, a quarter of
                                                            the edge for each port
West   Compute units 0 to 3                  852    M4, M6  y = 120.6 to 1.2 um, 29.9 um for
                                                            each unit
East   Compute units 4 to 7                  852    M4, M6  y = 95.7 to 1.1 um, 23.7 um for
                                                            each unit
North  AHB-Lite, events, clocks, resets and  135    M5, M7  x = 1.7 to 168.2 um
       scan
=====  ====================================  =====  ======  ==================================

Within each edge the ports follow the order below, and each bus runs from bit 0 in the direction
given.

=====  ======================================================================================
Edge   Order
=====  ======================================================================================
South  Port 0 at the west end. Ports 0 and 1 run ``valid``, ``data``, ``be``, ``parity``,
       ``header`` and ``credit`` from west to east, and ports 2 and 3 mirror them from east
       to west.
West   Unit 0 at the north end. Each unit runs ``valid``, ``data``, ``be``, ``parity``,
       ``offset``, ``last``, ``credit``, ``arm_valid``, ``arm_slot``, ``arm_bytes``,
       ``done_valid`` and ``done_slot`` from north to south.
East   Unit 4 at the north end, below the keep-out, in the order of the west edge.
North  From west to east: ``pm_event``, ``scan_en``, ``scan_in``, ``hsel``, ``haddr``,
       ``htrans``, ``hwrite``, ``hsize``, ``hready``, ``hwdata``, ``hresetn``, ``hclk``,
       ``core_clk``, ``core_rst_n``, ``hreadyout``, ``hresp``, ``hrdata``, ``scan_out``.
=====  ======================================================================================

The compute units abut the west and east edges, and the L2 network reaches the south edge across a
channel.

Releases 2.0 and 2.0.1 keep the pin names, edges, layers and order of release 1.1, but the positions
follow their smaller outline. Release 1.1 had its pins at x = 1.1 to 197.1 um on the south edge,
y = 122.8 to 1.2 um on the west, y = 97.9 to 1.1 um on the east and x = 1.7 to 171.7 um on the
north (run R9). A chip floorplan made for release 1.1 must therefore take the LEF view of release
2.0.1.

5.2 Keep-Out and Layers
-----------------------

A 25 x 25 um keep-out at the north-east corner (x from 169.832 um, y from 96.770 um) holds the
cluster's thermal sensor and process monitor, which the chip places there. It is blocked for cells
and for routing on every layer from M1 to M9, and no pin lies in it or along it. The nearest pins
are ``scan_out[15]`` on the north edge at x = 168.204 um and ``cu_4_valid`` on the east edge at y =
95.724 um. Section 8.1 gives the way the LEF view presents the keep-out.

Signals use M1 to M7 inside the block, and M8 and M9 carry only its power mesh. The LEF obstructs
every layer over the whole outline, keep-out included, so no chip signal may be routed across the
block.

6 Scan Chains
=============

Full scan uses the 16 chains below. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, both on
the north edge. Chains 0 to 14 hold the registers of the core domain and chain 15 those of the
fabric domain, so no chain crosses clocks. In mode ``shift``, ``scan_en`` is 1, both clocks run at
100 MHz, and every clock gate is open. The scan flop of the kit has only an inverted output, so
data inverts at each register along a chain, and a chain of odd length shifts out the complement of
the bits shifted in. No chain ends on the first stage of a synchronizer.

The lengths come from the stitching report of the placed layouts of run R16 (commit 7a4fed9). The
floorplan check counts the same lengths on the layouts with the spare cells, because the chains are
stitched before the spares are placed.

=====  ============  ===============  ================  ==========  ==========
Chain  Clock         Input            Output            Base        Final
=====  ============  ===============  ================  ==========  ==========
0      ``core_clk``  ``scan_in[0]``   ``scan_out[0]``   666         767
1      ``core_clk``  ``scan_in[1]``   ``scan_out[1]``   667         768
2      ``core_clk``  ``scan_in[2]``   ``scan_out[2]``   667         768
3      ``core_clk``  ``scan_in[3]``   ``scan_out[3]``   667         767
4      ``core_clk``  ``scan_in[4]``   ``scan_out[4]``   667         768
5      ``core_clk``  ``scan_in[5]``   ``scan_out[5]``   666         773
6      ``core_clk``  ``scan_in[6]``   ``scan_out[6]``   672         769
7      ``core_clk``  ``scan_in[7]``   ``scan_out[7]``   672         771
8      ``core_clk``  ``scan_in[8]``   ``scan_out[8]``   667         768
9      ``core_clk``  ``scan_in[9]``   ``scan_out[9]``   667         767
10     ``core_clk``  ``scan_in[10]``  ``scan_out[10]``  666         768
11     ``core_clk``  ``scan_in[11]``  ``scan_out[11]``  667         768
12     ``core_clk``  ``scan_in[12]``  ``scan_out[12]``  667         767
13     ``core_clk``  ``scan_in[13]``  ``scan_out[13]``  667         768
14     ``core_clk``  ``scan_in[14]``  ``scan_out[14]``  667         768
15     ``hclk``      ``scan_in[15]``  ``scan_out[15]``  254         254
All                                                     10,266      11,779
=====  ============  ===============  ================  ==========  ==========

In run R16 the scan shift simulation passed through all 16 chains of each revision, 10,266 registers
in the base and 11,779 in the final. The longest chain sets the shift of one pattern, 672 cycles
(6.72 us at 100 MHz) in the base and 773 cycles (7.73 us) in the final. The spare flip-flops (100 in
the base, 114 in the final, section 10) are on no chain.

7 Power
=======

7.1 Power at the Workload
-------------------------

Power is taken at the SS corner (0.63 V, 100 C), with the activity of the testbench's workload run,
which sustains the stated throughput, and with extracted parasitics. The sign-off power check counts
each register-file macro at the power of its Liberty view, which is typical-only, plus the
specification's estimate of 1.5 mW, and the macros draw most of the power, so every figure below is
an estimate. The workload sets the activity of every pin of the routed netlist (100% annotated).
The table holds the figures of release 2.0.1 from the sign-off power and drop checks of run R16
(commit 7a4fed9).

============================================  ==========  ==========  =====
Figure                                        Base        Final       Run
============================================  ==========  ==========  =====
Power at the workload, SS                     112.9 mW    110.6 mW    R16
Part drawn by the twelve macros               90.7 mW     90.7 mW     R16
Clock tree and clock gates                    4.4 mW      4.5 mW      R16
Registers                                     10.2 mW     9.1 mW      R16
Logic                                         7.6 mW      6.4 mW      R16
Current in each rail at 0.63 V                179 mA      176 mA      R16
Worst static drop, VDD                        2.38%       2.36%       R16
Worst static drop, VSS                        2.23%       2.22%       R16
============================================  ==========  ==========  =====

Each revision is measured on its own workload run. Of the macros' 90.7 mW, about 72.7 mW is what
their Liberty view gives at the workload's clock and 18.0 mW is the 1.5 mW a macro that the sign-off
limits add. Release 2.0 drew 112.9 mW in the base and 110.9 mW in the final (run R14), and release
1.1 114.0 mW and 111.5 mW (run R9).

The worst node of each rail is at a pin of a register-file macro in the south band, at the same
place in both revisions (run R16), as listed below.

=====  ==================================================  ====================
Rail   Worst node                                          Position
=====  ==================================================  ====================
VDD    ``gen_port[3].u_ingress.u_buffer_header.u_macro``   (153.868, 25.824) um
VSS    ``gen_port[2].u_ingress.u_buffer_high.u_macro``     (116.338, 25.824) um
=====  ==================================================  ====================

7.2 Feed Model and IR-Drop Budget
---------------------------------

The block takes both supplies from the bump pads of the chip grid, which land on its M9 straps, and
its static IR drop is signed off with the bump array below. The array must stand against every one
of the 18 instances exactly as against the block alone.

==========================================  ==========================================
Item                                        Value
==========================================  ==========================================
Bump pitch of each rail                     50 um in x and in y
VSS bumps against VDD bumps                 25 um east and 25 um north
First VDD bump, block coordinates           x = 10.0 um, y = 8.5 um
First VSS bump, block coordinates           x = 35.0 um, y = 33.5 um
Bump pad                                    16 x 16 um, on M9
Pads inside the outline                     12 VDD and 8 VSS
==========================================  ==========================================

The cluster pitch must therefore be a multiple of 50 um in x and in y, and every instance must be
placed with the same orientation (R0) and with its origin 10.0 um west and 8.5 um south of a VDD
bump. An instance that is mirrored, rotated or placed at another offset sees other feed points and
needs a sign-off of its own. A pad that leaves the outline or touches the keep-out is not counted.
Each pad feeds every M9 strap of its rail whose width lies under it, and the sign-off takes each
such strap as fed at the pad's centre and 6 um north and south of it. The feed points are listed in
the sign-off configuration of each revision.

The block sits on the array so that a row of pads of each rail crosses the south part of the block,
where the twelve macros (y = 11.904 to 39.904 um) and the ingress pin registers draw most of the
current, and so that each rail keeps four columns of pads in the outline. The feed-point script
derives the offset in x from the outline. The first VDD pad must lie inside the west edge, the last
VSS pad inside the east edge and the last VDD pad clear of the keep-out, which in the derivative's
outline leaves the first VDD bump between x = 8.0 and 11.832 um. The script takes the middle of
that range on a 0.5 um step, 10.0 um. Release 1.1's offset of 12.5 um would put the fourth column
of VSS pads 0.7 um past the east edge of the derivative, and VSS would keep only three columns.
With the first VDD bump at (25, 12.5) um, as in runs R1 to R4, VSS had six pads, all in rows 25 um
or more north of the macros' south edge, and its drop was about 1.5 times that of VDD.

The static drop of the block is at most 3% of the supply on each rail at SS, 18.9 mV, counted from
the feed points, with 1.5 mW added to each register-file macro. On the layouts of release 2.0.1,
with the feed points above, the base drops 15.0 mV (2.38%) on VDD and 14.1 mV (2.23%) on VSS, and
the final 14.9 mV (2.36%) and 14.0 mV (2.22%) (run R16, commit 7a4fed9). Release 1.1, with its first
VDD bump at x = 12.5 um, dropped 16.0 mV (2.53%) on VDD and 13.5 mV (2.15%) on VSS in the base, and
15.9 mV and 13.5 mV in the final (runs R7, R8 and R9). The drop of the chip grid up to the pads adds
to the block's, so a cell of the block sees the chip's drop at its pads plus at most 18.9 mV. The
chip grid's share of any chip-level budget is that budget less 18.9 mV, whatever the block measured.

7.3 Power of the Two Revisions
------------------------------

The two revisions were compared on the layouts of release 1.1, in runs R8 and R9, and every figure
of this section is theirs unless marked. The comparison, the power over a window of like traffic
included, was repeated neither on release 2.0 nor on release 2.0.1. On the layouts of release 2.0.1
the sign-off power check of run R16 (commit 7a4fed9) gave 112.9 mW in the base over a workload run
of 2,584.85 ns and 110.6 mW in the final over 3,597.35 ns (section 7.1), so the final again reads
less, 2.3 mW, on a run 39% longer.

The sign-off power check takes the activity of every pin from one run of the testbench's workload
on the routed netlist, simulated without cell delays, and averages it over the whole run from reset
to the end. Each revision runs its own testbench. Both runs deliver the same traffic, 15,581 flits
and 1,144 completions, but the run of the final lasts 1,114 core cycles longer (3,957 against 2,843
cycles, 3,597 against 2,585 ns). The testbench of the final programs the thresholds and the window
of the twelve monitors before the traffic and reads back their results after it over AHB-Lite, and
the data path is idle in those cycles. The sign-off figures of run R8 (commit
4c77b6f524aecb0657fe79d8936182c51d61ae09) are split below in mW, as the sign-off power report
splits them. ``scripts/power_compare.py`` reads them from the run folders of the check.

=========================================  ==========  ==========  ==========
Sign-off power at SS, whole run            Base        Final       Change
=========================================  ==========  ==========  ==========
Register files, Liberty view               72.69       72.65       -0.04
Register files, estimate of the limits     18.00       18.00       0.00
Clock tree and clock gates                 4.66        4.07        -0.60
Registers                                  10.66       9.40        -1.26
Logic                                      7.66        6.62        -1.04
Total                                      113.67      110.73      -2.95
Internal power, without the estimate       84.58       82.75       -1.83
Switching power                            8.85        7.63        -1.23
Leakage power                              2.24        2.35        +0.11
=========================================  ==========  ==========  ==========

The Liberty view of the register file gives each macro 5.9 mW of internal power at its two clock
pins, which toggle in every cycle whatever the traffic, so the macros draw the same in both runs.
The registers, the logic and the clock tree draw less in the final because the same traffic is
spread over 39% more time, and the gated register banks stop their clocks in the idle cycles.
Leakage grows with the 11% more cells. The monitor cells themselves draw 0.64 mW averaged over the
run of the final. The sign-off figures therefore compare two runs of different length and not the
two revisions, and the energy per flit of the whole runs (18.86 pJ in the base, 25.57 pJ in the
final) charges the idle cycles of the final to its flits.

The two revisions are compared on like traffic with ``make power-window``. It runs the workload on
the routed netlist with the kit's cell models, from random register contents and without cell
delays as the sign-off activity, and cuts the run to its traffic, from the first arm or flit after
the core reset to the last flit at the unit pins (``scripts/vcd_window.py``). The power over that
window is then taken in OpenSTA with the layout, the SS extraction, the port loads and the power
view of the register file from the run folder of the sign-off check (``scripts/power_window.tcl``),
and the estimate of 1.5 mW a macro is added as the check adds it. The window is 2,128.473 ns long in
both revisions and holds all 15,581 flits and 1,144 completions, 6.65 flits a cycle. Over the whole
run the same method gives 95.68 mW in the base and 92.71 mW in the final, against 95.67 mW and
92.73 mW from the sign-off check without the estimate. The figures below were made with the
commands of ``make power-window`` on the files of run R8, and ``scripts/power_compare.py`` read
them. They are in mW unless marked.

=========================================  ==========  ==========  ==========
Power at SS over the traffic               Base        Final       Change
=========================================  ==========  ==========  ==========
Register files, Liberty view               72.73       72.71       -0.02
Registers and clock gates                  12.12       12.93       +0.81
Logic and clock tree                       13.90       14.27       +0.37
Register files, estimate of the limits     18.00       18.00       0.00
Total                                      116.75      117.91      +1.16
Monitor cells alone                        --          0.75        +0.75
Energy per delivered flit                  15.95 pJ    16.11 pJ    +0.16 pJ
Average power outside the traffic          99.31       100.32      +1.01
=========================================  ==========  ==========  ==========

On like traffic the monitors cost 1.16 mW at SS, 1.0% of the block, or 0.16 pJ for each delivered
flit. The monitor cells draw 0.75 mW of it, and the rest of the block 0.41 mW more than in the
base. Outside the traffic, with the clock running and the data path idle, the block draws about
100 mW, of which 90.7 mW are the register files. Every figure of this section is an estimate. The
register files have a typical-only view and are counted with 1.5 mW each on top of it, which makes
90.7 mW of each total, and the activity comes from a run without cell delays, so glitch power is
left out. The figures over the traffic are a reading aid for integration and not a sign-off result.

``make power-window`` ran again on the layouts of release 1.1 (run R9, with the spare cells) over
the same 2,128.473 ns window. It gave 117.07 mW on the base and 118.88 mW on the final with the
macro estimate, 15.99 and 16.24 pJ a flit, so the monitors cost 1.81 mW there, of which the monitor
cells draw 0.76 mW. Outside the monitor cells the difference grew by 0.64 mW against run R8, on
layouts whose clock trees were rebuilt with the spare flip-flops, and it was not traced further.

8 Hand-off Views
================

The views below are built for each revision by ``make handoff`` from a checkout of the project, with
``REVISION=final`` on the command line for the final revision. They are written from the routed
layout of the final stage into ``build/mcb_<revision>/handoff/``, so all of them describe one
layout. The views of release 2.0.1 were written and read back in run R16 (commit 7a4fed9), and the
figures of sections 8.2 and 8.3 are that run's unless marked. Section 8.4 traces the difference
between the views and sign-off on the views of release 1.1 (runs R8 and R9).

======================  ===============================================================
File                    Content
======================  ===============================================================
``mcb.gds``             Routed layout with the standard cells merged
``mcb.lef``             Abstract with the outline, the pins as placed and the
                        obstructions
``mcb.v``               Verilog netlist of the routed block, clock tree and scan chains
                        included, without taps, fillers and supply pins
``mcb_pg.v``            The same netlist with the supply pins of every cell and macro
``mcb.spef``            Parasitics of the routed block, one extraction for every corner
``mcb_ss.lib``          Timing model at SS (0.63 V, 100 C)
``mcb_tt.lib``          Timing model at TT (0.70 V, 25 C)
``mcb_ff.lib``          Timing model at FF (0.77 V, 0 C)
``mcb_func_ss.sdc``     Constraints of mode ``func`` at SS, with ``mcb_func_tt.sdc`` and
                        ``mcb_func_ff.sdc`` for the other corners
``mcb_shift_ss.sdc``    Constraints of mode ``shift`` at SS, with ``mcb_shift_tt.sdc``
                        and ``mcb_shift_ff.sdc`` for the other corners
``reports/``            Timing reports of each mode and corner, and of each timing
                        model against the netlist
======================  ===============================================================

8.1 Layout and Abstract
-----------------------

The outline is 194.832 x 121.770 um. The LEF holds the 2,615 signal pins with the shape, layer and
position of the pins of the layout, and ``VDD`` and ``VSS`` as pins on the M9 straps. Both revisions
have the same pins. Every layer that the block uses, M1 to M9 and the threshold-voltage implant
layers, is obstructed over the whole outline. The obstruction includes the 25 x 25 um keep-out at
the north-east corner (x from 169.832 um, y from 96.770 um), so no chip wire crosses the keep-out,
and no pin lies in it or along it. The technology LEF of the kit has no overlap layer, so a placer
that checks overlaps against the rectangular outline must be told to allow the thermal sensor and
process monitor inside it.

The twelve register files are empty cells named ``fakeregfile_64x64`` in the GDS. The chip merge
takes their layout from the layout of the macro.

Both netlists hold the same instances. ``mcb_pg.v`` also has ``VDD`` and ``VSS`` as ports and
connects the supply pins of every standard cell and macro as the layout does. The Liberty view of
the register file has no supply pins, so a timer that links cells through their Liberty views warns
about the supply connections of the twelve macros and leaves them out.

8.2 Timing Models
-----------------

Each Liberty view holds one cell, ``mcb``, with a setup and a hold check at each input against its
clock, early and late clock-to-output arcs at each output, the latency of each clock tree and the
capacitance of each pin. Each view is written in mode ``func`` in a session of its own with only
its corner loaded, from the corner's SDC (section 8.3) without its ``set_driving_cell`` lines, so
that each driver of the chip is counted once, at the chip level. The views cover the paths of the
block up to its port registers, and paths between the block and its neighbours are timed at the
chip level with them.

The checks include the derates of the block (5% on cells and nets, 10% on the register files), and
the clock-to-output arcs include none. The chip must therefore apply a 5% cell-delay derate, early
and late, to the cell of the block, as the block's own SDC does. The views leave out the path
exceptions that end at a clock (the crossing bounds and the false hold paths between the two
clocks). No port path of the block crosses between the clocks, so no arc depends on them.

Each view is compared with the netlist when the views are built. The abstract and the timing model
stand as one instance in a wrapper with the ports of the block, the corner's SDC is applied
unchanged, and the slack of every port is compared with the slack that the netlist and SPEF give.
``reports/liberty_<corner>.rpt`` lists both and their difference at each port. Two effects make them
differ. The wire from the ``core_clk`` pin to the root buffer of the tree is a pin capacitance in
the view, so the driver of the clock port sees another load than in the netlist, and the slack of
the core-clock ports moves by a few picoseconds in either direction. Where the view gives a port
more hold slack than the netlist, the chip must keep that difference as a margin. In run R16 the
views of release 2.0.1 gave at most the hold slack below more than the netlist, at the port named,
and this is the hold margin that the Liberty views give away. Release 2.0 gave at most 1.4 ps on the
base and 3.1 ps on the final (run R14), release 1.1 gave 1.4 ps and 2.6 ps (run R9), and runs R6 and
R8 gave up to 2.1 ps and 4.8 ps.

========  ===========================  ===========================
Corner    Base                         Final
========  ===========================  ===========================
SS        0.8 ps, ``cu_7_be[12]``      2.1 ps, ``cu_6_credit``
TT        1.1 ps, ``cu_7_credit``      2.5 ps, ``cu_6_credit``
FF        1.0 ps, ``cu_7_credit``      2.6 ps, ``cu_6_credit``
========  ===========================  ===========================

These differences lie between the Liberty view and the netlist. Against sign-off the views give away
more, and the chip must keep the margin of section 11.8, 9 ps at FF at every port. Some AHB-Lite
inputs reach the slave's registers through several gates, and the view gives their checks less slack
than the netlist, which is on the safe side.

``scan_en``, which is held at 0 in mode ``func``, has no arcs, nor has ``htrans[0]``, because the
block tells transfer types apart by ``htrans[1]`` alone. In the base revision ``pm_event[11:0]`` are
tied to 0 and have no arcs either. Mode ``shift`` has no timing model and is timed on the netlist
with its SDC. The area in the views is the area of the cells, and the outline is given by the LEF.
The register files have a typical view only, so their share of each model is an estimate.

8.3 Parasitics, Constraints and Reports
---------------------------------------

The ASAP7 kit has one set of extraction rules, with a single model and no maximum-RC or minimum-RC
variant. ``mcb.spef`` is that one extraction, and it serves SS, TT and FF alike, as in sign-off.
There is no separate maximum-RC file for SS or minimum-RC file for FF. The SPEF keeps the coupling
capacitance as pairs of nets, and a timer that does not read couplings counts them to ground, which
keeps the total of each net. About 410 nets are driven by an unused output of a full adder, and
they have no load, no wire and no parasitics. Every net with a load is annotated.

The SDC files hold the clocks, case analysis, derates, drivers, loads, port budgets and crossing
exceptions with which the block was signed off, written flat by the timer, in ps and fF. Each file
stands alone. It sources no other file, and every value in it is a number. The project's
constraints count each port budget from the clock arrival at one register near the mean arrival of
its clock (``-reference_pin``). In the hand-off SDC that arrival is resolved at the corner of the
file and folded into each port delay. The late arrival of the register is added to each ``-max``
input delay and taken off each ``-max`` output delay, and the early arrival is used for ``-min`` in
the same way. The header of each file names the register and both arrivals. A file is therefore
right at its own corner only, with the clocks propagated as it sets them. The driving cells name no
library, so that each corner takes them from its own libraries.

Mode ``shift`` holds ``scan_en`` at 1. The block's shift constraints, and with them the hand-off
shift SDC, hold the value at the SE pin of each scan flop, one ``set_case_analysis`` line a pin for
each register on a chain (section 6), and leave the SE pins of the clock gates free. OpenSTA, the
timer of sign-off and of the load step, drops the rising clock edge through the kit's clock gate
(``ICGx1``) when either of its enables is held at 1, although the gate is then open
(``tests/cases/icg_held_open.tcl`` shows it on one gate and one flop). With the value on the
``scan_en`` port, the registers behind the clock gates, most of the registers of the block, would
have no clock. A gate's delay from clock to gated clock is the same with its test enable free as
with it at 1, and the gates' enable checks against ``scan_en`` are timed as well. Sign-off and every
shift report of the load step therefore time all registers of the revision, spare flip-flops
included. The spare flip-flops' scan enable is tied low, so the shift SDC names no pin of theirs.
The load step fails on any register without a rising clock arrival. A timer that passes the clock
through a gate held open may hold ``scan_en`` at its port instead.

``make handoff`` ends with a load step. Each view is read back into a fresh session of the timer,
once for each mode and corner, and the step fails when a view does not load or when a name in an
SDC matches nothing, which the timer itself reports only as a warning. The checks of each view are
listed below.

============================  ==============================================================
View                          Checked on loading
============================  ==============================================================
``mcb.lef``                   Outline equal to the die, signal pins equal to the ports of
                              the netlist, ``VDD`` and ``VSS`` as supply pins, M1 to M9
                              obstructed over the keep-out, no pin touching the keep-out
``mcb.v``, ``mcb_pg.v``       Every instance linked to a cell of the kit, every supply pin
                              of ``mcb_pg.v`` connected
``mcb.spef``                  Every net with a load annotated
``mcb_<corner>.lib``          Cell ``mcb`` with every port of the netlist, slack at every
                              port against the netlist
``mcb_<mode>_<corner>.sdc``   Every name matched, and the slack at every port within
                              0.01 ps of the project's constraints at the same corner
============================  ==============================================================

The load step writes the reports below into ``reports/``. Times are in ps. Insertion delay is the
arrival of the clock at its registers, midway between early and late, averaged over the registers,
and skew is the spread of those arrivals from the first register to the last. The register files
and the clock gates are listed apart from the registers.

==============================  ==============================================================
Report                          Content
==============================  ==============================================================
``timing_<mode>_<corner>.rpt``  Worst setup and hold slack, insertion delay and skew of each
                                clock, slack of every port against its budget, grouped by
                                budget and port by port, and the three worst setup and hold
                                paths of each clock
``timing_func_tt_pg.rpt``       The same in mode ``func`` at TT, from ``mcb_pg.v``
``liberty_<corner>.rpt``        Slack of every port from the timing model and from the
                                netlist, with their difference
==============================  ==============================================================

In run R16 every view of both revisions loaded, every name matched and every loaded net had
parasitics, and every report of both modes clocked every register, 10,378 in the base and 11,905 in
the final. The load step read the worst slack below in ps, from ``mcb.v`` and ``mcb.spef`` with the
SDC of each mode and corner.

======  ======  ==========  ==========  ==========  ==========
Mode    Corner  Setup,      Hold,       Setup,      Hold,
                base        base        final       final
======  ======  ==========  ==========  ==========  ==========
func    SS      91.4        16.2        69.6        20.6
func    TT      224.8       11.4        220.3       13.1
func    FF      267.1       6.3         268.6       6.9
shift   SS      208.1       16.2        174.3       20.6
shift   TT      412.1       11.4        386.0       13.1
shift   FF      521.7       6.3         500.1       6.9
======  ======  ==========  ==========  ==========  ==========

8.4 Hand-off Timing against Sign-off
------------------------------------

The analysis of this section was made on the layouts of release 1.1, with the files of runs R8 and
R9, and was repeated neither on release 2.0 nor on release 2.0.1. The figures of release 2.0.1
against sign-off close the section.

The load step times each revision with ``mcb.v``, ``mcb.spef`` and the SDC of the corner, and in
run R8 (commit 4c77b6f524aecb0657fe79d8936182c51d61ae09) it read up to 7 ps less slack than the
sign-off timing check on the same layout. The difference comes from the extraction. ``mcb.spef`` is
the layout tool's own extraction, while the sign-off check extracts the routed layout again with
OpenROAD's extractor, the kit's rule file and a resistance of its own for each via layer.

``scripts/handoff_swap.tcl`` times the hand-off netlist in OpenSTA with the SPEF, the constraints or
both taken from the sign-off run folder of the level. Its results on the files of run R8 are listed
below in ps. With both inputs taken from sign-off, every figure equals the sign-off check's own
within 0.01 ps, although the script reads the hand-off netlist and the kit's libraries unchanged.
The sign-off layout database in place of ``mcb.v`` gave the same slack to 0.01 ps in the base at
SS.

=================  ========  ===========  ============  ==========  ===========
Check              Hand-off  Sign-off     Sign-off      Due to      Due to
                   views     SPEF         SPEF and SDC  extraction  constraints
=================  ========  ===========  ============  ==========  ===========
Base, setup SS     83.17     88.21        88.21         +5.04       0.00
Base, hold SS      17.75     18.45        18.45         +0.70       0.00
Base, setup FF     256.34    256.68       256.87        +0.34       +0.19
Base, hold FF      5.41      5.27         4.80          -0.14       -0.47
Final, setup SS    70.45     77.42        77.42         +6.97       0.00
Final, hold SS     6.95      10.98        11.83         +4.03       +0.85
Final, setup FF    276.18    277.22       277.70        +1.04       +0.48
Final, hold FF     1.14      2.90         4.38          +1.76       +1.48
=================  ========  ===========  ============  ==========  ===========

The two SPEF files differ as listed below for the base, where the ratio is that of the hand-off
file to the sign-off file (``scripts/spef_compare.py`` on the files of run R8). Pin capacitance is
not in either file. The final revision gives the same ratios within 0.01, with 94.2 pF of wire
capacitance against 86.4 pF.

==============================  ======  ============  ============  ==========  ==========
Nets, by sign-off capacitance   Nets    Hand-off      Sign-off      C ratio     R ratio
==============================  ======  ============  ============  ==========  ==========
Under 0.5 fF                    32,830  5.93 pF       4.98 pF       1.192       0.980
0.5 to 1 fF                     5,664   4.54 pF       3.96 pF       1.147       0.983
1 to 2 fF                       4,055   6.49 pF       5.81 pF       1.116       0.985
2 to 5 fF                       5,828   21.55 pF      19.51 pF      1.104       0.983
5 to 10 fF                      3,194   23.98 pF      22.31 pF      1.074       0.984
10 fF and more                  1,457   24.90 pF      23.33 pF      1.067       0.984
All nets                        53,028  87.38 pF      79.90 pF      1.094       0.983
Clock nets                      726     3.64 pF       3.21 pF       1.134       0.980
==============================  ======  ============  ============  ==========  ==========

The hand-off file counts 35% of its capacitance as coupling and the sign-off file 48%. The timer
counts coupling capacitance to ground in both, so only the total of each net matters. The larger
capacitance of the hand-off file alone explains its setup figures. A copy of ``mcb.spef`` with each
net's capacitance scaled to the sign-off total (``scripts/spef_compare.py --scale cap``) gave
88.34 ps of setup slack at SS in the base (sign-off 88.21 ps), and a copy with each net's resistance
scaled instead gave 83.10 ps (hand-off 83.17 ps).

In both timings the worst setup paths at SS run from an error flag to its error counter in the
register file. On the sign-off's worst path, ``u_regs.arm_busy_q[2]`` to ``u_regs.count[7][12]`` in
the base and ``u_regs.no_credit_q[2]`` to ``u_regs.count[3][12]`` in the final, the slack that the
hand-off views lose is split below in ps. Each stage of the data path drives 0 to 4% more load in
the hand-off file, its output slew is 0.3 to 2.8% larger and its cell delay 0.05 to 0.72 ps
longer, while the wire delays are the same within 0.04 ps. The clock tree nets carry 11 to 13% more
capacitance, which moves both clock arrivals.

=================================  ==========  ==========
Slack lost in the hand-off views   Base        Final
=================================  ==========  ==========
Launch clock arrival               1.17        0.74
Data path, cell delays             4.28        4.61
Data path, wire delays             -0.03       -0.04
Capture clock arrival              -0.39       1.60
Clock reconvergence pessimism      -0.01       0.05
Library setup time                 -0.01       0.00
Total                              5.01        6.96
=================================  ==========  ==========

The derates are the same in both timings, 5% early and late on cells and nets and 10% on the
register files, and neither worst path passes a register file. The 5% late derate applies to the
longer delays as well, so it makes about 0.2 ps of the base's 4.28 ps. With the sign-off constraints
on the hand-off SPEF, setup at SS does not move on either level.

The part due to the constraints is in the port paths only. The project's constraints count each
port budget from the clock arrival at a register near the mean arrival of its clock, and the
hand-off SDC holds that register's arrival as a number measured on the layout tool's extraction
(section 8.3). The sign-off check chooses the register and its arrival on its own extraction, so
the two disagree by a few ps. In the final at FF the hand-off SDC counts from
``gen_port[2].u_ingress.gen_entry[0].stored_data[76]`` at 136.01 ps, and sign-off from
``gen_port[3].u_ingress.pin_header[8]`` at 137.50 ps.

The worst hold paths of the final start at ``scan_in[12]`` and ``scan_in[13]``, which are long wires
from the north edge. On these the hand-off file has less capacitance than the sign-off file (5.6 fF
against 6.6 fF on ``scan_in[12]``), so the views time the input 5.0 ps faster at FF and, with the
reference arrival, show 1.14 ps of hold slack where sign-off shows 7.70 ps on the same path. The
worst hold path of sign-off, at ``scan_in[13]``, reads 3.61 ps in the views and 4.38 ps in
sign-off.

In run R8 the hand-off views are thus pessimistic against sign-off by 5.0 ps (base) and 7.0 ps
(final) for setup at SS, and by 3.2 ps for hold at FF in the final. In the base at FF they give the
AHB-Lite input ``hwdata[11]`` 5.41 ps of hold slack where sign-off gives 4.80 ps. A chip that times
the base with ``mcb.v`` and ``mcb.spef`` must keep 0.61 ps of hold margin at the AHB-Lite inputs,
and one that times it with the Liberty views must keep it on top of the margins of section 8.2. A
chip that needs the signed-off figures must time the block with the sign-off extraction of the same
layout.

On the layouts of release 1.1 (run R9) the load step read 69.6 ps of setup slack at SS on the base
and 76.0 ps on the final, against sign-off's 74.8 ps and 79.4 ps, so the views stay 5.2 ps and 3.4
ps pessimistic. The attribution above was made on run R8's files and was repeated neither on run
R9's nor on those of releases 2.0 and 2.0.1.

The worst slack of the views of release 2.0.1 and that of its sign-off timing check in mode ``func``
are compared below in ps (run R16, commit 7a4fed9). The difference is that of the views less
sign-off.

=================  ==========  ==========  ==========
Check              Hand-off    Sign-off    Difference
                   views
=================  ==========  ==========  ==========
Base, setup SS     91.4        96.4        -5.0
Base, hold FF      6.3         5.9         +0.4
Final, setup SS    69.6        73.5        -3.9
Final, hold FF     6.9         7.1         -0.2
=================  ==========  ==========  ==========

The views stay pessimistic for setup at SS. At FF the worst hold path is the same in both timings of
each revision, from ``hwrite`` to ``u_ahb_slave.write_q`` in the base and from
``gen_unit[1].u_barrier.err_arm_range`` to the scan input of
``gen_unit[1].u_barrier.remaining[14][19]`` in the final. On the base's path the views give 0.4 ps
more hold slack than sign-off. Section 11.8 compares every endpoint and port, and the views read up
to 8.3 ps more hold slack than sign-off at a port, so the chip must keep 9 ps of hold margin at FF.
A chip that needs the signed-off hold figures must time the block with the sign-off extraction of
the same layout.

9 Final Revision in Place of the Base
=====================================

The final revision takes the place of the base in every cluster with no change at the chip level.
The sign-off of the final compares its ports, pins, pin order and outline with the routed layout of
the base, and runs R6, R8 and R9 found no change in release 1.1. In run R16 the LEF views of the
two revisions are byte for byte the same, so their pins are identical in name, layer, shape and
position, and the sign-off of the final found no change of ports, pins, pin order or outline against
the base's routed layout. The items below are the same in both revisions.

=================  ==================================================================
Item               Both revisions
=================  ==================================================================
Outline            194.832 x 121.770 um, one LEF footprint
Pins               2,615 signal pins with the same names, edges, layers, positions and
                   shapes, and ``VDD`` and ``VSS`` on the M9 straps
Keep-out           25 x 25 um at the north-east corner
Clocks and ports   The same clocks, modes, port budgets, drivers and loads
Registers          The same map below address 0x100
=================  ==================================================================

The revisions differ in the items below. The placed cells, without taps, fill, decap cells and
macros, and the chains are those of the routed layouts of run R16. The power is the sign-off figure
of run R16 (section 7.1).

=========================  ===================================  ==================================
Item                       Base                                 Final
=========================  ===================================  ==================================
``pm_event[11:0]``         Driven low by tie cells through      Driven from flops
                           output buffers, no timing arcs
ID register                0x4D43_4200                          0x4D43_4201
Addresses from 0x100       Answered with ERROR                  Monitor registers
Placed cells               48,567, 750 of them spares           55,388, 855 of them spares
Core scan chains           666 to 672 registers                 767 to 773 registers
Power at the workload, SS  112.9 mW (estimate)                  110.6 mW (estimate)
=========================  ===================================  ==================================

The cluster power manager may connect ``pm_event`` in the base, where the pins stay at 0. In the
final revision pin p pulses for one ``core_clk`` cycle at every end of a monitor window in which the
stall count or the occupancy sum of port p is at or above its threshold, so a port that stays above
a threshold gives one pulse for each window. With a window of one cycle the pin can stay at 1. After
reset the monitors are stopped, and the pins stay at 0 until software sets a window and a threshold.

The views of section 8 describe one layout and are exchanged as one set. The scan patterns change
with the chains, and the test program needs those of the revision in the chip.

10 Spare Cells and Chip-Level ECO
=================================

Both revisions carry spare cells for an ECO in metal and vias alone after the base layers are
fixed. They are described in the Iller-MCB Block Specification, section 6.5. The chip needs the
items below to keep them and to use them.

10.1 Names and Protection
-------------------------

Every spare cell, tie cell and tie net of the block is named with the prefix ``spare_``. A spare is
named ``spare_<region>_<group>_<cell>_<index>`` (``spare_barrier_07_nand2_1``), the tie of its group
``spare_<region>_<group>_tie`` and the tie net ``spare_<region>_<group>_tie_lo``. The names stand in
the hand-off netlist, the DEF and the SPEF, below the block's instance name at the chip level. The
chip's own optimization must leave them alone, for instance with ``set_dont_touch`` on
``<block>/spare_*`` cells and nets, because their outputs are open and their inputs are constant,
which a sweep of dead logic would remove.

10.2 Mix and Count
------------------

Each group holds the cells below and one TIELOx1 for all 32 of their inputs. The outputs are open.
The counts are those of the routed layouts of run R16, with 50 groups in the base and 57 in the
final, as in release 2.0. Release 1.1 had 54 and 61 (run R9).

==============  =========  ==========  ==========
Cell            In group   Base        Final
==============  =========  ==========  ==========
INVx1           2          100         114
NAND2x1         2          100         114
NOR2x1          2          100         114
AND2x2          1          50          57
OR2x2           1          50          57
XOR2x2          1          50          57
XNOR2x2         1          50          57
AO22x1          1          50          57
OAI22x1         1          50          57
SDFHx1          2          100         114
TIELOx1         1          50          57
All             15         750         855
==============  =========  ==========  ==========

Every cell is LVT (``_ASAP7_75t_L``). The spare flip-flops are clocked from the core tree, ungated,
except those of one group in the north of each revision, which take the fabric clock because the
registers around them do. Their data, scan-enable and scan inputs are tied low, and they are on no
scan chain.

10.3 Places and Reach
---------------------

The groups stand at the centres of the clusters of registers and logic of each region, along the
data flow. The table gives their number and where they lie. The centre of every group, with its
region and clock, is listed in ``doc/spares_base.csv`` and ``doc/spares_final.csv``, which the
spares stage of the flow wrote in run R16. The legalization of the later stages moves some spare
cells by less than 1 um, so the group centres of the routed layouts of run R16 lie within 0.5 um of
those listed.

=============================  ======  ======  ===================================================
Region                         Base    Final   Where the groups lie
=============================  ======  ======  ===================================================
Ingress                        17      17      South strip below the macros, and the head-queue
                                               band above them
Arbiter and crossbar           1       1       South centre, above the macro band
Egress, west                   4       4       Beside the unit 0 to 3 pins
Egress, east                   3       3       Beside the unit 4 to 7 pins
Barrier slots                  21      21      North-west and north-east quarters, and the west
                                               and east strips
Port monitors                  --      6       Near the monitor registers (final only)
Registers, AHB-Lite, FIFOs     4       5       North centre
=============================  ======  ======  ===================================================

The reach, the distance from any register to the centre of its nearest group, is 23.0 um in the base
and 22.3 um in the final on the placed layouts of run R16, against the plan's bound of 30 um.
Release 2.0 reached 24.0 um and 22.0 um (commit ce857ce), and release 1.1 24.9 um and 23.1 um (run
R9). A fix that needs more cells of one function than the nearest group holds takes them from the
next group, at a longer wire.

10.4 An ECO in Metal
--------------------

The block's own flow has a scripted metal-only ECO stage on the routed database (``make
eco-metal``), which run R10 rehearsed on the base of release 1.1, run R12 on the base and the final
of release 2.0, and run R18 on both revisions of release 2.0.1 (two spare gates on each, with no
cell added, removed, moved or resized). A change is given as a list of new gates and connections, drawn from the
edited netlist. Each new gate takes the nearest free spare of its function, its inputs are cut
from the tie net, and the changed nets are routed again. The stage
adds, removes, moves and resizes no cell and leaves the fill as it was, so the base layers do not
change. It refuses a change that needs a cell with no free spare of its function within the reach of
30 um. A fix is made by the block's owner on the block's database, and the chip receives new views
of the block with the same LEF footprint and pins.


11 Changes from Release 1.1
===========================

Release 2.0.1 is the area-recovery derivative of both revisions, release commit
4817c7a2983b0eedcee21556e9ffff1598eef1ff. It does not take the place of release 1.1, commit
d828bd71e1a74d1154f3bc986548284da8452887 (tag ``v1.1``), without changes at the chip level, because
the outline, the pin positions, the feed points, a register's reset value and the barrier rule of
section 12.2 differ. The pin names, directions, edges, layers and order, the clocks, the port
budgets, the resets, the scan chains' ports and the register map are those of release 1.1. Each
change is listed below with its value in both releases. The figures of release 2.0.1 come from run
R16, on the routed layouts of a fresh clone of commit 7a4fed9, and those of release 1.1 from run R9,
on the routed layouts of a clean checkout of its release commit.

11.1 Outline, Keep-Out and Macros
---------------------------------

The outline keeps its aspect ratio of 1.6:1 and shrinks by eight rows. The keep-out stays 25 x 25
um at the north-east corner and moves with it.

============================  ==================================  ==================================
Item                          Release 1.1                         Release 2.0.1
============================  ==================================  ==================================
Die                           198.288 x 123.930 um, 24,573.8 um2  194.832 x 121.770 um, 23,724.7 um2
Core, from (1.080, 1.080) um  196.128 x 121.770 um, 451 rows      192.672 x 119.610 um, 443 rows
Keep-out, west side           x = 173.288 um                      x = 169.832 um
Keep-out, south side          y = 98.930 um                       y = 96.770 um
Barrier slots for each unit   24                                  20
============================  ==================================  ==================================

The twelve register files keep their row at y = 11.904 um and their orientations, and the macros of
ports 1 to 3 move west with the narrower core. The table gives the lower-left corner's x of each
macro in um, from the components of the routed DEF. Both revisions place them alike.

==========  ==============  ===========  ===========  =============
Port        Macro           Orientation  Release 1.1  Release 2.0.1
==========  ==============  ===========  ===========  =============
0           Low payload     FN           9.072        9.072
0           High payload    N            27.432       27.432
0           Header          FN           36.774       36.774
1           Low payload     FN           57.078       55.944
1           High payload    N            75.438       74.304
1           Header          FN           84.834       83.646
2           Header          N            105.138      102.816
2           High payload    FN           114.480      112.158
2           Low payload     N            132.840      130.518
3           Header          N            153.144      149.688
3           High payload    FN           162.486      159.030
3           Low payload     N            180.846      177.390
==========  ==============  ===========  ===========  =============

11.2 Pins
---------

Every one of the 2,615 signal pins keeps its name, direction, edge, layer and place in the order of
its edge, and 2,597 of them move. Pins move along their edge by up to 3.456 um on the south and
north edges and up to 2.176 um on the west and east edges, the north edge lies 2.160 um lower and
the east edge 3.456 um further west. ``scripts/pin_list.py`` lists the signal pins of the LEF view
edge by edge, in the order of section 5.1, with the direction, layer and centre of each. With
``--names`` it lists edge, place and name only, and with ``--summary`` the extent of each edge. The
extents below come from ``--summary`` on the ``mcb.lef`` of each release.

=====  =====  ======  ===============================  ===============================
Edge   Pins   Layers  Release 1.1                      Release 2.0.1
=====  =====  ======  ===============================  ===============================
South  776    M5, M7  x = 1.116 to 197.136 um          x = 1.116 to 193.680 um
West   852    M4, M6  y = 122.796 to 1.164 um          y = 120.636 to 1.164 um
East   852    M4, M6  y = 97.884 to 1.116 um           y = 95.724 to 1.116 um
North  135    M5, M7  x = 1.692 to 171.660 um          x = 1.692 to 168.204 um
=====  =====  ======  ===============================  ===============================

The clock pins move west with the north edge, ``hclk`` from x = 105.708 to 103.596 um and
``core_clk`` from x = 106.960 to 104.848 um. The SHA-256 digests of the script's output are given
below. The base and the final give the same lists in each release, and the order of the pins is the
same in both releases. Release 2.0.1 gives the digests of release 2.0 (run R14), because its LEF
view is byte for byte that of release 2.0.

==========================  ==================================================================
Output                      SHA-256
==========================  ==================================================================
Full list, release 1.1      4138f0a22fbac1b26f1c0ccdde6e2134d5add627bf90752cbd0e3c470019a70d
Full list, release 2.0.1    824a317fba334339462354ede56e407fb13fcd8bacd2178814d95d9fb2da1dce
``--names``, both releases  1d602115d0fd816fe8cce6a4e72b384cd3086c288c9eb08fe5b20c8998e67f31
==========================  ==================================================================

11.3 Bumps and Feed Points
--------------------------

The bump array keeps its pitch and pad, and the block sits 2.5 um further east on it (section 7.2),
so each rail keeps four columns of pads inside the narrower outline. The chip must place each
instance with its origin 10.0 um west and 8.5 um south of a VDD bump.

==============================  ========================  ========================
Item                            Release 1.1               Release 2.0.1
==============================  ========================  ========================
First VDD bump                  x = 12.5 um, y = 8.5 um   x = 10.0 um, y = 8.5 um
First VSS bump                  x = 37.5 um, y = 33.5 um  x = 35.0 um, y = 33.5 um
Pads inside the outline         12 VDD, 8 VSS             12 VDD, 8 VSS
Feed points on the M9 straps    81 VDD, 54 VSS            81 VDD, 54 VSS
==============================  ========================  ========================

The feed points lie on the straps under each pad, so they follow the straps rather than the
offset. 63 of the 81 VDD points and 48 of the 54 VSS points are where they were, and the others
moved to the straps under the pads' new columns. Each configuration in ``signoff/`` lists them.

11.4 Spare Cells
----------------

Each group holds the same 15 cells in both releases (section 10.2). The groups are placed anew for
each layout, from the clusters of registers and logic of its own placement, and the spares stage
writes their centres (section 10.3). Release 1.1's centres are not kept in the repository.

=============================  ===========  ===========  ===========  ============
Region                         Base, 1.1    Base, 2.0.1  Final, 1.1   Final, 2.0.1
=============================  ===========  ===========  ===========  ============
Ingress                        17           17           17           17
Arbiter and crossbar           1            1            1            1
Egress, west                   4            4            3            4
Egress, east                   3            3            4            3
Barrier slots                  25           21           26           21
Port monitors                  --           --           4            6
Registers, AHB-Lite, FIFOs     4            4            6            5
All groups                     54           50           61           57
Spare cells                    810          750          915          855
Reach, worst register          24.9 um      23.0 um      23.1 um      22.3 um
=============================  ===========  ===========  ===========  ============

11.5 Registers
--------------

Two reset values change with the slot count. Software written for release 1.1 must read the slot
count from PARAMS and not assume 24.

==========  ======================  ==============  ==============  ==============
Offset      Register                Release 1.1     Release 2.0.1   Legal writes
==========  ======================  ==============  ==============  ==============
0x004       PARAMS, read-only       0x0000_8418     0x0000_8414     --
0x00C       SLOT_COUNT, reset       0x0000_0018     0x0000_0014     1 to PARAMS[5:0]
==========  ======================  ==============  ==============  ==============

PARAMS[5:0] gives the number of barrier slots of each unit, 20 in release 2.0.1. A write of
SLOT_COUNT outside 1 to that number is answered with ERROR and is not applied, so a write of 24 from
software made for release 1.1 leaves the count at its previous value. An arm of a slot at or above
the count raises SLOT_RANGE and changes no slot (Iller-MCB Interface Specification, section 9).
Software must therefore read PARAMS, set SLOT_COUNT within its range and arm only slots below it.
A unit that waits for the completion of a slot it could not arm would otherwise wait forever. The
case is row R27 of the Iller-MCB Design Review. A flit to a slot that is armed at or above a
lowered count counts down as usual, which it did not in release 1.1 (section 12.2).

11.6 Clock Latency
------------------

The chip balances its clock to the block's insertion delay, which the Liberty views give at each
corner. The mean arrival at the registers changes as below, in ps, from the clock report of each
routed layout.

============  ======  ===========  ===========  ===========  ============
Clock         Corner  Base, 1.1    Base, 2.0.1  Final, 1.1   Final, 2.0.1
============  ======  ===========  ===========  ===========  ============
``core_clk``  SS      280.3        246.3        256.6        270.2
``core_clk``  FF      157.3        137.4        142.5        151.6
``hclk``      SS      79.5         77.9         96.7         96.1
``hclk``      FF      43.7         42.2         54.3         53.7
============  ======  ===========  ===========  ===========  ============

In release 2.0.1 the final's core tree is 23.9 ps longer at SS than the base's. In release 1.1 it
was 23.7 ps shorter. A chip balanced for either revision of release 1.1 must therefore be balanced
again.

11.7 Boundary Timing
--------------------

The worst slack of each port group in the Liberty views is listed below in ps, setup from the SS
view and hold from the FF view, each against the block's own port budgets and read from the load
step's model reports (``reports/liberty_<corner>.rpt``) by ``scripts/boundary_slack.py``. Every
figure is positive in both releases. The largest losses of setup slack against release 1.1 are
40.1 ps at the final's L2 outputs, 36.6 ps at its unit outputs and 25.0 ps at the base's AHB-Lite
inputs, and they were not traced. The figures of release 2.0.1 are those of run R16.

======================  ======  =====  ============  ============  ============  ============
Port group              Dir.    Check  Base, 1.1     Base, 2.0.1   Final, 1.1    Final, 2.0.1
======================  ======  =====  ============  ============  ============  ============
L2 ports                input   setup  145.9         145.6         157.3         160.6
L2 ports                input   hold   5.9           10.5          14.5          15.4
L2 ports                output  setup  247.2         241.7         237.4         197.3
L2 ports                output  hold   42.0          45.2          49.7          50.5
Compute-unit ports      input   setup  312.1         318.4         309.3         292.6
Compute-unit ports      input   hold   5.4           8.3           10.3          13.0
Compute-unit ports      output  setup  299.1         314.7         326.6         290.0
Compute-unit ports      output  hold   41.4          39.6          40.5          41.2
Resets                  input   setup  96.3          95.2          85.8          74.4
Resets                  input   hold   17.4          22.6          22.5          24.1
AHB-Lite                input   setup  1071.7        1046.7        985.9         991.8
AHB-Lite                input   hold   6.5           5.5           8.6           9.0
AHB-Lite                output  setup  1184.5        1194.4        1171.1        1185.4
AHB-Lite                output  hold   46.5          51.1          46.3          44.7
Power-manager events    output  setup  --            --            254.9         232.9
Power-manager events    output  hold   --            --            59.5          62.7
Scan                    input   setup  355.2         364.9         361.6         370.1
Scan                    input   hold   4.6           6.5           8.3           11.2
Scan                    output  setup  306.9         308.2         288.2         283.2
Scan                    output  hold   46.4          44.3          46.3          46.9
======================  ======  =====  ============  ============  ============  ============

The base ties its event pins to 0, so they have no arcs.

11.8 Hold Margin of the Views
-----------------------------

The chip times the block's ports with its hand-off views, which read hold slack at FF a few ps
above the sign-off timing of the same layout (section 8.4). The views were compared with sign-off
at every endpoint and at every port of each revision. ``scripts/handoff_swap.tcl`` times the
hand-off netlist at FF once with ``mcb.spef`` and the hand-off SDC and once with sign-off's
extraction and constraints, and writes the hold slack of every endpoint and of every port (the
worst path through it) with ``SWAP_ENDPOINTS``. ``scripts/hold_compare.py`` compares the two, and
with the load step's ``reports/liberty_ff.rpt`` also compares the Liberty view's port slack with
sign-off. The table gives the largest amount, in ps, by which a view reads more hold slack than
sign-off, over all ports and over the ports whose sign-off hold slack is below 20 ps. The figures of
release 2.0.1 come from the views and the sign-off files of run R16.

=======================================  ===========  ===========  ===========  ============
Views against sign-off at FF             Base, 1.1    Base, 2.0.1  Final, 1.1   Final, 2.0.1
=======================================  ===========  ===========  ===========  ============
Netlist and SPEF, every port             5.8          6.6          6.0          7.1
Netlist and SPEF, ports below 20 ps      4.5          3.4          3.9          1.8
Liberty view, every port                 7.1          7.1          7.2          8.3
Liberty view, ports below 20 ps          2.8          2.6          3.0          1.3
Netlist and SPEF, every endpoint         6.6          7.3          6.6          7.1
Worst path, views less sign-off          +2.2         +0.4         +0.3         -0.2
=======================================  ===========  ===========  ===========  ============

In run R16 the views read more hold slack than sign-off at 94% of the endpoints of the base and 96%
of the final. ``mcb.spef`` holds about 9% more wire capacitance than sign-off's extraction (section
8.4, and 9.2% in the base and 9.4% in the final of run R16 by ``scripts/spef_compare.py``), which
lengthens the data paths, and that is the likely cause, but it was not traced path by path. The last
row compares only the worst hold path of each timing, as the notes did before release 2.0, and it
understates the margin. A chip that times the block with either view must keep at least 9 ps of hold
margin at FF at every port of release 2.0.1, which covers the largest difference of either revision
(8.3 ps, the final's Liberty view at ``scan_out[0]``). The same margin covers release 1.1, whose
largest difference was 7.2 ps. Inside the block the netlist and SPEF read up to 7.3 ps above
sign-off, so a chip that times the block flat with them must not take the block's internal hold
slack from that timing.

12 Changes from Release 2.0
===========================

Release 2.0.1 takes the place of release 2.0, commit c80b7ab2e6a1d5cce569712410d5d8fbea933682 (tag
``v2.0``), in every cluster. The RTL of the barrier slots, the shift constraints and the clock-tree
stage changed, so both revisions were built again from synthesis, and the chip takes every view of
both revisions anew. The items below are what a chip that integrated release 2.0 must take over.
The figures of release 2.0.1 come from run R16 and those of release 2.0 from run R14.

12.1 Outline, Pins and Feed Points
----------------------------------

The LEF view of both revisions is byte for byte that of release 2.0 (SHA-256
8a2c720813e8a73532d2f8129430f209ee2e7fecf47ee08d1006a3dd01e992fe), and ``scripts/pin_list.py`` gives
both revisions the digests of release 2.0 (section 11.2). The sign-off of the final found no change
of ports, pins, pin order or outline against the routed layout of the base. The outline, the pins,
the keep-out, the macro places (section 11.1) and the feed points (section 11.3) are those of
release 2.0, so the chip floorplan and bump array made for release 2.0 stand. The netlists, GDS,
SPEF, Liberty views and SDC files of both revisions are new.

12.2 Barrier Slots
------------------

A flit to an armed slot counts down, and completes the slot, whatever SLOT_COUNT holds. A flit
raises SLOT_RANGE only when its slot is at or above SLOT_COUNT and not armed (Iller-MCB Interface
Specification, sections 7.2, 10 and 12). An arm of a slot at or above SLOT_COUNT still raises
SLOT_RANGE and is dropped, and an arm and a flit that meet are merged only below SLOT_COUNT. The
outcomes differ from release 2.0 only for a slot that is armed when SLOT_COUNT is written at or
below its number, as listed below.

====================================  ==============================  ==============================
Case                                  Release 2.0                     Release 2.0.1
====================================  ==============================  ==============================
Flit to a slot that is armed at or    SLOT_RANGE, not counted, the    Counted as usual, completion
above SLOT_COUNT                      slot stays armed with its       when the count reaches 0
                                      count
Arm and flit at one edge, slot        SLOT_RANGE twice, the flit not  SLOT_RANGE for the arm, the
armed at or above SLOT_COUNT          counted                         flit counted as usual
====================================  ==============================  ==============================

Software that lowers SLOT_COUNT while slots above the new value are armed therefore receives their
completions, and ERR_COUNT_4 (SLOT_RANGE) counts no flit to an armed slot.

12.3 Scan Enable and Shift Constraints
--------------------------------------

``scan_en`` drives one buffer (``BUFx2_ASAP7_75t_L``), placed just inside the north edge at the
pin, and the scan-enable tree of the block is built below it. In release 2.0 the pin drove the tree
itself. The chip's driver of ``scan_en`` therefore sees another load, which the Liberty views of
run R16 give as below in fF.

======  ==========  ==========
Corner  Base        Final
======  ==========  ==========
SS      0.67        0.70
TT      0.70        0.73
FF      0.74        0.77
======  ==========  ==========

In mode ``shift`` the paths from ``scan_en`` to the test enables of the clock gates are timed
against the 100 MHz clock. The load step of run R16 read at least 6,130.9 ps of setup slack at SS
and 144.8 ps of hold slack at FF at the pin in both revisions.

The shift SDC holds ``scan_en`` at 1 at the SE pin of each scan flop, one line for each register on
a chain (10,266 in the base and 11,779 in the final), and leaves the SE pins of the clock gates free
(section 8.3). The hand-off shift SDC of release 2.0 held the value at the same pins of its own
netlist. The pin names follow the netlists, so the chip takes the new files of both revisions. The
block's own shift constraints now hold the value there too, and the sign-off of release 2.0.1 timed
every register in mode ``shift``, 10,378 in the base and 11,905 in the final. The sign-off of
release 2.0 held the value at the ``scan_en`` port and timed only the registers outside the gated
banks in that mode.

12.4 Scan Chains, Clock Latency and Hold Margin
-----------------------------------------------

The chains keep their ports, clocks and totals, and their contents and order follow the new
placements, so the test program needs new patterns for both revisions. The chains whose length
changes in either revision are listed below (section 6).

=====  ==========  ===========  ==========  ============
Chain  Base, 2.0   Base, 2.0.1  Final, 2.0  Final, 2.0.1
=====  ==========  ===========  ==========  ============
5      666         666          768         773
6      671         672          767         769
7      673         672          771         771
8      667         667          775         768
=====  ==========  ===========  ==========  ============

The longest chain shifts in 672 cycles in the base and 773 in the final, against 673 and 775 in
release 2.0. The spare cells keep their mix and count, and their groups are placed anew, with the
counts by region of section 10.3. The mean clock arrival at the registers changes as below, in ps
(section 11.6).

============  ======  ==========  ===========  ==========  ============
Clock         Corner  Base, 2.0   Base, 2.0.1  Final, 2.0  Final, 2.0.1
============  ======  ==========  ===========  ==========  ============
``core_clk``  SS      245.7       246.3        303.2       270.2
``core_clk``  FF      137.0       137.4        169.2       151.6
``hclk``      SS      79.4        77.9         91.7        96.1
``hclk``      FF      44.7        42.2         51.0        53.7
============  ======  ==========  ===========  ==========  ============

The final's core tree is 33.0 ps shorter at SS than in release 2.0 and the base's 0.6 ps longer, so
a chip balanced for the final of release 2.0 must be balanced again. The worst slack of each port
group in the Liberty views changes as well (section 11.7), and the hold margin that the chip keeps
at FF at every port rises from 7 ps to 9 ps (section 11.8).
