.. ---------------------------------------------------------------------------
.. release.rst : fpc release 1.8
.. ---------------------------------------------------------------------------

==================================
fpc release 1.8
==================================

1 Release
=========

Release 1.8 of the fpc block repairs two faults of the RTL and lays the three
builds out anew with the flow, pins, outlines and limits of release 1.7.

* The register port's flops on ``cfg_clk`` reset at the first edge with
  ``cfg_rst_n`` low (``doc/interface.rst``, section 8.2). Before, ``cfg_ack``
  stayed high for that edge, and a write raised with the release of a
  one-cycle reset could be acknowledged and not performed.
* A NaN observed with a bit set above BF16, E4M3 or E5M2 gets ULP distance
  65,535 (``doc/spec.rst``, section 3.9). Before, it got 0; the code was
  right.

The grade's routed database also takes an ECO round that mends the port
registers' skew and the hold of input port paths (``doc/layout.rst``,
section 8). The abstracts are byte-equal to 1.7's; every other view and
every layer differ. Release 1.7 stays rebuildable from commit 36912c1. The
builds are listed in the following table.

=============  ===========  ==================  ==========  ================================
Build          ``clk``      Views               Commit      Record
=============  ===========  ==================  ==========  ================================
800 MHz        1.25 ns      ``handoff/``        7e89c41     ``runs/16_rtl_repair.rst``
1 GHz          1.0 ns       ``handoff/1ghz/``   7e89c41     ``runs/16_rtl_repair.rst``
four lanes     1.25 ns      ``handoff/4lane/``  7e89c41     ``runs/16_rtl_repair.rst``
=============  ===========  ==================  ==========  ================================

The testbench's runs ``specials`` and ``cfg_reset`` hold the repair's cases;
both fail on release 1.7's RTL and pass on 1.8's at three and four lanes and
at 1.25 and 1.0 ns. The misses of the release are listed in section 7.

2 The 800 MHz block
===================

``make signoff SIGNOFF_FLAGS=--record THREADS=5`` from a clean checkout of
commit 974f69f with an empty build folder laid out the block. Its views were
committed (7e89c41), and ``signoff run signoff/fpc.toml -j 4 --record`` on
the same build at that commit ended SIGNOFF PASS with 29 passed (frozen,
antenna, levels, faults and record not applicable). Its own checks passed
except idle power and the clock structure's chain rule. Setup is +122.6 ps
at SS, hold +11.1 ps at SS and +6.5 ps at FF, with 42,483 placed cells,
2,557 hold buffers, 161 inferred clock gates and the three lane gates, a
cell power of 11.93 mW at the workload (goal 12.06 mW), an idle cell power
of 1.774 mW, a cell leakage of 86.1 uW at SS and a static drop of 1.83 %
(estimate). The mean arrival of ``clk`` at SS is 297.9 ps (target 300.5 ps).
``signoff run signoff/fpc.toml -j 5 --release`` on the same build, run at
commit 89b3577, which holds the sign-off's record, then ended SIGNOFF PASS
with 30 passed, the record 20 of 20 within tolerance.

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
THREADS=5`` from a clean checkout of commit 974f69f laid it out; that
sign-off failed a hold path from ``scan_in[9]`` (-16.7 ps at SS) and the
port skew (50.5 ps against 50 ps) besides the stale views. With the ECO
round of commit a51a519 on the same routed database and its views committed,
``signoff run signoff/fpc_1ghz.toml -j 4 --record`` at commit 7e89c41 ended
SIGNOFF PASS with 29 passed, and its own checks passed except the chain
rule, with setup +87.6 ps at SS, hold +13.2 ps at FF, 43,323 placed cells,
1,775 hold buffers, 2 SLVT cells, a cell power of 14.92 mW at the workload
(goal 15.94 mW), an idle cell power of 2.190 mW and a cell leakage of 117.0
uW at SS. The mean arrival of ``clk`` at SS is 288.8 ps (target 316.1 ps),
9.1 ps below the release's.

The grade's views are listed in the following table. Its text views, scan
chain list and spare list are committed under ``handoff/1ghz/``, and its
abstract is byte-identical to the 800 MHz block's.

.. include:: release_views_1ghz.rst

4 The four-lane derivative
==========================

The derivative is built with ``make DERIVATIVE=4lane``. ``make signoff-4lane
SIGNOFF_FLAGS=--record THREADS=5`` from a clean checkout of commit 974f69f
laid it out, and ``signoff run signoff/fpc_4lane.toml -j 4 --record`` on the
same build at commit 7e89c41 ended SIGNOFF PASS with 29 passed. Its own
checks passed except idle power and the chain rule, with setup +125.1 ps at
SS, hold +7.5 ps at FF, 51,702 placed cells and 299 spares, 2,982 hold
buffers, 192 inferred clock gates and four lane gates, no SLVT cell, a cell
power of 13.22 mW at the workload (goal 13.63 mW), an idle cell power of
2.057 mW, a cell leakage of 107.7 uW at SS and a static drop of 1.85 %
(estimate). The mean arrival of ``clk`` at SS is 333.3 ps (target 348.9
ps). Its signal pins and height equal the release's.

The derivative's views are listed in the following table. Its text views,
scan chain list and spare list are committed under ``handoff/4lane/``, with
the design named ``fpc``.

.. include:: release_views_4lane.rst

5 For the parent
================

Release 1.8 changes the timing views, the insertion delays of both clocks,
the scan chain lists and the spare lists, not the pins or the abstract. The
parent must balance both clocks to the 1.8 mean arrivals
(``doc/integration.rst``, section 17). A requester may raise an access with
the release of ``cfg_rst_n``. Each 1.8 build holds its spare groups, and
``make REVISION=NAME`` with the functional ECO stage serves the next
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

* Targets of release 1.8 that are missed, each listed in
  ``signoff/pending`` under the project's own key: sign-off's clock skew of
  ``clk`` (86.6, 110.6 and 101.7 ps against 59.0 ps), the hold buffers
  between the gated banks of consecutive stages (1,287, 969 and 1,943
  against half of 1.5's) and the own clock structure check's chain rule in
  all three; all hold buffers (2,557 and 2,982), placed cells (42,483 and
  51,702), tree cells (1,079 and 1,744) and idle power (1.774 and 2.057 mW
  against 1.74 and 1.99 mW) in the release and the derivative; the grade's
  setup at SS (+87.6 ps against +88.6 ps). The own report ``make
  tree-levels`` disagrees with sign-off's clock skew by up to 2.6 ps in the
  three builds, over its tolerance of 0.2 ps.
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

Sign-off drew the mutants on the 1.8 RTL, with the same survivors as on
release 1.5's to 1.7's. The surviving mutants are listed with their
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
