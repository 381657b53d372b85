================================================
R10: Rehearsal of a Metal-Only ECO on the Spares
================================================

Run R10 made one late functional change on the routed base of release 1.1 with spare cells alone,
and judged the result with the sign-off command. The change answers a write to the read-only ID or
PARAMS register with ERROR, where the RTL answers OKAY and drops the write. It is one more term of
the register file's error decode, the kind of fix that a driver bug report brings late, and it is
kept as ``tests/cases/eco_read_only_write.patch``. The RTL itself stays frozen: the patch is
applied to a copy in the build folder.

The steps ran in a working checkout with the files of commit
a02825b19957af0136feb16b49688aa38bb75cc1 (a02825b), on the base layout that run R9 built from commit
d828bd7. The routed DEF of the base in that checkout was byte for byte R9's (equal SHA-256), so the
ECO started from the released layout. The released files were not written. A first pass of the same
steps, with the reach at 25 um and the same change list, gave a byte-identical DEF and netlist after
the ECO.

1 Steps
=======

The steps and their results are listed below, each run by its make target on the base.

======================  ==========================================================================
Target                  Result
======================  ==========================================================================
``eco-synth``           The patched copy synthesized to 37,595 cells
``eco-changes``         The change list derived from the released netlist and the patched one, equal
                        to ``tests/cases/eco_read_only_write.eco``, proved by combinational
                        equivalence with the registers cut
``eco-metal``           Three gates mapped onto spares, 9 nets rerouted, no cell added, removed,
                        moved or resized among 473,330 cells with the fill, 0 router and 0
                        antenna violations
``eco-metal-case``      All three bad inputs refused (section 3)
``equivalence-eco``     The netlist after the ECO equivalent to the patched RTL
``signoff-eco``         The sign-off configuration of the rehearsal, section 4
======================  ==========================================================================

Only the four registers ``u_response_fifo.storage[0..3][32]``, the ERROR bit of the response words,
change in the patched netlist. The change list takes the net that fed them a new function and moves
its nine loads to the new gates.

.. code-block:: text

   gate eco_read_only_write_1 or2 _13583_ _13432_
   gate eco_read_only_write_2 or2 _13426_ eco_read_only_write_1
   gate eco_read_only_write_3 and2 _13446_ eco_read_only_write_2

2 ECO Report
============

The stage's report (``build/mcb_base_eco/final/eco_report.txt``) names the spares and the nets.
Each group holds one OR2, so the second OR2 came from the next group.

.. code-block:: text

   gate                         function spare                          master                       um
   eco_read_only_write_1        or2     spare_north_03_or2_0           OR2x2_ASAP7_75t_L           8.3
   eco_read_only_write_2        or2     spare_north_00_or2_0           OR2x2_ASAP7_75t_L           7.8
   eco_read_only_write_3        and2    spare_north_00_and2_0          AND2x2_ASAP7_75t_L          8.0

   Nets rerouted: 9 touched by the change, 0 neighbours moved by the router
   net                                  cause         before um     after um
   _13426_                              change            22.61        27.40
   _13432_                              change             1.24        14.98
   _13446_                              change             3.38        10.80
   _13583_                              change             0.54        12.17
   eco_read_only_write_1                change                -        23.47
   eco_read_only_write_2                change                -         0.28
   eco_read_only_write_3                change                -        11.97
   spare_north_00_tie_lo                change             7.27         7.11
   spare_north_03_tie_lo                change             6.94         6.38

   Slack in ps (extracted wires; before from build/mcb_base/eco/mcb.spef)
   check                              before      after
   setup, slow corner                  69.36      60.81
   hold, fast corner                    7.41       7.42

The stage's own timing, on the flow's extraction, lost 8.6 ps of setup slack, and its worst path
now runs through the spares. Sign-off, on its own extraction, read 74.7 ps against run R9's 74.8
ps (section 4).

3 Refused Changes
=================

The stage must refuse a change that it cannot make in metal, and stop when a cell moves. The three
bad inputs in ``tests/cases`` were each refused with a plain message.

.. code-block:: text

   tests/cases/eco_spare_missing.eco: failed as expected
     eco_metal: refused, gate eco_case_1 is a nand3, which no spare provides: the change needs a new cell
   tests/cases/eco_spare_far.eco: failed as expected
     eco_metal: refused, gate eco_case_4: the nearest free xor2 spare, spare_barrier_15_xor2_0, lies
     35.3 um from its cells at (48.0, 123.9), beyond the reach of 30.0 um
   tests/cases/eco_cell_moved.tcl: failed as expected
     eco_metal: 1 cells added, removed, moved or resized

4 Sign-Off of the Rehearsal
===========================

``make signoff-eco`` ran ``signoff run signoff/mcb_base_eco.toml --only
frozen,equiv,rtl,timing,routing,drc,lvs -j 3``. The configuration includes the base's locked limits
unchanged, freezes the base layers (the same cells in the same places, fill included) against the
released routed DEF, and names the netlist synthesized from the patched copy as ``files.synth`` and
the patched copy as the RTL. It is no release level, and ``make signoff`` and the release leave it
out.

The run ended SIGNOFF PARTIAL, the verdict of any run with ``--only``, with every check that it ran
passed and none failed.

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 448 s
   PASS  equiv        6 of 6 items passed, 652 s
   PASS  lvs          7 of 7 items passed, 719 s
   PASS  parasitics   3 of 3 items passed, 1508 s
   PASS  electrical   13 of 13 items passed, 1509 s
   PASS  corners      11 of 11 items passed, 1511 s
   PASS  slack        36 of 36 items passed, 1511 s
   PASS  rtl          7 of 7 items passed, 1635 s
   PASS  routing      6 of 6 items passed, 2084 s
   PASS  drc          3 of 3 items passed, 3258 s
   PASS  exceptions   3 of 3 items passed, 6337 s
   PASS  clocks       16 of 16 items passed, 6338 s
   PASS  constrained  19 of 19 items passed, 6338 s
   PASS  sdc          23 of 23 items passed, 6343 s
   SIGNOFF PARTIAL mcb_base_eco (not signed off): 14 passed; not run: lock, design, bench, coverage,
   mutants, gatesim, size, structure, crossings, placement, macros, grid, antenna, power, ir,
   rebuilt, levels, goals, faults, record

The frozen check found 0 changes of the base layers, and gave the figures below. The RTL check
proved the netlist against the patched RTL, with 5 of 36,080 compare points resting on 20,000
random cycles (the ``stored_bytes[1]`` registers of port 1's ingress entries), and the equivalence
check proved it against the netlist synthesized from the patch.

================================  ==============  ==============
Figure                            Run R9, base    Run R10
================================  ==============  ==============
Cells added / removed             --              0 / 0
Cells resized / moved             --              0 / 0
Nets rerouted                     --              9
Setup slack, SS                   +74.8 ps        +74.7 ps
Hold slack, FF                    +3.9 ps         +3.9 ps
Wire length                       487,914 um      487,986 um
DRC violations                    0               0
================================  ==============  ==============

A first sign-off of the same ECO files, from the first pass of the steps, passed the same 14
checks.

5 Not Run or Not Judged
=======================

- The lock, design, bench, mutant, power, IR and placement checks were not run on the rehearsal.
  The testbench was not run on the patched RTL, and the documents still describe the frozen RTL,
  in which a write to ID is answered OKAY.
- The change-list generator builds a fix from AND2, OR2, NAND2, NOR2 and INV spares only, up to
  four gates at one point of the netlist. The stage itself maps every spare function, flip-flops
  included, but no change here used the XOR, XNOR, AO22, OAI22 or flip-flop spares.
- A first two-gate change list fitted 8,192 random patterns yet changed ``slot_count`` and a clock
  gate's enable, and the equivalence checker stayed undecided on it for 11 minutes. The generator
  now proves each candidate before it keeps it.
- The router's pin-access stop (a pin without an access point) did not occur, and the stage has no
  automatic retry for it.
- The rehearsal was made on the base only. The final carries its own spares, which no change used.
