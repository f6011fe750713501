.. ---------------------------------------------------------------------------
.. 07_release.rst : release 1.0 from a clean checkout
.. ---------------------------------------------------------------------------

=================================================
Run 07: release 1.0
=================================================

1 Design
========

Release 1.0 is the design of run 06 with the testbench's new sequences (core
resets throughout a lane's work, the queue peak), the scan chain list among
the committed views and the GDS written without dates. The layout is the
same as run 06's, byte for byte. Three runs were made from a clean checkout
with an empty build folder:

1. ``make signoff SIGNOFF_FLAGS=--record`` on commit 0614789, which rebuilt
   the block, ran the whole sign-off, recorded the main figures in
   ``runs/signoff.csv`` and ran the project's own checks.
2. ``signoff run signoff/fpc.toml --release`` on commit e41d646, which
   commits that record, on the same build.
3. ``.ci/run`` on a fresh clone with an empty ``HOME``.

2 Results
=========

The whole sign-off ended as follows, in 33 minutes for the rebuild, the
sign-off and the own checks.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        36 of 36 items passed, 489 s
   PASS  gatesim      24 of 24 items passed, 1328 s
   PASS  rtl          7 of 7 items passed, 1194 s
           note: not a full proof: 41 of 28348 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1656 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fpc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   checks: all 6 passed

The release bars, on the same build with the record committed, ended as
follows in 27 minutes. The record check compared 17 figures with
``runs/signoff.csv`` and found each within 2 %.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fpc: 30 passed; not applicable: frozen, antenna, levels, faults

``.ci/run`` passed on a fresh clone of commit 9c64cbf in 633 s, with an
empty ``HOME`` and no inherited environment. The bad inputs of the own
checks, the parent check, the document check and the pin table each failed
as planned on the release build.

The figures of the release are those of run 06, since the layout is the
same, and are given in the README. The hand-off views were read back by
``make parent-check`` as a parent would read them: each corner's timing view
in a one-instance parent with the block's constraints, and the abstract
against the routed DEF.

.. code-block:: text

   PASS parent_check ports                     (SS and FF, every port group)
   PASS outline: LEF SIZE 141.048 x 190.080 um at origin 0 0 is the box of the DEF die
   PASS obstruction: 20 layers blocked exactly over the L with the notch free
   PASS pins: all 350 pins have the same direction, use, layers and rectangles in the LEF and the DEF
   PASS supply wiring: every shape past the outline lies under a LEF pin (0 shapes)

The smallest port margins are those for hold at FF on the register port
inputs (+18.3 ps) and the scan inputs (+22.7 ps), with the parent's
registers at the mean of the views' insertion delay.

3 Not run or unchecked
======================

* ``faults`` had nothing to judge, because the configuration lists no fault of
  the project's own. The project's own checks are each seen to fail on their
  bad inputs in ``tests/cases`` by ``make checks-bad``, ``make docs-check-bad``,
  ``make pin-table-bad`` and ``make parent-check-bad``.
* The SRAM views are typical-only, so every slack at a macro, the SRAM power
  and the IR drop are estimates.
* DRC ran on 60 of the die's 300 windows, LVS traced metal to pins without
  device extraction, and the kit has no antenna rules.
