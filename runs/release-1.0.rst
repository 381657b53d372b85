=============================
Release 1.0 of Both Revisions
=============================

Release 1.0 is commit fce4d9b709e5cccdbb0b3a1bf5538b86faabc8ce (fce4d9b), tagged ``v1.0``. A
fresh clone may hold no tags, so the rebuild can start from the commit as well:
``git checkout fce4d9b709e5cccdbb0b3a1bf5538b86faabc8ce``. Both revisions were rebuilt and judged in a clean
checkout of that commit with an empty build folder by ``make signoff SIGNOFF_FLAGS=--record`` (run
R6, ``runs/r6.rst``), and ``signoff run signoff/NAME.toml --release`` then ran on both levels in the
same checkout, on the same layouts, each with its own output folder.

1 Verdicts
==========

The ordinary run ended SIGNOFF OPEN on both levels and the release bars ended SIGNOFF FAIL on both,
for the same two items. Under the release bars an open item fails, and ``power`` and ``ir`` are
open on a fault of the sign-off command: version 1.6d rejects the locked macro power of 0.0 mW and
stops both checks before they judge anything. Every other check passed in both runs of both levels.

Correction, added in the work on release 1.0.1: the cause lay in the locked limit and not in the command.
The sign-off command's help on the layout checks says that ``macro_mw`` is added to each instance
of the macro, so a value of 0.0 added nothing, and the command asks for a value above zero. The
reasons that started with 'tool:' were therefore wrong. The amended limits count 1.5 mW a macro,
and power and ir judge both levels (``runs/r7.rst``, ``runs/release-1.0.1.rst``).

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   SIGNOFF OPEN mcb_base (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mcb_final (not signed off): 27 passed; open: power, ir; not applicable: antenna, rebuilt, levels, faults, record
   0 of 2 levels failed

   signoff run signoff/mcb_base.toml --release
   ERROR power        0 of 1 items passed, 1418 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
   ERROR ir           0 of 1 items passed, 1418 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
   SIGNOFF FAIL mcb_base (not signed off): 27 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/mcb_final.toml --release
   ERROR ir           0 of 1 items passed, 1828 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
   ERROR power        0 of 1 items passed, 1828 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
   SIGNOFF FAIL mcb_final (not signed off): 28 passed; failed: power, ir; not applicable: antenna, rebuilt, levels, faults

The release is therefore not signed off. It is handed to chip integration with these two items
open, as the README says.

2 Figures Against the README
============================

The release runs read the same layouts as run R6, and every figure that both runs measured was
equal, among them the setup slack at SS (+88.2 ps on the base, +77.4 ps on the final), the hold
slack at FF (+4.8 ps and +4.4 ps), the placed cells (51,037 and 56,734), the die area (24,573.8
um2), the mutant scores (100%) and the coverage, which are the README's figures. The release bars
also compare the figures with ``runs/signoff.csv``, as run R6 had written it in the same checkout,
and the ``record`` check passed on every figure. The release bars add a timing audit of each mode
at SS, which passed and took most of each run's 75 minutes.

3 Views
=======

``make signoff`` also built the hand-off views of both revisions into
``build/mcb_<revision>/handoff/`` and read them back (``runs/r6.rst``, section 3). They are rebuilt
from the tag with ``make final handoff`` and ``make final handoff REVISION=final``.

4 Not Run
=========

- The power check's bar on the share of annotated pins, and the sign-off IR check itself, did not
  judge anything on either level. ``make ir-drop`` stood in for the IR check.
- The release bars ran once on each level, without ``--seed``, so the mutants, sampled DRC windows
  and other drawn items are those of the default draw.
- No chip-level timing, IR or DRC was run with the views. The macros have a typical view only, so
  their timing, power and drop are estimates.
