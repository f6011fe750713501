.. ---------------------------------------------------------------------------
.. release.rst : fpc release 1.5
.. ---------------------------------------------------------------------------

==================================
fpc release 1.5
==================================

1 Release
=========

Release 1.5 of the fpc block is a new full-layer base of the three builds of
release 1.4, with the same ports, pins, outlines and limits. Its RTL is
release 1.4's with one change: the data banks that are read only under a
valid bit have no reset, so that synthesis gates their load enables
(``doc/spec.rst``, section 7.1). The scan chains are ordered after the clock
tree with lockup latches between clock branches, the memories are clocked
ahead of their writers, ``cfg_clk`` is brought to ``clk``'s mean arrival, and
LVT cells return to RVT where their paths keep 120 ps. Against release 1.4
the hold buffers fall by 45 to 69 %, the placed cells by 12 to 16 %, the cell
leakage at SS by 16 to 24 % and the cell power at the workload by 12 to 19 %,
and the abstracts are byte-equal to 1.4's. Every layer differs from release
1.4, which stays rebuildable from its own commits (e351fa0 for the 800 MHz
block, 794757e for the grade and the derivative). The builds are listed in
the following table.

=============  ===========  ==================  ==========  ================================
Build          ``clk``      Views               Commit      Record
=============  ===========  ==================  ==========  ================================
800 MHz        1.25 ns      ``handoff/``        1ea92ff     ``runs/13_hold_recovery.rst``
1 GHz          1.0 ns       ``handoff/1ghz/``   1ea92ff     ``runs/13_hold_recovery.rst``
four lanes     1.25 ns      ``handoff/4lane/``  1ea92ff     ``runs/13_hold_recovery.rst``
=============  ===========  ==================  ==========  ================================

From commit aaf53b7 the views under ``handoff/`` are those of the 1.6
layouts (``runs/14_clock_structure.rst``), which are built with a new clock
structure and not signed off, because their cell power at the workload
exceeds release 1.5's. Release 1.5's views are those of commit 1ea92ff, and
the checksums below are theirs.

The 1.5 RTL gives release 1.4's port outputs cycle for cycle wherever a valid
bit says they are read (``make rtl-compare``, 36 of 36 runs against commit
e351fa0). The mean arrival of ``clk`` at the registers misses its target in
every build and stands pending (section 7).

2 The 800 MHz block
===================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
1ea92ff with an empty build folder ended SIGNOFF PASS with 29 passed (frozen,
antenna, levels, faults and record not applicable), and its eight own checks
passed. Setup is +114.8 ps at SS, hold +21.1 ps at SS and +9.8 ps at FF, with
41,584 placed cells, 1,524 hold buffers, 165 lockup latches, 161 inferred
clock gates and the three lane gates, a cell power of 12.06 mW at the
workload (14.82 mW in 1.4), an idle cell power of 1.74 mW (2.55 mW), a cell
leakage of 85.4 uW at SS (102.0 uW) and a static drop of 1.83 % (estimate).
The mean arrival of ``clk`` at SS is 304.5 ps (331.8 ps in 1.4, target
300.5 ps). ``signoff run signoff/fpc.toml --release`` on the same build, at
commit dc64012, which holds the sign-off's record, then ended SIGNOFF PASS
with 30 passed, the record 20 of 20 within tolerance.

The views are listed with their sizes and SHA-256 checksums in the following
table, taken from the sign-off run's own build. The text views, the scan chain
list and the spare list are committed under ``handoff/``, and each sign-off
run compares them with the ones it builds. The abstract is byte-equal to
release 1.4's. The GDS, DEF, netlist and SPEF are not committed, and ``make
view-sums`` writes this table again and stops if a committed view differs
from the one built.

.. include:: release_views.rst

Both SPEF files hold the same parasitics, because the kit has one set of
extraction rules.

3 The 1 GHz grade
=================

The 1 GHz grade is the same RTL with ``clk`` at 1.0 ns in the functional mode
and SLVT cells on the paths that were short of setup margin, built with
``make GRADE=1ghz``. ``make signoff-1ghz SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 1ea92ff ended SIGNOFF PASS with 29 passed, and its eight
own checks passed, with setup +108.6 ps at SS (+68.4 ps in 1.4), hold +9.0 ps
at FF, 44,074 placed cells, 2,399 hold buffers, 1,959 SLVT cells (4.4 %), a
cell power of 15.94 mW at the workload (18.48 mW in 1.4), an idle cell power
of 2.30 mW (3.24 mW) and a cell leakage of 192.9 uW at SS (244.8 uW). The
mean arrival of ``clk`` at SS is 356.7 ps (286.6 ps in 1.4, target
316.1 ps).

The grade's views are listed in the following table. Its text views, scan
chain list and spare list are committed under ``handoff/1ghz/``, and its
abstract is byte-identical to the 800 MHz block's.

.. include:: release_views_1ghz.rst

4 The four-lane derivative
==========================

The derivative is built with ``make DERIVATIVE=4lane``.
``make signoff-4lane SIGNOFF_FLAGS=--record`` from a clean checkout of commit
1ea92ff ended SIGNOFF PASS with 29 passed, and its eight own checks passed,
with setup +126.4 ps at SS, hold +11.2 ps at FF, 51,237 placed cells and 299
spares, 2,698 hold buffers, 192 inferred clock gates and four lane gates, no
SLVT cell, a cell power of 13.63 mW at the workload (15.53 mW in 1.4), an
idle cell power of 1.99 mW (2.81 mW), a cell leakage of 105.1 uW at SS (137.8
uW, which release 1.4 listed as a miss) and a static drop of 1.85 %
(estimate). The mean arrival of ``clk`` at SS is 361.5 ps (374.9 ps in 1.4,
target 348.9 ps). Its signal pins and height equal the release's.

The derivative's views are listed in the following table. Its text views,
scan chain list and spare list are committed under ``handoff/4lane/``, with
the design named ``fpc``.

.. include:: release_views_4lane.rst

5 For the parent
================

Release 1.5 changes the timing views, the insertion delays of both clocks,
the scan chain lists and the spare lists, not the pins or the abstract.
``cfg_clk`` now reaches the registers beside ``clk``, some 250 to 300 ps later
than in 1.4 at SS, and the parent must balance both clocks again
(``doc/integration.rst``, section 15). Each 1.5 build holds its spare groups,
and ``make REVISION=NAME`` with the functional ECO stage serves the next
metal-only change (``eco/README.rst``).

6 Tools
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

7 Known limits
==============

* The mean arrival of ``clk`` at the registers at SS misses its target in
  every build: 304.5 ps against 300.5 ps in the 800 MHz block, 356.7 ps
  against 316.1 ps in the grade and 361.5 ps against 348.9 ps in the
  derivative. The tree's depth sets it (9, 10 and 11 levels), and the
  attempts are recorded in ``runs/13_hold_recovery.rst``, section 4. The
  three items stand in ``signoff/pending`` under the project's own keys
  ``clock-arrival-release``, ``clock-arrival-1ghz`` and
  ``clock-arrival-4lane``.
* The SRAM views of the kit are typical-only. Every slack at an SRAM, the
  SRAM power and the static IR drop are estimates, in every build.
* The kit has no LVS deck with device extraction and no antenna rules.
  Sign-off traced the metal to the cells' pins, and its DRC ran on a draw of
  the die's windows.
* The rtl check rests some compare points (multiplier bits) of each build on
  20,000 random cycles rather than on a proof.
* The lane's sum (192 bits), its tag list (7-bit rows) and ingest's beat
  record keep their reset and so their multiplexers
  (``doc/spec.rst``, section 7.1).
* ``vrd_data`` holds the last verdict's word between verdicts and is
  undefined after a reset until the first verdict. It is defined only while
  ``vrd_valid`` is high.
* Paths between the gated banks of consecutive stages take 699 to 846 hold
  buffers; their gates were not brought under one buffer.
* The kit's technology LEF has no OVERLAP layer, so the abstract's SIZE gives
  the bounding box and the L is described by its obstructions alone.
* The timing views of every build cover the functional mode only. The
  shift-mode constraints are delivered as SDC.
* Sign-off reads power and leakage at TT only. The project's own report gives
  leakage at SS (100 C) and FF. The macros' share, about 0.13 mW a macro at
  every corner, comes from their typical-only views and is an estimate. The
  idle figure is the project's own check.

8 Mutants
=========

Sign-off drew the mutants anew on the 1.5 RTL. The surviving mutants are
listed with their reasons in the following table.

=====================  =========================================================
Mutant                 Reason
=====================  =========================================================
Queue-room term of     Two mutants in every build. They change only the cycles
the lane choice        in which the issue port waits (``doc/spec.rst``, section
                       5.2), which the testbench does not judge.
Core reset of the      Drops the core reset from the lane clock gates' enable,
lane gates             which only the four-state reset check sees (section 7).
Subnormal bound of     A bit of the unverified rule's bound above rounding
the unverified rule    position 115, which no input reaches.
Verdict counter bit    Bit 27 of a 32-bit counter held at 0 (control draw):
                       only 2^27 counted verdicts could show it.
Prefetch buffer of     Derivative, control draw, mutant 108: a constant bit in
lane 3                 the shift condition of the first entry's beat
                       (``rtl/fpc_lane.sv``, line 517) is inverted. It takes the
                       place of release 1.4's survivor 107 in the same block.
                       It is read in runs/13_hold_recovery.rst, section 6.
=====================  =========================================================

Mutants that hold a stage's load enable at 1 (``in_valid`` in the rounder,
``rnd_valid`` at the reference output, ``pair_valid`` in ingest) are proved
equivalent by sign-off, because their banks are read only under the same
valid bits. The bars hold in every build: 26 of 30 in the draw and 19 of 20
in control logic, 18 of 20 in the derivative.
