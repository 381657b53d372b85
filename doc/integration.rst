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

The views below are built for each revision by ``make handoff`` from a checkout of the project, with
``REVISION=final`` on the command line for the final revision. They are written from the routed
layout of the final stage into ``build/mcb_<revision>/handoff/``, so all of them describe one
layout.

=================  ====================================================================
File               Content
=================  ====================================================================
``mcb.gds``        Routed layout with the standard cells merged
``mcb.lef``        Abstract with the outline, pins and obstructions
``mcb.v``          Verilog netlist of the routed block, clock tree and scan chains
                   included, without taps, fillers and supply connections
``mcb.spef``       Parasitics of the routed block, for every corner
``mcb_ss.lib``     Timing model at SS (0.63 V, 100 C)
``mcb_tt.lib``     Timing model at TT
``mcb_ff.lib``     Timing model at FF
``mcb_func.sdc``   Constraints of mode ``func``
``mcb_shift.sdc``  Constraints of mode ``shift``
=================  ====================================================================

8.1 Layout and Abstract
-----------------------

The outline is 198.288 x 123.930 um. The LEF holds the 2,615 signal pins with the shape, layer and
position of the pins of the layout, and ``VDD`` and ``VSS`` as pins on the M9 straps. Both revisions
have the same pins. Every layer from M1 to M9 is obstructed over the whole outline except the
25 x 25 um keep-out at the north-east corner (x from 173.288 um, y from 98.930 um), which is left
free so that the chip can place the thermal sensor and process monitor there and reach them. The
technology LEF of the kit has no overlap layer, so a placer that checks overlaps against the
rectangular outline must be told to allow the sensor inside it.

The twelve register files are empty cells named ``fakeregfile_64x64`` in the GDS. The chip merge
takes their layout from the layout of the macro.

8.2 Timing Models
-----------------

Each Liberty view holds one cell, ``mcb``, with a setup and a hold check at each input against its
clock, clock-to-output arcs at each output, the latency of each clock tree and the minimum period of
each clock. The views cover the paths of the block up to its port registers, and paths between the
block and its neighbours are timed at the chip level with them. They are written in mode ``func``
from its constraints without the driving cells, so that each driver of the chip is counted once, at
the chip level.

The checks include the derates of the block (5% on cells and nets, 10% on the register files), and
the clock-to-output arcs include none. The chip must therefore apply its usual 5% cell-delay derate
to the cell of the block as to any other cell. With that derate the views agreed with timing of the
netlist and SPEF within 1.5 ps at SS and FF on the ports that were compared.

``scan_en``, which is held at 0 in mode ``func``, has no arcs, nor has ``htrans[0]``, because the
block tells transfer types apart by ``htrans[1]`` alone. In the base revision ``pm_event[11:0]`` are
tied to 0 and have no arcs either. Mode ``shift`` has no timing model and is timed on the netlist
with ``mcb_shift.sdc``. The area in the views is the area of the cells, and the outline is given by
the LEF. The register files have a typical view only, so their share of each model is an estimate.

8.3 Parasitics and Constraints
------------------------------

The kit has one set of extraction rules, so ``mcb.spef`` serves every corner, as in sign-off. About
400 nets end on an unused carry output of a full adder and have no wire, so they have no parasitics.

The SDC files hold the clocks, case analysis, derates, drivers, loads, port budgets and crossing
exceptions with which the block was signed off, written flat by the timer, in ps and fF. Each port
budget counts from the clock pin of one register near the mean clock arrival of its clock at SS and
FF (``-reference_pin``). The driving cells name no library, so that each corner takes them from its
own libraries. A timer that stops the clock at a clock gate whose test enable is held at 1, as
OpenSTA does with the gate of the kit, leaves the registers behind the gates untimed in mode
``shift``.
