=============================================================
R18: Metal-Only ECO Rehearsed on Both Levels of Release 2.0.1
=============================================================

Run R18 repeated the rehearsal of run R12 on the routed layouts of release 2.0.1, on both levels.
The change is that of run R12. A write to the read-only ID or PARAMS register is answered with ERROR
(``tests/cases/eco_read_only_write.patch``, applied to a copy of the frozen RTL).

The steps ran at commit 4817c7a, the release commit of 2.0.1. The routed layouts were those of run
R16, byte for byte. The netlists have the digests of the release record (base ``2c01a6a6...``,
final ``5c18431c...``), and the DEFs are ``378f9a60...`` and ``8a23cc2e...``. No layout was
rebuilt. The change lists kept from run R12 named release 2.0's routed netlists by digest, so
``make eco-metal`` refused them, and both were derived again.

1 Steps
=======

The steps and their results are listed below. Each level ran alone, base first.

======================  ==========================================================================
Target                  Result
======================  ==========================================================================
``eco-changes``         On each level, only the ERROR bit of the four response words
                        (``u_response_fifo.storage[0..3][32]``) changes. The derived list was
                        proved equal to the target (registers cut), names the routed netlist by
                        its digest, and moves every load of the changed net. It replaced the kept
                        ``tests/cases/eco_read_only_write_base.eco`` and ``..._final.eco``, and a
                        second run found no difference
``eco-metal``           Two gates on spares and 6 nets rerouted on each level. No cell added,
                        removed, moved or resized, 0 router and 0 antenna violations
``equivalence-eco``     The netlist after the ECO EQUIVALENT to the patched RTL on both levels
``eco-bench``           Only test=ahb fails, in Verilator and in the simulator, on both levels
                        ("AHB write of 00000000 to 000 answered ERROR"). The other 10 runs of the
                        base and 11 of the final pass, test=barrier with its new directed case
``eco-metal-case``      All three bad inputs refused on both levels. The far case was refused at
                        30.7 um (base) and 30.4 um (final), beyond the reach of 30.0 um
``signoff-eco``         PARTIAL on both levels with 14 checks passed, section 3
======================  ==========================================================================

2 Spares Taken
==============

On both levels the change adds an OR term, ANDed into the net that feeds the ERROR bit: ``_13112_``
on the base and ``_14703_`` on the final. Each gate took the nearest free spare of its function,
as listed below with its distance from the cells that it joins.

======  ======================  ===========================  ==========
Level   New gate                Spare                        Distance
======  ======================  ===========================  ==========
Base    eco_read_only_write_1   spare_north_00_or2_0         9.6 um
Base    eco_read_only_write_2   spare_north_00_and2_0        9.7 um
Final   eco_read_only_write_1   spare_north_03_or2_0         8.7 um
Final   eco_read_only_write_2   spare_north_03_and2_0        7.6 um
======  ======================  ===========================  ==========

The base kept 458,459 cells and the final 429,658, fill included, with their masters and places.

3 Sign-Off of the Rehearsals
============================

Each configuration ran the checks ``frozen``, ``equiv``, ``rtl``, ``timing``, ``routing``, ``drc``
and ``lvs``. On each level all 14 checks and groups that these select passed, and ``[frozen]``
found 0 changes of the base layers. A run with ``--only`` ends PARTIAL, so neither rehearsal is a
sign-off level.

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 159 s                                  (base)
   PASS  slack        36 of 36 items passed, 521 s
   SIGNOFF PARTIAL mcb_base_eco (not signed off): 14 passed; not run: lock, design, bench, ...
   PASS  frozen       1 of 1 items passed, 189 s                                  (final)
   PASS  slack        36 of 36 items passed, 473 s
   SIGNOFF PARTIAL mcb_final_eco (not signed off): 14 passed; not run: lock, design, bench, ...

The slack before and after the change is listed below in ps, from the sign-off command. Run R16
is the layout before the change.

====================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                Base, R12   Base, R16   Base, R18   Final, R12  Final, R16  Final, R18
====================  ==========  ==========  ==========  ==========  ==========  ==========
Setup, func, SS       +74.0       +96.4       +96.5       +78.6       +73.5       +53.8
Setup, shift, SS      +209.6      +213.5      +180.5      +183.4      +186.7      +112.9
Hold, FF              +5.8        +5.9        +5.9        +4.9        +7.1        +7.1
Gates on spares       2           --          2           4           --          2
Nets rerouted         6           --          6           13          --          6
====================  ==========  ==========  ==========  ==========  ==========  ==========

On the base, the functional slack moved by less than 0.1 ps, and the fabric-to-core bound of
mode shift lost 33.0 ps. Its worst path (``u_request_fifo.storage[1][41]`` to
``u_regs.count[0][2]``) now passes through ``spare_north_00_and2_0``. On the final, both spares in
series sit on the worst path of either mode. Its functional setup slack fell by 19.8 ps and its
shift bound by 73.8 ps, as below.

.. code-block:: text

   setup/func/SS   0.053754 ns (at least 0), u_request_fifo.read_gray[1]$_DFFE_PP_/QN to
                   u_response_fifo.storage[2][15]$_DFFE_PP_/D
   setup/shift/SS  0.11286 ns (at least 0), u_request_fifo.storage[3][35]$_DFFE_PP_/QN to
                   u_response_fifo.storage[0][11]$_DFFE_PP_/D

The change-list generator does not weigh timing, so the cost depends on the net it picks. R12's
shift figures timed only the registers outside the gated banks and cannot be compared with R16
and R18 (Release 2.0.1 of Both Revisions, section 1.2).

4 Not Run or Not Judged
=======================

- The rehearsals ran the seven checks above, not a whole sign-off, and no release bar.
- The DRC deck ran on 52 of the die's 260 windows. Markers in the rules that stock blocks break
  (47,309 on the base and 47,948 on the final) were not judged.
- The ``rtl`` check rests on 20,000 random cycles for 9 compare points on each level.
- The ECO's incremental global route stored no congestion markers. Its congestion report repeats
  those of the route stage, so the overflow of 0 is that stage's figure.
- No new test of the changed behaviour was written. The runs that see it are those that write ID
  or PARAMS.
