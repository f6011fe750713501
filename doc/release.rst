.. ---------------------------------------------------------------------------
.. release.rst : fpc release 1.3
.. ---------------------------------------------------------------------------

==================================
fpc release 1.3
==================================

1 Release
=========

Release 1.3 of the fpc block delivers the frozen RTL in the three builds of
release 1.2, each laid out again with spare-cell groups, and the first
metal-only revision of the 800 MHz block. The spares change every layer of
each build, so the 1.3 layouts replace release 1.2's, which stays rebuildable
from its own commit (233b08f). The abstracts, pins, outlines and constraints
are unchanged. Revision eco1 adds CTRL bit 3, LOG_SKIP_UNVERIFIED, by
rewiring spare cells of the 800 MHz 1.3 base, and changes its metal and via
layers only (``doc/spec.rst``, section 14). The builds are listed in the
following table.

=============  ===========  ==================  ==========  =============================
Build          ``clk``      Views               Commit      Record
=============  ===========  ==================  ==========  =============================
800 MHz        1.25 ns      ``handoff/``        8ff4825     ``runs/11_spares_eco1.rst``
1 GHz          1.0 ns       ``handoff/1ghz/``   8ff4825     ``runs/11_spares_eco1.rst``
four lanes     1.25 ns      ``handoff/4lane/``  8ff4825     ``runs/11_spares_eco1.rst``
800 MHz eco1   1.25 ns      at 61a363c          204b358     ``runs/11_spares_eco1.rst``
=============  ===========  ==================  ==========  =============================

The RTL of the three builds is release 1.2's. Revision eco1's RTL is the
release's with the revision's RTL patch, kept at commit 61a363c, applied to a
copy.

2 The 800 MHz block
===================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
8ff4825 with an empty build folder rebuilt the block with its 247 spares and
ended SIGNOFF PASS with 29 passed (frozen, antenna, levels, faults and record
not applicable), and its seven own checks passed. Setup is +154.4 ps at SS,
hold +25.4 ps at SS and +11.8 ps at FF, with 48,683 placed cells, 54.8 % of
the rows used, 55.7 mW at the workload and a static drop of 1.83 %
(estimates). The earlier releases' records are kept in ``runs/07_release.rst``
to ``runs/10_four_lanes.rst``.

The views are listed with their sizes and SHA-256 checksums in the following
table. The text views, the scan chain list and the spare list are committed
under ``handoff/``, and each sign-off run compares them with the ones it
builds. The abstract is byte-equal to release 1.2's. The GDS, DEF, netlist
and SPEF are not committed; ``make handoff`` rebuilds them byte for byte, and
``make view-sums`` writes this table again and stops if a committed view
differs from the one built.

.. include:: release_views.rst

Both SPEF files hold the same parasitics, because the kit has one set of
extraction rules.

3 The 1 GHz grade
=================

The 1 GHz grade is the same RTL with ``clk`` at 1.0 ns in the functional mode
and SLVT cells on the paths that were short of setup margin, built with
``make GRADE=1ghz``. ``make signoff-1ghz SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 8ff4825 ended SIGNOFF PASS with 29 passed, and its seven
own checks passed, with setup +117.4 ps at SS, hold +12.6 ps at FF, 2,300
SLVT cells (4.5 %) and 56.1 % of the rows used.

The grade's views are listed in the following table. Its text views, scan
chain list and spare list are committed under ``handoff/1ghz/``, and its
abstract is byte-identical to the 800 MHz block's.

.. include:: release_views_1ghz.rst

4 The four-lane derivative
==========================

The derivative is built with ``make DERIVATIVE=4lane``.
``make signoff-4lane SIGNOFF_FLAGS=--record`` from a clean checkout of commit
8ff4825 ended SIGNOFF PASS with 29 passed, and its seven own checks passed,
with setup +123.0 ps at SS, hold +8.9 ps at FF, 58,907 placed cells and 299
spares, no SLVT cell, 54.5 % of the rows used, 61.9 mW at the workload and a
static drop of 1.85 % (estimates). Its signal pins and height equal the
release's (``make DERIVATIVE=4lane lef-compare-pins``).

The derivative's views are listed in the following table. Its text views,
scan chain list and spare list are committed under ``handoff/4lane/``, with
the design named ``fpc``.

.. include:: release_views_4lane.rst

5 Revision eco1
===============

Revision eco1 is built from commit 61a363c with ``make REVISION=eco1``, which
applies the revision's patches to copies of the RTL and testbench, rebuilds the
800 MHz 1.3 base and runs the ECO stage on it. ``make signoff-eco1
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 204b358 with an empty
build folder ended SIGNOFF PASS with 30 passed (antenna, levels, faults and
record not applicable), with the frozen check and the goals holding no cell
added, removed, moved or resized, and its seven own checks passed. Setup is
+154.4 ps at SS and hold +10.0 ps at FF, on the new scan link. Nine spares
carry the change, and M2 to M7 and V1 to V6 differ from the base, twelve
masks; every other layer is unchanged. The locked testbench, unpatched,
passed on the revision's RTL and netlists. The release bars then passed on
the same build (SIGNOFF PASS, 31 passed, the record 19 of 19).

For the parent nothing changes at the pins or in the abstract, which is
byte-equal to the release's. The revision's timing views differ from the
base's by hundredths of a ps in some arcs, and its scan chain list holds the
new flop in chain 1 (``doc/integration.rst``, section 13). The views,
including the spare list, and their sizes and checksums are recorded at commit
61a363c, from which they are rebuilt.

6 Tools
=======

All four builds were built and signed off with the tools in the following table.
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

7 Known limits
==============

* The SRAM views of the kit are typical-only. Every slack at an SRAM, the
  SRAM power and the static IR drop are estimates, in every build.
* The kit has no LVS deck with device extraction and no antenna rules.
  Sign-off traced the metal to the cells' pins, and its DRC ran on a draw of
  the die's windows, 60 of 300 for the 800 MHz block and 68 of 340 for the
  derivative.
* The rtl check rests 167 of 28,348 compare points (multiplier bits) of the
  800 MHz block, 172 of the 1 GHz grade's, 259 of 33,824 of the derivative's
  and 44 of 28,351 of revision eco1's on 20,000 random cycles rather than on
  a proof.
* Four drawn mutants survive, the same in every build and in revision eco1. Two sit in the queue-room term of the lane
  choice, which changes only the cycles in which the issue port waits
  (``doc/spec.rst``, section 5.2). One drops the core reset from the lane
  clock gates' enable, which only the four-state reset check sees
  (section 7). One is a bit of the unverified rule's subnormal bound above
  rounding position 115, which no input reaches. Of the 20 control
  mutants, one survives: bit 27 of a 32-bit verdict counter held at 0, which
  only 2^27 counted verdicts, far more than any run, could show.
* The kit's technology LEF has no OVERLAP layer, so the abstract's SIZE gives
  the bounding box and the L is described by its obstructions alone.
* The timing views of every build cover the functional mode only. The
  shift-mode constraints are delivered as SDC.
* Sign-off reads leakage at TT only. The project's own report gives it at SS
  (100 C) and FF: 0.89 and 0.78 mW for the 800 MHz block and its revision,
  1.03 and 0.79 mW for the 1 GHz grade, of which its 2,300 SLVT cells take
  0.12 mW at SS, and 1.02 and 0.91 mW for the derivative. The macros' share,
  about 0.13 mW a macro at every corner, comes from their typical-only views
  and is an estimate.
* The lanes' multiplier paths are launched up to 58 ps after capture, because
  the step counter runs on the ungated clock and the partial sums behind the
  lane's clock gate. Every such path meets setup by 105 ps or more
  (``runs/11_spares_eco1.rst``, section 5).
* Which spare serves revision eco1 follows from the base's placement, and the
  revision's frozen table names the used spare flop.
* The derivative's placed cell count stands 6.2 % below the specification's
  first estimate of 62,830, which overstated hold buffers; the estimate is
  corrected in the specification, section 13.4.
