.. ---------------------------------------------------------------------------
.. release.rst : fpc release 1.0
.. ---------------------------------------------------------------------------

==================================
fpc release 1.0
==================================

1 Release
=========

Release 1.0 of the fpc block is the frozen RTL (``LANES`` = 3) laid out in the
L outline fixed at RTL freeze, built from commit 0614789. From a clean
checkout with an empty build folder, ``make signoff`` rebuilt the block to
GDS, ran the whole sign-off and the project's own checks, and recorded the
main figures in ``runs/signoff.csv``. The sign-off's release bars were then
run on the same build (``runs/07_release.rst``). The figures of this release
are those of the README and of ``runs/07_release.rst``.

2 Views
=======

The views are listed with their sizes and SHA-256 checksums in the following
table. The text views and the scan chain list are committed under
``handoff/``, and each sign-off run compares them with the ones it builds.
The GDS, DEF, netlist and SPEF are not committed. ``make handoff`` rebuilds
them from a clean checkout byte for byte, in about four minutes on 8 threads,
and ``make view-sums`` writes this table again and stops if a committed view
differs from the one built.

.. include:: release_views.rst

Both SPEF files hold the same parasitics, because the kit has one set of
extraction rules.

3 Tools
=======

The release was built and signed off with the tools in the following table.
The synthesis, layout, simulation and equivalence tools and their versions
are listed in ``tools/README.rst``.

==================================  ==========================================
Tool                                Version
==================================  ==========================================
Sign-off command ``signoff``        1.6d
OpenROAD (heat map)                 26Q2
KLayout (GDS merge, pictures)       0.30.8
Verilator (scan shift check)        5.046
Python (model, scripts)             3.11.7, and 3.13 with docutils for CI
ASAP7 platform                      ``$FLOW_HOME/platforms/asap7``
==================================  ==========================================

4 Known limits
==============

* The SRAM views of the kit are typical-only. Every slack at an SRAM, the
  SRAM power and the static IR drop are estimates.
* The kit has no LVS deck with device extraction and no antenna rules.
  Sign-off traced the metal to the cells' pins, and its DRC ran on 60 of the
  die's 300 windows.
* The rtl check rests 41 of 28,348 compare points (multiplier bits) on
  20,000 random cycles rather than on a proof.
* Four drawn mutants survive. Two sit in the queue-room term of the lane
  choice, which changes only the cycles in which the issue port waits
  (``doc/spec.rst``, section 5.2). One drops the core reset from the lane
  clock gates' enable, which only the four-state reset check sees
  (section 7). One is a bit of the unverified rule's subnormal bound above
  rounding position 115, which no input reaches. Of the 20 control
  mutants, one survives: bit 27 of a 32-bit verdict counter held at 0, which
  only 2^27 counted verdicts, far more than any run, could show.
* The kit's technology LEF has no OVERLAP layer, so the abstract's SIZE gives
  the bounding box and the L is described by its obstructions alone.
* The timing views cover the functional mode only. The shift-mode
  constraints are delivered as SDC.
