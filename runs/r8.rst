===============================================
R8: Whole Sign-Off of Both Levels, SIGNOFF PASS
===============================================

Run R8 rebuilt both revisions from synthesis to GDS in a clean checkout of commit
4c77b6f524aecb0657fe79d8936182c51d61ae09 (4c77b6f) with an empty build folder, and ran ``make signoff
SIGNOFF_FLAGS=--record``. The make target built the base's layout, then judged both levels side by
side (sign-off at ``-j 6``, flows at 4 threads), each with the project's own checks and the
hand-off views with their load step and bad-input cases. The same checkout then ran the release
bars on both levels (``runs/release-1.0.1.rst``).

The commit differs from run R6's (fce4d9b) in the amended locked limits (1.5 mW added to each
register-file macro), the removal of the IR-drop stand-in and of the pending list, and the hand-off
shift SDC, whose case value now stands on the scan flops' SE pins. The RTL, constraints, flow
scripts and settings are those of run R6, and the routed DEF of each level is byte for byte the
same as run R6's (equal SHA-256).

1 Result
========

Both levels ended SIGNOFF PASS, and ``make signoff`` ended with no level failed.

.. code-block:: text

   SIGNOFF PASS mcb_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcb_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   0 of 2 levels failed

The command gave its own reasons for the items it did not judge: "the configuration freezes
nothing" (frozen, base only), "the kit has no antenna rules" (antenna), "no [[rebuilt]] view is
listed" (rebuilt), "no macro is a hardened block with a gds and no netlist" (levels), "no [[fault]]
is listed for this run" (faults), and "18 figures were written to runs/signoff.csv, not compared"
(record).

The project's own checks passed on both levels: floorplan and utilization (base 42.40% by the
plan's count, final 46.28%), four-state run, SLVT share (3.2% and 3.7%), scan shift through all 16
chains, and the clock report with its bad-input case. ``make handoff`` and ``make handoff-case``
ran last on each level, and both bad hand-off SDCs were rejected:

.. code-block:: text

   tests/cases/handoff_sdc_unknown_port.sed: rejected
     handoff load: mcb_func_ss.sdc: matches nothing: get_ports cu_8_arm_valid
   tests/cases/handoff_shift_port_case.sed: rejected (base)
     Error: handoff_report.tcl, 230 8702 of 10950 registers have no rising clock arrival, ...
   tests/cases/handoff_shift_port_case.sed: rejected (final)
     Error: handoff_report.tcl, 230 10202 of 12463 registers have no rising clock arrival, ...

2 Figures
=========

Slack is at SS for setup and at FF for hold. The figures equal run R6's, on the same layouts, but
for power and drop, which now count 1.5 mW a macro (as in run R7).

================================  ==============  ==============
Figure                            Base, R8        Final, R8
================================  ==============  ==============
Setup slack                       +88.2 ps        +77.4 ps
Hold slack                        +4.8 ps         +4.4 ps
Placed cells                      51,037          56,734
Utilization at placement, plan    42.40%          46.28%
SLVT share                        3.2%            3.7%
Core clock skew, sign-off         15.0 ps         23.0 ps
Static drop VDD / VSS             2.53 / 2.15%    2.52 / 2.14%
Power at the workload, SS         113.7 mW        110.7 mW
Pins annotated by the workload    100%            100%
Mutants killed                    100%            100%
Coverage, lines / branches        99.5 / 99.3%    99.6 / 99.4%
DRC and router markers            0               0
Die area                          24,573.8 um2    24,573.8 um2
================================  ==============  ==============

3 Hand-off Views
================

``make handoff`` wrote every view of both levels, and the load step read each back in a fresh
session for each mode and corner. Every name matched, every loaded net had parasitics, the port
slack under the resolved SDCs equalled that under the project's constraints within 0.001 ps, and
every report clocked every register: 10,950 of 10,950 on the base and 12,463 of 12,463 on the
final, in both modes at SS, TT and FF. In run R6 the shift reports had clocked 2,248 of the base's
registers. The load step's reports, OpenSTA on the flow's extraction, read the figures below in ps.

======================  ==============  ==============  ==============  ==============
Report                  Base, setup     Base, hold      Final, setup    Final, hold
======================  ==============  ==============  ==============  ==============
func, SS                +83.2           +17.7           +70.4           +7.0
func, TT                +213.3          +11.0           +232.5          +5.6
func, FF                +256.3          +5.4            +276.2          +1.1
shift, SS               +232.2          +17.7           +178.9          +7.4
shift, TT               +428.3          +11.0           +393.3          +6.8
shift, FF               +533.7          +5.4            +505.3          +3.4
======================  ==============  ==============  ==============  ==============

The shift hold slack fell against run R6 (base SS from +23.4 to +17.7 ps, final SS from +19.9 to
+7.4 ps) because the registers behind the clock gates are now timed. The Liberty views compare with
the netlist as in run R6: setup within 9.3 ps below and 0.5 ps above, hold within 13.7 ps below
and 4.8 ps above (final, at ``cu_6_credit``), which the integration notes name as the hold margin
that the views give away.

4 Continuous Integration
========================

CI ran from a fresh clone of commit 23368d7 with an empty HOME, beside this run: ``.ci/run`` ended
24 passed, 0 failed, in 18 min 52 s.

5 Not Run or Not Judged
=======================

- The macros have a typical view only, so their timing, power and drop are estimates, and the
  power check's activity comes from a run without cell delays, so glitch power is left out.
- The hand-off views are 3 to 7 ps more pessimistic than sign-off on the same layout, as in run R6;
  the difference was not traced further.
