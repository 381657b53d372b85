===========================
Iller-MCB Integration Notes
===========================

1 Design
========

Iller-MCB is delivered as a hardened block, placed once in each of the chip's 18 clusters between
the L2 network and the eight compute units of the cluster. The base and final revisions share one
outline and one pin map, and the final takes the place of the base with no change at the chip level.
The ports and registers are specified in the Iller-MCB Interface Specification and the architecture
in the Iller-MCB Block Specification. These notes cover what the chip must provide and what it
receives.

2 Clocks
========

The block takes two clocks, listed below. Neither is divided or generated inside the block, and
neither leaves it.

============  ===================  ========================  ==============================
Clock port    Functional           Scan shift                Relation
============  ===================  ========================  ==============================
``core_clk``  1.1 GHz (0.909 ns)   100 MHz                   Cluster core clock
``hclk``      400 MHz (2.5 ns)     100 MHz                   Asynchronous to ``core_clk``
============  ===================  ========================  ==============================

Both clock pins are on the north edge near the centre. The clock trees start at these pins, and the
Liberty views give the latency from each clock pin to the registers. The port budgets count from the
mean clock arrival at the port registers, and the chip times each port against the arrival given in
the views, not against the clock pin. The input and output delays that the block leaves to the chip
are the targets of the Iller-MCB Block Specification, section 1.1. The L2 ports are timed as far
ports across a channel, and the compute-unit ports as abutting.

3 Resets and Sequencing
=======================

``core_rst_n`` and ``hresetn`` must be synchronous to ``core_clk`` and ``hclk`` respectively, both
asserted and released at a clock edge, as the reset controller of the cluster delivers them. The
block applies them as synchronous resets without a synchronizer. A reset must therefore span at
least one rising edge of its clock, and a pulse of one cycle is enough. The clock must run while its
reset is asserted.

``core_rst_n`` is the cluster reset. The L2 sender side of each link and the compute units must be
reset with it, because both credit links restart from their reset counts. The fabric reset may be
applied alone at any time and leaves traffic running. The two resets need no order between them,
except at power-up, where both must be asserted together for at least 8 ``hclk`` cycles with both
clocks running. The registers of the reset handshake have no reset of their own, and this time
brings them to a known state.

After either reset the two clock-crossing FIFOs run a reset handshake, which needs edges of both
clocks. Until it ends, all AHB-Lite accesses are answered with ERROR. Software therefore reads the
ID register after a reset and repeats the read until it returns OKAY. Traffic does not wait for the
handshake, and the L2 links and compute units run after a core reset even while ``hclk`` is stopped.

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

5 Event and Scan Pins
=====================

The base revision ties ``pm_event[11:0]`` to 0. The cluster power manager may connect them in the
base, where they do not pulse. The final revision drives the same pins from flops. Pin p pulses for
one ``core_clk`` cycle at every end of a monitor window in which the stall count or the occupancy
sum of port p is at or above its threshold, so a port that stays above a threshold gives one pulse
for each window. With a window of one cycle the pin can stay at 1. After reset the monitors are
stopped and the pins stay at 0 until software sets a window and a threshold. ``scan_out[15:0]`` carry the 16 scan chains in mode ``shift`` and are not used in functional
mode.

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 are clocked by ``core_clk`` and
chain 15 by ``hclk``, both at 100 MHz in shift. ``scan_en`` at 1 selects shift and opens all clock
gates. The scan flop of the kit has only an inverted output, and data inverts along a chain.

6 Pins, Edges and Layers
========================

Pins are placed by script in the order of their indices, and both revisions keep the edge, layer and
position of each pin. The layers of each edge are listed below.

=======  ==================================================  ========  ==============================
Edge     Ports                                               Layers    Order
=======  ==================================================  ========  ==============================
South    L2 ports 0 to 3                                     M5, M7    Port 0 at the west end
West     Compute units 0 to 3                                M4, M6    Unit 0 at the north end
East     Compute units 4 to 7, below the keep-out            M4, M6    Unit 4 at the north end
North    AHB-Lite, events, clocks, resets and scan           M5, M7    West of the keep-out
=======  ==================================================  ========  ==============================

The compute units abut the west and east edges, and the L2 network reaches the south edge across a
channel. A 25 x 25 um keep-out at the north-east corner is blocked on all layers, M8 and M9
included, for the thermal sensor and process monitor of the cluster, and no pin lies along it. The
chip reaches the sensor from outside the block. Signals use M1 to M7 inside the block, and M8 and M9
carry only the power mesh of the block. No chip signal may therefore be routed across the block.

7 Power and IR Drop
===================

The M8 and M9 mesh of the block is fed by the chip grid at its connections on M9, at the pitch of
the chip grid. The static IR drop of the block is at most 3% of the supply on each rail at the SS
corner, which is 18.9 mV at 0.63 V, counted from those connections. The drop in the chip grid up to
the connections adds to it. The budget for a cell inside the block is therefore the share of the
chip grid plus 18.9 mV. Each of the twelve macros is counted with the power of its Liberty view
plus 1.5 mW, an estimate from the abstract SRAM model, and the drop in the block is an estimate until
a characterized macro view is available. The power of the block at its workload is given in its sign-off report.

8 Hand-off Views
================

The views below are built by make for each revision from a checkout of the project.

=============  =================================================================
View           Content
=============  =================================================================
GDS            Layout with the macros merged
LEF            Outline, pins and obstructions, the keep-out included
Liberty        Timing at each sign-off corner, written from constraints without
               the driver of the clock port, so that the chip driver is not counted twice
Netlist        Verilog of the routed block, scan chains included
SPEF           Parasitics at each corner
SDC            Constraints of the modes ``func`` and ``shift``
=============  =================================================================

Timing in the Liberty views covers the paths of the block up to its port registers. Paths between
the block and its neighbours are timed at the chip level with these views. Figures that rest on the
typical-only model of the macros, such as their power and timing, are estimates in all views.
