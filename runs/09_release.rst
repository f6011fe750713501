.. ---------------------------------------------------------------------------
.. 09_release.rst : release 1.1, both grades from clean checkouts
.. ---------------------------------------------------------------------------

=================================================
Run 09: release 1.1
=================================================

1 Design
========

Release 1.1 holds the 800 MHz block of release 1.0 and the 1 GHz grade of
run 08. The flow scripts changed for the grade (the core period as a
parameter of the constraints, the SLVT round, the pin take-over and the
libraries of the own checks), so the 800 MHz block was rebuilt and signed off
again to show that it is unchanged. Each run below started from a clean
checkout with an empty build folder of its own.

1. ``make signoff`` on commit 10f5c7e, the 800 MHz block.
2. ``make signoff-1ghz SIGNOFF_FLAGS=--record`` on commit 10f5c7e, the grade
   (run 08, section 4).
3. ``signoff run signoff/fpc_1ghz.toml --release`` on commit 6f57d80, which
   commits the grade's record, on the build of run 2.
4. ``make signoff-1ghz`` on commit a2e027b, the grade once more with the
   own checks of commit ae93742 in the same make run.
5. ``.ci/run`` on a fresh clone with an empty ``HOME``.

2 The 800 MHz block
===================

The whole sign-off of the 800 MHz block ended as follows, and the project's
own checks passed.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fpc: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS scan_shift: 16 chains of 9144 flops shift, lengths 571 to 572, spread 1 (at most 10)
   PASS slvt_share: 0.0% of 48499 cells are SLVT (46039 RVT, 2460 LVT, 0 SLVT), at most 25%
   PASS accumulate_paths: lane 0 121.7 ps, lane 1 155.3 ps, lane 2 144.1 ps at SS, no exception
   checks: all 6 passed

The record check compared the main figures with those of release 1.0 in
``runs/signoff.csv`` and found each within 2 %. The setup slack (+119.0 ps),
hold slack (+12.2 ps at FF), power (55.6 mW) and cell count (48,499) are the
same as release 1.0's. The text views, the scan chain list, the GDS and the
DEF of the rebuilt block are equal byte for byte to those of release 1.0
(``doc/release_views.rst``).

3 The 1 GHz grade
=================

The grade's whole sign-off with ``--record`` is given in run 08, section 4:
SIGNOFF PASS with 29 checks passed, and all six own checks passed on the
same build with the libraries of commit ae93742. The release bars, on the
same build with the record committed (commit 6f57d80), ended as follows in
about 28 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  rtl          7 of 7 items passed, 1244 s
           note: not a full proof: 45 of 28348 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1446 s
           note: the deck ran on 60 of the die's 300 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1633 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fpc_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

The mutants that survive are the release's five (2, 9, 15 and 19 of the
draw, 98 of the control logic), with the reasons of the release note, since
the RTL and the draw are the same.

The grade's whole sign-off was run once more from a clean checkout of commit
a2e027b, so that one make target covers the rebuild, the sign-off against
the committed record and the own checks. It ended as follows, in 37 minutes.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 1612 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fpc_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS scan_shift: 16 chains of 9144 flops shift, lengths 571 to 572, spread 1 (at most 10)
   PASS slvt_share: 5.5% of 49605 cells are SLVT (39894 RVT, 6980 LVT, 2731 SLVT), at most 25%
   PASS accumulate_paths: lane 0 150.2 ps, lane 1 151.0 ps, lane 2 155.8 ps at SS, no exception
   checks: all 6 passed

Its DEF and text views are equal byte for byte to those of the first run and
to ``handoff/1ghz/``.

4 Continuous integration
========================

``.ci/run`` passed on a fresh clone of commit a2e027b with an empty ``HOME``
and no inherited environment, in 16.5 minutes while a sign-off ran beside
it. ``make ci`` now also checks the abstract comparison's three bad inputs
and runs the 1 GHz grade through placement, its floorplan check, its early
sign-off and the equivalence of its placed netlist with the RTL:

.. code-block:: text

   ok   lef-compare fails on its bad input: FAIL pin vrd_valid: M5 shape 70.848 0 70.872 0.084 only in candidate
   ok   lef-compare fails on its bad input: FAIL size: 141.048 BY 190.08 in reference, 141.102 BY 190.08 in candidate
   ok   lef-compare fails on its bad input: ... end of file inside PIN vrd_valid, the file is cut short
   ok   utilization 52.5% of 13678 um2 of rows (49109 cells), target 54% within 4
   ok   348 signal pins on their edges, none on the notch
   check_floorplan: passed
   SIGNOFF PARTIAL fpc_1ghz (not signed off): 5 passed
   Verdict: EQUIVALENT (exit 0)
