.. ---------------------------------------------------------------------------
.. release.rst : fpc release 1.2
.. ---------------------------------------------------------------------------

==================================
fpc release 1.2
==================================

1 Release
=========

Release 1.2 of the fpc block delivers the frozen RTL in three builds. The
800 MHz block and its 1 GHz speed grade (``LANES`` = 3) are those of release
1.1, rebuilt byte for byte. The four-lane derivative (``LANES`` = 4, seven
SRAMs) is new: the same RTL with the size package of its design file, at
800 MHz, in a wider L with the release's notch, height and pins. Either grade
fits the same place in the parent (``doc/integration.rst``, section 11); the
derivative takes a wider place, and a chip holds either the three-lane block
or the derivative, never both (section 12 there). The builds are listed in the
following table.

==========  ===========  ==================  ==========  ============================
Build       ``clk``      Views               Commit      Record
==========  ===========  ==================  ==========  ============================
800 MHz     1.25 ns      ``handoff/``        af120a3     ``runs/10_four_lanes.rst``
1 GHz       1.0 ns       ``handoff/1ghz/``   08c82fc     ``runs/10_four_lanes.rst``
four lanes  1.25 ns      ``handoff/4lane/``  08c82fc     ``runs/10_four_lanes.rst``
==========  ===========  ==================  ==========  ============================

The only RTL change since release 1.1 moves the lane count from the top's
parameter default into the size package ``fpc_size`` that each design file
selects (``doc/spec.rst``, section 12). It leaves the three-lane netlist byte
for byte as it was.

2 The 800 MHz block
===================

The 800 MHz block is release 1.0's, built from commit 0614789. From a clean
checkout with an empty build folder, ``make signoff`` rebuilt the block to
GDS, ran the whole sign-off and the project's own checks, and recorded the
main figures in ``runs/signoff.csv``. The sign-off's release bars were then
run on the same build (``runs/07_release.rst``). The block's figures are
those of release 1.0, given in the README and in ``runs/07_release.rst``.
For release 1.1 the block was rebuilt and signed off again from a clean
checkout of commit 10f5c7e. The whole sign-off ended SIGNOFF PASS with 30
checks passed, the record within 2 % of ``runs/signoff.csv``, all six own
checks passed, and the GDS, DEF and views were equal byte for byte to release
1.0's (``runs/09_release.rst``). For release 1.2, after the lane count moved
into the size package, ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit af120a3 ended SIGNOFF PASS with 29 passed, wrote a record
identical to release 1.1's, and rebuilt the synthesized netlist, the final
netlist, the DEF, the GDS and the six committed views byte for byte; the six
own checks passed, again on commit 08c82fc with the four-state bench that
reads the lane count from the design (``runs/10_four_lanes.rst``, section 2).

The views are byte-equal to those of release 1.0. The files under
``handoff/`` are unchanged, and the sizes and SHA-256 checksums in the
following table still apply. The text views and the scan chain list are
committed under ``handoff/``, and each sign-off run compares them with the
ones it builds. The GDS, DEF, netlist and SPEF are not committed.
``make handoff`` rebuilds them from a clean checkout byte for byte, in about
four minutes on 8 threads, and ``make view-sums`` writes this table again and
stops if a committed view differs from the one built.

.. include:: release_views.rst

Both SPEF files hold the same parasitics, because the kit has one set of
extraction rules.

3 The 1 GHz grade
=================

The 1 GHz grade is the same RTL with ``clk`` at 1.0 ns in the functional mode
and SLVT cells on the paths that were short of setup margin. It is built with
``make GRADE=1ghz`` and signed off with ``signoff/fpc_1ghz.toml``. From a clean
checkout of commit 10f5c7e with an empty build folder, ``make signoff-1ghz``
rebuilt the grade and ended SIGNOFF PASS (29 passed, and frozen, antenna,
levels, faults and record not applicable). The project's
own checks passed on the same build with the scan shift and accumulate checks
of commit ae93742, which read the layout's libraries with the SLVT cells. The
grade's figures are those of run 08 (``runs/08_speed_grade.rst``).
``make signoff-1ghz`` from a clean checkout of commit a2e027b then gave the
same layout byte for byte, SIGNOFF PASS with the record 19 of 19, and all six
own checks passed, and the release bars passed on the build of commit
10f5c7e with its record committed (``runs/09_release.rst``). For release 1.2,
``make signoff-1ghz SIGNOFF_FLAGS=--record`` from a clean checkout of commit
08c82fc ended SIGNOFF PASS with 29 passed, a record identical to release
1.1's, the DEF and GDS byte for byte as before and all six own checks
passed.

The grade's views are listed with their sizes and SHA-256 checksums in the
following table. Its text views and scan chain list are committed under
``handoff/1ghz/``. The abstract is byte-identical to the 800 MHz block's. The other views are
built by ``make GRADE=1ghz handoff`` and are not committed.

.. include:: release_views_1ghz.rst

As in the 800 MHz block, both SPEF files hold the same parasitics.

4 The four-lane derivative
==========================

The derivative is built with ``make DERIVATIVE=4lane`` and signed off with
``signoff/fpc_4lane.toml``. From a clean checkout of commit 08c82fc with an
empty build folder, ``make signoff-4lane SIGNOFF_FLAGS=--record`` rebuilt it
and ended SIGNOFF PASS (29 passed, and frozen, antenna, levels, faults and
record not applicable), with setup +103.0 ps at SS, hold +11.0 ps at FF,
58,315 placed cells, no SLVT cell, 54.0 % of the rows used, 61.9 mW at the
workload and a static drop of 1.85 % (estimates), and its six own checks
passed on the same build. Its release bars (``--release``) then passed
on the same build: SIGNOFF PASS with 30 passed and the record 19 of 19.

The derivative's views are listed with their sizes and SHA-256 checksums in
the following table. Its text views and scan chain list are committed under
``handoff/4lane/``, with the design named ``fpc``. The other views are built
by ``make DERIVATIVE=4lane handoff`` and are not committed.

.. include:: release_views_4lane.rst

As in the other builds, both SPEF files hold the same parasitics.

5 Tools
=======

All three builds were built and signed off with the tools in the following table.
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

6 Known limits
==============

* The SRAM views of the kit are typical-only. Every slack at an SRAM, the
  SRAM power and the static IR drop are estimates, in every build.
* The kit has no LVS deck with device extraction and no antenna rules.
  Sign-off traced the metal to the cells' pins, and its DRC ran on a draw of
  the die's windows, 60 of 300 for the 800 MHz block and 68 of 340 for the
  derivative.
* The rtl check of the 800 MHz block rests 41 of 28,348 compare points
  (multiplier bits) on 20,000 random cycles rather than on a proof, and that
  of the derivative 256 of 33,824.
* Four drawn mutants survive, the same in every build. Two sit in the queue-room term of the lane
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
  (100 C) and FF: 0.87 and 0.78 mW for the 800 MHz block, 1.05 and 0.80 mW
  for the 1 GHz grade, of which its 2,731 SLVT cells take 0.14 mW at SS, and
  1.02 and 0.91 mW for the derivative. The macros' share, about 0.13 mW a
  macro at every corner, comes from their typical-only views and is an
  estimate.
* The derivative's cell count, 58,315, is 7.2 % below the specification's
  first estimate of 62,830, which overstated hold buffers; the estimate is
  corrected in the specification, section 13.4.
