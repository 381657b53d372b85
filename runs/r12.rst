===============================================================
R12: Metal-Only ECO Rehearsed on Both Levels of the Derivative
===============================================================

Run R12 repeated the rehearsal of run R10 on the routed layouts of the area-recovery derivative,
on the base and, for the first time, on the final. The change is the same: a write to the
read-only ID or PARAMS register is answered with ERROR (``tests/cases/eco_read_only_write.patch``,
applied to a copy of the frozen RTL). Each level has its own change list, derived from its routed
netlist, and its own sign-off configuration with that level's locked limits and a ``[frozen]``
table that keeps the base layers of its routed layout (``signoff/mcb_base_eco.toml``,
``signoff/mcb_final_eco.toml``).

The steps ran in a working checkout at commit 4c5697a, whose layout inputs are those of run R11.
The flow there rebuilt both levels, and their routed DEFs were byte for byte R11's (equal SHA-256),
so each ECO started from the signed-off layout. R11's own files were not written.

1 Steps
=======

The steps and their results are listed below for each level.

======================  ==========================================================================
Target                  Result
======================  ==========================================================================
``eco-changes``         The change lists derived from each routed netlist and the patched one,
                        proved by combinational equivalence with the registers cut, and kept as
                        ``tests/cases/eco_read_only_write_base.eco`` and ``..._final.eco``
``eco-metal``           Base: two gates on spares, 6 nets rerouted. Final: four gates on spares,
                        13 nets rerouted. No cell added, removed, moved or resized, 0 router and
                        0 antenna violations on either level
``equivalence-eco``     The netlist after the ECO EQUIVALENT to the patched RTL on both levels
``eco-bench``           Every bench run on the patched RTL in Verilator and in the simulator:
                        only test=ahb fails on either level ("AHB write of 00000000 to 000
                        answered ERROR"), as ``tests/cases/eco_read_only_write.runs`` lists, and
                        the other 10 runs of the base and 11 of the final pass
``eco-metal-case``      All three bad inputs refused on both levels: no spare of the function
                        (``eco_spare_missing.eco``), beyond the reach (``eco_spare_far.eco``) and a
                        moved cell (``eco_cell_moved.tcl``)
``signoff-eco``         The sign-off configuration of each level, section 3
======================  ==========================================================================

The change lists of release 1.1 could not be reused, because the generated net names of a layout
take other meanings in another. The stage now refuses a change list whose header does not carry
the digest of the routed netlist that it is applied to.

2 Spares Taken
==============

The base's change takes a new OR term into the net that feeds the ERROR bit of the response words
(``_11578_``), and the final's takes three AND terms and an OR term into ``net3387``. Every gate
took the nearest free spare of its function, as listed below with its distance from the cells
that it joins.

======  ======================  ===========================  ==========
Level   New gate                Spare                        Distance
======  ======================  ===========================  ==========
Base    eco_read_only_write_1   spare_north_00_or2_0         5.8 um
Base    eco_read_only_write_2   spare_north_00_and2_0        5.7 um
Final   eco_read_only_write_1   spare_north_00_and2_0        6.1 um
Final   eco_read_only_write_2   spare_monitor_00_and2_0      13.8 um
Final   eco_read_only_write_3   spare_north_02_and2_0        12.9 um
Final   eco_read_only_write_4   spare_north_02_or2_0         10.3 um
======  ======================  ===========================  ==========

The base kept 459,896 cells and the final 428,008, fill included, with their masters and places.

3 Sign-Off of the Rehearsals
============================

Each configuration ran the checks ``frozen``, ``equiv``, ``rtl``, ``timing``, ``routing``, ``drc``
and ``lvs`` (``make signoff-eco``), and on each level all 14 of the checks and groups that these
select passed (frozen, equiv, lvs, parasitics, electrical, corners, slack, rtl, routing, drc,
exceptions, clocks, constrained, sdc). ``[frozen]`` found 0 changes of the base layers on either
level. A run with ``--only`` ends PARTIAL, so neither rehearsal is a sign-off level, and both stay
out of ``make signoff`` and of any release.

.. code-block:: text

   SIGNOFF PARTIAL mcb_base_eco (not signed off): 14 passed; not run: lock, design, bench, ...
   SIGNOFF PARTIAL mcb_final_eco (not signed off): 14 passed; not run: lock, design, bench, ...

The slack of each level before and after the change is listed below, from the sign-off command,
in ps.

====================  ============  ============  ============  ============
Slack                 Base, R11     Base, R12     Final, R11    Final, R12
====================  ============  ============  ============  ============
Setup, func, SS       +74.0         +74.0         +78.6         +78.6
Setup, shift, SS      +218.2        +209.6        +188.5        +183.4
Hold, FF              +5.8          +5.8          +4.9          +4.9
====================  ============  ============  ============  ============

Only the fabric-to-core crossing bound moved, which is the shift-mode setup figure. On the base its
worst path (``u_request_fifo.storage[1][41]`` to ``u_regs.count[8][13]``) now passes through the
spare AND gate ``spare_north_00_and2_0``. When the stage was first extended to the final, a trial
on release 1.1's routed final (run R9's layout, same change) lost 40.2 ps of functional setup
slack (+79.4 to +39.2 ps), with three spares in series on the response FIFO's read data. On the
derivative's final the four spares stand 6 to 14 um from their cells, and the functional slack
did not move. The generator does not weigh timing, so that outcome depends on the layout.

4 Not Run or Not Judged
=======================

- The rehearsals ran the seven checks above, not a whole sign-off, and no release bar.
- The change-list generator maps onto AND2, OR2, NAND2, NOR2 and INV spares only, and it does not
  weigh timing when it picks the net.
- The patched RTL was run on the bench, but no new test of the changed behaviour was written:
  the runs that see the change are those that write ID or PARAMS.
