.. ---------------------------------------------------------------------------
.. release.rst : fpc release 1.7
.. ---------------------------------------------------------------------------

==================================
fpc release 1.7
==================================

1 Release
=========

Release 1.7 of the fpc block is a new full-layer base of the three builds of
release 1.6, with the same RTL, ports, pins, outlines and limits and a
balanced clock tree (``doc/layout.rst``, section 4.5). The root buffer of
``clk`` is fixed at the pin, single-load buffers of the top are taken out,
the branch buffers are sized to the slew aim, and every gated bank and leaf
group is moved toward the register median with a rule that keeps a capture
bank no later than its launcher, by small delay buffers behind the gates and
pads in front of the leaves, with every leaf kept at its load size. Against
release 1.6 the mean arrival of ``clk`` at SS falls by 11.3 ps in the
release, rises by 4.5 and 3.3 ps in the grade and the derivative and meets
its target in every build, and setup at SS rises in every build; the cell
power at the workload stays within each goal, and the hold buffers, tree
cells and placed cells rise. The abstracts are byte-equal to 1.6's. Every
layer differs from release 1.6, which stays rebuildable from commit b8a73d9.
The builds are listed in the following table.

=============  ===========  ==================  ==========  ================================
Build          ``clk``      Views               Commit      Record
=============  ===========  ==================  ==========  ================================
800 MHz        1.25 ns      ``handoff/``        36912c1     ``runs/15_clock_balance.rst``
1 GHz          1.0 ns       ``handoff/1ghz/``   36912c1     ``runs/15_clock_balance.rst``
four lanes     1.25 ns      ``handoff/4lane/``  36912c1     ``runs/15_clock_balance.rst``
=============  ===========  ==================  ==========  ================================

The RTL is release 1.6's, unchanged, so no cycle comparison was needed. The
misses of the release are listed in section 7.

2 The 800 MHz block
===================

``make signoff SIGNOFF_FLAGS=--record THREADS=5`` from a clean checkout of
commit 36912c1 with an empty build folder ended SIGNOFF PASS with 29 passed
(frozen, antenna, levels, faults and record not applicable), and its own
checks passed except idle power and the clock structure's chain rule. Setup
is +127.2 ps at SS, hold +35.2 ps at SS and +14.1 ps at FF, with 42,096
placed cells, 1,945 hold buffers, 163 lockup latches, 161 inferred clock
gates and the three lane gates, a cell power of 11.95 mW at the workload
(11.94 mW in 1.6, goal 12.06 mW), an idle cell power of 1.800 mW (1.797 mW),
a cell leakage of 86.5 uW at SS (85.1 uW) and a static drop of 1.83 %
(estimate). The mean arrival of ``clk`` at SS is 286.5 ps (297.8 ps in 1.6,
target 300.5 ps). ``signoff run signoff/fpc.toml --release`` on the same
build, run at commit dece902, which holds the sign-off's record, then ended
SIGNOFF PASS with 30 passed, the record 20 of 20 within tolerance.

The views are listed with their sizes and SHA-256 checksums in the following
table, taken from the sign-off run's own build. The text views, the scan chain
list and the spare list are committed under ``handoff/``, and each sign-off
run compares them with the ones it builds. The abstract is byte-equal to
release 1.5's. The GDS, DEF, netlist and SPEF are not committed, and ``make
view-sums`` writes this table again and stops if a committed view differs
from the one built.

.. include:: release_views.rst

Both SPEF files hold the same parasitics, because the kit has one set of
extraction rules.

3 The 1 GHz grade
=================

The 1 GHz grade is the same RTL with ``clk`` at 1.0 ns in the functional mode,
built with ``make GRADE=1ghz``. ``make signoff-1ghz SIGNOFF_FLAGS=--record
THREADS=5`` from a clean checkout of commit 36912c1 ended SIGNOFF PASS with 29
passed, and its own checks passed except idle power and the chain rule, with
setup +101.3 ps at SS (+91.9 ps in 1.6), hold +12.3 ps at FF, 44,089 placed
cells, 2,590 hold buffers, 2,060 SLVT cells (none in 1.6), a cell power of
15.29 mW at the workload (14.99 mW in 1.6, goal 15.94 mW), an idle cell
power of 2.230 mW (2.201 mW) and a cell leakage of 194.4 uW at SS (117.3
uW). The mean arrival of ``clk`` at SS is 293.7 ps (289.2 ps in 1.6, target
316.1 ps), 7.2 ps above the release's.

The grade's views are listed in the following table. Its text views, scan
chain list and spare list are committed under ``handoff/1ghz/``, and its
abstract is byte-identical to the 800 MHz block's.

.. include:: release_views_1ghz.rst

4 The four-lane derivative
==========================

The derivative is built with ``make DERIVATIVE=4lane``.
``make signoff-4lane SIGNOFF_FLAGS=--record THREADS=5`` from a clean checkout
of commit 36912c1 ended SIGNOFF PASS with 29 passed, and its own checks
passed except the chain rule, with setup +108.5 ps at SS (+105.9 ps in 1.6),
hold +12.4 ps at FF, 50,964 placed cells and 299 spares, 2,620 hold buffers,
192 inferred clock gates and four lane gates, no SLVT cell, a cell power of
13.10 mW at the workload (13.03 mW in 1.6, goal 13.63 mW), an idle cell
power of 1.951 mW (2.007 mW), a cell leakage of 104.8 uW at SS (106.3 uW)
and a static drop of 1.85 % (estimate). The mean arrival of ``clk`` at SS is
295.3 ps (292.0 ps in 1.6, target 348.9 ps). Its signal pins and height
equal the release's.

The derivative's views are listed in the following table. Its text views,
scan chain list and spare list are committed under ``handoff/4lane/``, with
the design named ``fpc``.

.. include:: release_views_4lane.rst

5 For the parent
================

Release 1.7 changes the timing views, the insertion delays of both clocks,
the scan chain lists and the spare lists, not the pins or the abstract. The
parent must balance both clocks to the 1.7 mean arrivals
(``doc/integration.rst``, section 17). Each 1.7 build holds its spare groups,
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

* Targets of release 1.7 that are missed, each listed in
  ``signoff/pending`` under the project's own key: sign-off's clock skew of
  ``clk`` (87.3, 110.5 and 109.9 ps against 59.0 ps), the hold buffers
  between the gated banks of consecutive stages (1,001, 1,234 and 1,520
  against half of 1.5's) and all hold buffers (1,945, 2,590 and 2,620), the
  placed cells of all three builds, the tree cells of the release and the
  grade (1,098 and 1,288 against 1,069 and 1,221), the idle power of the
  release and the grade (1.800 and 2.230 mW against 1.74 and 2.201 mW), the
  grade's cell leakage (194.4 uW against 123.2 uW, from the SLVT round) and
  the own clock structure check's chain rule in all three. The trunk
  designed from the floorplan was built in three forms and none beat the
  tree builder's top, so the top stays with the builder below the fixed
  root.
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
* ``vrd_data`` is defined only while ``vrd_valid`` is high, and is zero
  during a reset.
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

Sign-off drew the mutants on the 1.5 RTL, which releases 1.6 and 1.7 keep,
with the same result in every 1.7 build. The surviving mutants are listed with their
reasons in the following table.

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
                       It is shown equivalent by ``make formal-mutant108``
                       (runs/14_clock_structure.rst, section 6).
=====================  =========================================================

Mutants that hold a stage's load enable at 1 (``in_valid`` in the rounder,
``rnd_valid`` at the reference output, ``pair_valid`` in ingest) are proved
equivalent by sign-off, because their banks are read only under the same
valid bits. The bars hold in every build: 26 of 30 in the draw and 19 of 20
in control logic, 18 of 20 in the derivative.
