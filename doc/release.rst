.. ---------------------------------------------------------------------------
.. release.rst : fpc release 1.4
.. ---------------------------------------------------------------------------

==================================
fpc release 1.4
==================================

1 Release
=========

Release 1.4 of the fpc block is a new full-layer base of the three builds of
release 1.3, with the same ports, pins, outlines and limits. Its RTL is
release 1.3's with two changes: CTRL bit 3, LOG_SKIP_UNVERIFIED, is part of
every build's register map (``doc/interface.rst``), and the data registers of
every unit load only when they take a new value, which synthesis turns into
integrated clock gates (``doc/spec.rst``, section 7). The cell power at the
bench's workload falls 11 to 17% and the idle cell power 54 to 56% against
1.3, and the abstracts are byte-equal to 1.3's. Every layer differs from
release 1.3, which stays rebuildable from commit 61a363c, together with its
metal-only revision eco1. The builds are listed in the following table.

=============  ===========  ==================  ==========  ================================
Build          ``clk``      Views               Commit      Record
=============  ===========  ==================  ==========  ================================
800 MHz        1.25 ns      ``handoff/``        e351fa0     ``runs/12_power_recovery.rst``
1 GHz          1.0 ns       ``handoff/1ghz/``   794757e     ``runs/12_power_recovery.rst``
four lanes     1.25 ns      ``handoff/4lane/``  794757e     ``runs/12_power_recovery.rst``
=============  ===========  ==================  ==========  ================================

The two commits differ only in the grade's and the derivative's committed
views and in documents. The 1.4 RTL gives release 1.3's port outputs cycle for
cycle wherever a valid bit says they are read (``make rtl-compare``, 36 of 36
runs against commit 578cd0c).

2 The 800 MHz block
===================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
e351fa0 with an empty build folder ended SIGNOFF PASS with 29 passed (frozen,
antenna, levels, faults and record not applicable), and its eight own checks
passed. Setup is +107.8 ps at SS, hold +27.1 ps at SS and +11.9 ps at FF, with
49,581 placed cells, 79 inferred clock gates and the three lane gates, 55.2 %
of the rows used, a cell power of 14.82 mW at the workload (17.52 mW in 1.3),
an idle cell power of 2.55 mW (5.81 mW) and a static drop of 1.83 %
(estimate).
``signoff run signoff/fpc.toml --release`` on the same build, at commit
753e009, which holds the sign-off's record, then ended SIGNOFF PASS with 30
passed, the record 20 of 20 within tolerance.

The views are listed with their sizes and SHA-256 checksums in the following
table. The text views, the scan chain list and the spare list are committed
under ``handoff/``, and each sign-off run compares them with the ones it
builds. The abstract is byte-equal to release 1.3's. The GDS, DEF, netlist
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
checkout of commit 794757e ended SIGNOFF PASS with 29 passed, and its eight
own checks passed, with setup +68.4 ps at SS, hold +6.6 ps at FF, 2,026 SLVT
cells (4.0 %), 56.1 % of the rows used, a cell power of 18.48 mW at the
workload (22.24 mW in 1.3) and an idle cell power of 3.24 mW (7.33 mW).

The grade's views are listed in the following table. Its text views, scan
chain list and spare list are committed under ``handoff/1ghz/``, and its
abstract is byte-identical to the 800 MHz block's.

.. include:: release_views_1ghz.rst

4 The four-lane derivative
==========================

The derivative is built with ``make DERIVATIVE=4lane``.
``make signoff-4lane SIGNOFF_FLAGS=--record`` from a clean checkout of commit
794757e ended SIGNOFF PASS with 29 passed, and its eight own checks passed,
with setup +125.7 ps at SS, hold +11.9 ps at FF, 60,683 placed cells and 299
spares, 91 inferred clock gates and four lane gates, no SLVT cell, 55.4 % of
the rows used, a cell power of 15.53 mW at the workload (17.51 mW in 1.3), an
idle cell power of 2.81 mW (6.04 mW) and a static drop of 1.85 % (estimate).
Its signal pins and height equal the release's (``make DERIVATIVE=4lane
lef-compare-pins``).

The derivative's views are listed in the following table. Its text views,
scan chain list and spare list are committed under ``handoff/4lane/``, with
the design named ``fpc``.

.. include:: release_views_4lane.rst

5 Revision eco1 and the next revision
=====================================

Revision eco1, the metal-only revision of the 800 MHz 1.3 base, is rebuilt
and signed off from commit 61a363c with ``make signoff-eco1``; its views and
their checksums are recorded there. Its change is part of every 1.4 build.
Each 1.4 build holds its spare groups, and ``make REVISION=NAME`` with the
functional ECO stage serves the next metal-only change of a 1.4 base
(``eco/README.rst``).

For the parent, release 1.4 changes the timing views, the clock insertion
delay, the scan chain lists and the spare lists, not the pins or the
abstract (``doc/integration.rst``).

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

* The SRAM views of the kit are typical-only. Every slack at an SRAM, the
  SRAM power and the static IR drop are estimates, in every build.
* The kit has no LVS deck with device extraction and no antenna rules.
  Sign-off traced the metal to the cells' pins, and its DRC ran on a draw of
  the die's windows.
* The rtl check rests some compare points (multiplier bits) of each build on
  20,000 random cycles rather than on a proof.
* Synthesis leaves some wide banks with their multiplexers instead of gates:
  the rounder's input and output, the rounded result, the compare stage, and
  each lane's prefetch data, terms, sum, result and tag list (about 560 bits
  outside the lanes and 1,300 in each lane). Named alone to the gating step
  they get no gate either, and synthesis gives no reason. The lane banks sit
  behind the lane gates.
* The gates cost setup margin (+154.4 to +107.8 ps in the 800 MHz block,
  +117.4 to +68.4 ps in the grade) and nearly double the hold buffers. The
  grade's hold at FF is +6.6 ps.
* The derivative misses its cell leakage target: at SS it rose from 120.3 to
  137.8 uW (+14.5 %, bound 5 %), through more LVT cells on its lanes' paths.
  Its leakage with the SRAMs' estimate rose 1.7 %, and the release's and the
  grade's fell. Four attempts are recorded in ``runs/12_power_recovery.rst``,
  and the item stands in ``signoff/pending`` under the project's own key
  ``leakage-ss-4lane``.
* ``vrd_data`` holds the last verdict's word between verdicts, where release
  1.3 showed the compare stage's idle word. It is defined only while
  ``vrd_valid`` is high.
* The kit's technology LEF has no OVERLAP layer, so the abstract's SIZE gives
  the bounding box and the L is described by its obstructions alone.
* The timing views of every build cover the functional mode only. The
  shift-mode constraints are delivered as SDC.
* Sign-off reads power and leakage at TT only. The project's own report gives
  leakage at SS (100 C) and FF: 0.875 and 0.779 mW for the 800 MHz block,
  1.018 and 0.792 mW for the grade, of which its SLVT cells take 0.106 mW at
  SS, and 1.040 and 0.910 mW for the derivative. The macros' share, about
  0.13 mW a macro at every corner, comes from their typical-only views and is
  an estimate. The idle figure is the project's own check.
* The lanes' multiplier and accumulate paths are launched up to 60 ps after
  capture inside a lane's gated tree. Every such path meets setup by 98 ps or
  more in the 800 MHz block.

8 Mutants
=========

Sign-off drew the mutants anew on the 1.4 RTL. The surviving mutants and
those that no port can show are listed with their reasons in the following
table.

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
Prefetch buffer of     Derivative, control draw, mutant 107. A shift of the
lane 3                 buffer also enables the first entry's write from the
                       read register. A queue read is issued only while the
                       buffer and the read register hold at most one beat, or
                       while one leaves with two held, so with two beats
                       buffered no read is in flight, and the read register,
                       which loads only on an issued read, holds the second
                       entry's beat. The first entry gets the same beat either
                       way, so no port can show it.
Enables held at 1      ``u_round.mag_negative`` under ``in_valid`` and
                       ``u_ingest.top_key`` under ``pair_valid``, proved
                       equivalent by sign-off: the register loads on every cycle
                       as in release 1.3, and its readers take it only under
                       the valid bit.
=====================  =========================================================

The bars hold in every build: 26 of 30 in the draw and 19 of 20 in control
logic, 18 of 20 in the derivative.
