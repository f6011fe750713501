.. ---------------------------------------------------------------------------
.. 13_hold_recovery.rst : area, hold and leakage recovery, release 1.5
.. ---------------------------------------------------------------------------

====================================================
Run 13: area, hold and leakage recovery, release 1.5
====================================================

1 Design
========

Release 1.5 is a new full-layer base of the 800 MHz release, the 1 GHz grade
and the four-lane derivative, with release 1.4's ports, pins, outline, limits
and locked testbench. Release 1.4 stays rebuildable from its own commits
(e351fa0 for the 800 MHz build, 794757e for the grade and the derivative).
The work took back the hold buffers, the hold multiplexers, part of the tree
and the leakage that clock gating had cost in 1.4, at their causes, measured
first on the 1.4 databases.

2 Release 1.4 measured
======================

2.1 Hold buffers by class
-------------------------

``make hold-classes`` assigns every hold buffer chain of a routed database to
one path class by its worst hold path at FF, with the parts of the hold
requirement, and fails on a buffer that it cannot place
(``make hold-classes-bad`` fails as planned on a buffer that drives nothing).
The buffers of the three 1.4 databases by class are given in the following
table.

=============================  ======  =====  =======
Class                          800MHz  1 GHz  4 lanes
=============================  ======  =====  =======
scan link, one leaf            15      30     16
scan link, one branch          116     134    173
scan link, across branches     2,365   2,619  3,422
gated to gated                 172     58     190
free to gated, gated to free   329     307    255
free to free                   44      7      2
crossing clk and cfg_clk       317     361    335
SRAM pin                       774     299    219
port                           709     592    848
scan enable, lockup latch      14      12     11
total                          4,855   4,419  5,471
=============================  ======  =====  =======

Scan links between branches took half of the buffers or more. Their mean
requirement at FF in the 800 MHz build is 49.9 ps (skew 1.1, spread 7.0,
derate 8.8, uncertainty 10, margin 15, hold time 8.0) against 39.5 ps of
clock-to-output and 0.3 ps of wire: a link has no data delay, and its clock
paths share only the tree's top, so the derate on the rest falls on the link.
A link within one leaf needs 32.2 ps and rarely got a buffer. The crossing
between the clocks needed 179.5 ps, because ``cfg_clk`` reached its flops at
some 35 ps at FF against some 165 ps for ``clk``, and took six buffers a path.
The SRAM class carries the macros' 50 ps hold time. Functional paths between
gated banks (class "gated to gated", 172 buffers) needed 50.9 ps against 38.9
ps of clock-to-output and 13.2 ps of logic.

2.2 Tree
--------

``make tree-levels`` reads the tree of ``clk`` by level and reproduces sign-off's
mean register arrival (the midpoint of early and late arrival of every register
clock pin, gates and SRAMs left out) to within 0.06 ps on sign-off's own
parasitics and 1 to 3 ps on the flow's. In 1.4 the 800 MHz tree had 8 levels,
the grade's 8 and the derivative's 11. The gates stood at levels 5 to 7, with
a root buffer and a leaf level below each (60 to 80 ps), and the free flops
were delayed to match (7.0 levels against 7.8 to 8.0 for gated flops). No unit
moved the mean by more than 1.5 ps: the mean is the tree's depth.

2.3 Banks left as multiplexers
------------------------------

Synthesis gates a register only when it reaches the gating step as an
enable-only flop. Every one of the 3,595 gated bits of the 800 MHz build was
such a flop, and every one of the 5,154 bits that carried a synchronous reset
beside its enable stayed a flop with a multiplexer. The tool folds the reset
into the enable for some banks of the whole block and not for others, and did
so for all of them when a unit was synthesized alone. No setting changed that
(reset inputs named, register policy, polarity, bank sizes, exceptions,
unknown handling). The banks and their outcome are listed in the specification,
section 7.1.

2.4 Utilization to expect
-------------------------

The rows of the frozen outline are 13,678 um2 (three lanes) and 16,620 um2
(four). Some 2,500 fewer hold buffers (0.083 um2 each on average) and some
4,400 fewer multiplexer bits would take 0.2 and about 0.5 points, and the
smaller synthesized netlist more: the release's placed utilization was
expected at 48 to 49% and its routed figure near 50%, under the band's floor
of 50%. The specification now states how a base in the frozen outline is
checked (section 9.2).

3 Fixes at the causes
=====================

3.1 Banks without a reset
-------------------------

The data banks that are read only under a valid bit lost their reset (lane
prefetch data, queue read beat, multiply, align and result stages, the
rounder's five stages and the compare stage), and synthesis gated every one of
them. The lane's sum keeps its reset, which is its start value, the tag list's
7-bit rows stay below the 8-bit bank size, and ingest's beat record shares its
enable with state that needs the reset. The RTL was compared with release
1.4's cycle for cycle at every valid bit (``make rtl-compare``, reference
e351fa0): 36 of 36 runs equal, the 12 bench runs and 6 random runs of 50,000
cycles at three and at four lanes. The locked bench passed 16 of 16, and the
four-state check passes at three and four lanes once it leaves the banks
without a reset out of its count (its bad input still fails on 18 errors).
``vrd_data`` between verdicts is now defined as in the interface document,
section 4.

With gates of at most 64 bits, the 800 MHz build's synthesis gates 8,147 of
9,145 bits behind 164 gates (1.4: 3,595 bits, 79 gates) and gives 37,070 cells
against 41,315.

3.2 Scan order after the tree
-----------------------------

The chains are stitched again in the clock tree stage, after the tree and the
memory clock buffers and before hold repair: branch by branch (the nearest
gate above a flop, or the free tree), leaf by leaf within a branch, nearest
first, cut into 16 chains of equal length, with a lockup latch clocked by the
launching leaf where a chain passes to another branch. The ``cfg_clk`` segment
and its latch stay at the head of chain 0. The 800 MHz build has 165 branches,
541 leaves and 164 new latches. Scan links across branches need no hold buffer
any more, and only 24 links within a branch do. The chain list of the
placement stitch is kept for the placed-design check. Two faults of the first
version were found on the way: the old end inverter of a chain, which repair
had merged with an equal inverter in front of a queue's write data, was
destroyed and left that pin undriven (the gate-level workload failed on it),
and a new end inverter could not take the old one's name. Both are fixed, and
sign-off's structure check and the scan shift check pass.

3.3 Crossing and memories
-------------------------

A chain of BUFx2 cells at the ``cfg_clk`` root brings that tree's mean arrival
within 10 ps of ``clk``'s, stopping at the first corner that it reaches (11 to
13 cells). The flow now repairs both directions of the crossing for hold, as
the in-phase shift needs. The crossing's buffers fell from 317 to 59 in the
800 MHz build. ``scan_en`` itself is left out of the flow's timing after the
tree (both sign-off modes hold it constant): against the functional port
budget it had failed the grade's lane gate checks by 45 ps and the crossing
into the ``cfg_clk`` flops, and had blocked hold repair there.

The memory clock buffers were meant to hang one level above a register leaf.
The search for leaves also took the input nets of clock gates, which sit high
in the tree, so some memories hung on the root and were clocked 143 ps ahead
of their readers. Gates are no leaves now, and the buffers hang two levels
above a register leaf, so a memory is clocked ahead of the flops that write
it, where its 50 ps hold time lies.

3.4 Tree
--------

Gates take at most 64 bits, which one or two leaves serve, and the leaves take
at most 40 pins at a slew aim of 55 ps at SS. In the 800 MHz build the tree
went from 10 levels (with 128-bit gates and the default leaves) to 9, and the
mean arrival on the flow's parasitics from 374.5 to 303.9 ps.

3.5 Leakage
-----------

Repair sizes for its 80 ps aim on the clock tree stage's estimates, and the
routed paths came out better (flow setup +103 to +123 ps after routing). The
final stage returns an LVT cell to its RVT twin where every path through it
keeps 120 ps at SS on the routed parasitics. The twins share footprint and
pins, so the wires stand. The swap took 970 of 2,206 LVT cells in the 800 MHz
build, 5,268 of 6,665 in the grade and 3,248 of 4,863 in the derivative. It
left the worst slack of the 800 MHz build and the grade within 0.4 ps, and
took the derivative's from +122.5 to +119.5 ps, the only margin above 120 ps
that it spends.

4 Attempts at the mean arrival
==============================

The attempts and their figures (800 MHz build unless named, flow parasitics,
mean register arrival of ``clk`` at SS) are given in the following table.

==================================================  ========  ======  ===========
Attempt                                             Arrival   Levels  Outcome
==================================================  ========  ======  ===========
128-bit gates, default leaves                       374.5     10      start
Leaf slew aim 55 ps                                 401.5     10      rejected
Buffer spacing 80 um                                382.3     10      rejected
Leaves of at most 40 pins, slew aim 55 ps           337.9     8       kept
Leaves of 30 or 20 pins                             390.1     11      rejected
Leaves of 40 pins, slew aim 70 ps                   327.6     8       rejected
Gates moved to their banks' centre                  343.2     9       rejected
64-bit gates and leaves of 40 pins                  303.9     9       kept
Gates driving their banks, tree stopped at gates    383.4     5       rejected
BUFx16f root and trunk                              347.8     9       rejected
No BUFx4 in the tree                                378.8     9       rejected
Skew limit 70 ps                                    314.6     9       rejected
Grade: default leaves, 64-bit gates                 336.1     10      rejected
Grade: leaves of 40 pins, no slew aim               329.4     9       not taken
==================================================  ========  ======  ===========

The tree's depth sets the mean: no unit moves it by more than 1.5 ps, and
free, singly gated and doubly gated flops lie within 4 ps of each other. With
gates at most 64 bits wide the root buffer below each gate is gone. Stopping
the tree at the gates (each gate sized to drive its bank) removed the leaf
level too, but the tree builder then left the gated nets unbalanced: slews of
up to 274 ps at registers and 12,988 hold buffers. The trunk from the west-edge
port changes from run to run by up to 50 ps at its second level, which no
setting held. The mean stays over its target in every build and is listed as
pending with its cause.

5 Results
=========

Each build was signed off from a clean checkout of commit 1ea92ff with an
empty build folder (``make signoff``, ``make signoff-1ghz`` and ``make
signoff-4lane``, each with ``SIGNOFF_FLAGS=--record``). All three ended
SIGNOFF PASS with 29 checks passed (frozen, antenna, levels, faults and
record not applicable), and the eight own checks passed in each. The
release bars of the 800 MHz block then passed on the same build at commit
dc64012 (``--release``: SIGNOFF PASS, 30 passed, the record 20 of 20). The hold
buffers, latches and leakage are the project's reports on the same layouts
(the flow's final databases, byte-equal in DEF to those of the sign-off
runs). The figures of release 1.4 and 1.5 are given in the following table,
with the targets of 1.5. Figures at an SRAM are estimates.

=============================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                         800 MHz     800 MHz     1 GHz       1 GHz       4 lanes     4 lanes
                               1.4         1.5         1.4         1.5         1.4         1.5
=============================  ==========  ==========  ==========  ==========  ==========  ==========
Hold buffers                   4,855       1,524       4,419       2,399       5,471       2,698
  target, at most              2,360                   2,931                   2,921
Lockup latches                 1           165         1           164         1           197
Placed cells (sign-off)        49,581      41,584      50,103      44,074      60,683      51,237
  target, at most              48,683                  50,605                  58,907
Cell leakage SS (uW)           102.0       85.4        244.8       192.9       137.8       105.1
  target, at most              119.1                   272.6                   126.3
Cell leakage FF, TT (uW)       5.4, 8.0    4.5, 6.5    18.3, 29.1  15.2, 23.4  7.4, 11.3   5.5, 7.9
LVT / SLVT cells               -           1,236 / 0   -           1,571 /     -           1,291 / 0
                                                                   1,959
Mean arrival ``clk`` SS (ps)   331.8       304.5       286.6       356.7       374.9       361.5
  target, at most              300.5                   316.1                   348.9
Mean arrival ``cfg_clk`` SS    72.6        331.0       76.4        377.1       125.1       379.6
Tree levels                    8           9           8           10          11          11
Setup SS (ps)                  +107.8      +114.8      +68.4       +108.6      +125.7      +126.4
  target, at least             +87.8                   +48.4                   +105.7
Hold func SS / FF (ps)         +27.1 /     +21.1 /     +23.0 /     +32.9 /     +22.9 /     +39.4 /
                               +11.9       +10.0       +6.6        +9.0        +11.9       +12.1
Hold shift SS / FF (ps)        +27.1 /     +21.1 /     +23.0 /     +30.3 /     +22.9 /     +34.7 /
                               +11.9       +9.8        +6.6        +9.0        +11.9       +11.2
Cell power workload TT (mW)    14.82       12.06       18.48       15.94       15.53       13.63
Cell power idle TT (mW)        2.55        1.74        3.24        2.30        2.81        1.99
Gates, inferred and lane       79 + 3      161 + 3     79 + 3      161 + 3     91 + 4      192 + 4
Utilization placed, routed     51.2, 55.2  48.2, 50.3  52.1, 56.1  48.9, 52.3  51.4, 55.4  47.7, 50.9
  (% of rows, with taps)
Accumulate, worst lane (ps)    +111.1      +119.0      +112.2      +119.9      +116.4      +119.7
Static drop, worse rail        1.83 %      1.83 %      2.14 %      2.14 %      1.85 %      1.85 %
=============================  ==========  ==========  ==========  ==========  ==========  ==========

Every target of section 3 of the plan is met except the mean arrival of
``clk``, which misses by 4.0 ps in the release, 40.6 ps in the grade and 12.6
ps in the derivative. The grade's tree went from 8 levels in 1.4 to 10, with
two of its three lane gates a level lower than in the release, so its mean
rose 70 ps over 1.4's. The three misses stand in ``signoff/pending`` under the
project's own keys with these figures. ``cfg_clk``'s mean arrival now lies
beside ``clk``'s, which the parent must follow (``doc/integration.rst``,
section 15).

The hold buffers by class after the work are given in the following table.

=============================  ======  =====  =======
Class                          800MHz  1 GHz  4 lanes
=============================  ======  =====  =======
scan link, one leaf            2       16     13
scan link, one branch          22      12     32
scan link, across branches     0       0      0
gated to gated                 699     703    846
free to gated, gated to free   76      31     1
free to free                   1       5      1
crossing clk and cfg_clk       59      80     72
SRAM pin                       178     533    795
port                           486     1,016  935
lockup latch                   1       3      3
total                          1,524   2,399  2,698
=============================  ======  =====  =======

Paths between gated banks are now the largest class after the ports. They
grew with the number of gates (from 172 to 699 in the release), because
consecutive stages now sit behind gates of their own, and the gates of two
stages still meet near the tree's top. The derivative's log is clocked
15 ps after the flops that write it, and its write data takes 620 buffers;
in the release and the grade the memories are clocked 10 to 19 ps ahead of
their writers, and the grade's queue and log write data take 476 buffers.

The utilization is below the band's floor of 50% at placement in every build
and at 50.3 to 52.3% when routed. The floorplan check and the own utilization
check accept it in the frozen outline, and fail on an abstract one site
wider (``make check-floorplan-bad-outline``, ``make check-bad-utilization``).

6 Mutants and equivalence
=========================

Sign-off drew the mutants anew on the 1.5 RTL. The release and the grade
catch 26 of 30 in the draw and 19 of 20 in control logic, the derivative 26
of 30 and 18 of 20, the bars of release 1.4. The survivors are those of 1.4:
the queue-room term of the lane choice (two), the core reset of the lane
gates, the subnormal bound of the unverified rule and bit 27 of a verdict
counter. In the derivative, mutant 108 of the control draw inverts a constant
bit in the shift condition of lane 3's first prefetch entry (``buf_beat``,
``rtl/fpc_lane.sv`` line 517), in the block where release 1.4's survivor 107
lay.
Mutants that hold a stage's load enable at 1 (``in_valid``, ``rnd_valid``,
``pair_valid``) are proved equivalent by sign-off, because their banks are
read only under the same valid bits. Equivalence and the rtl check passed
in every build.

CI (``.ci/run``) passed on a fresh clone of commit dc64012 with an empty HOME
in 11 min 30 s, with the release sign-off of the 800 MHz block running beside
it. It now also runs the floorplan check against an abstract one site wider
than the frozen one, which fails as planned.

7 Not done or not checked
=========================

* The mean arrival of ``clk`` misses its target in all three builds (section
  4); the tree's trunk varies by up to 50 ps from run to run and was not
  held.
* Gates of consecutive stages were not fed from one buffer next to their
  banks. Moving the gates to their banks' centre made the tree later and the
  hold buffers more, so the class of paths between gated banks was left to
  repair.
* The 15 ps hold margin was kept. The flow's final hold slack lay 0.3 to 1.3
  ps under sign-off's in release 1.4, but repair happens on the clock tree
  and global route estimates, and the final hold slack at FF came out 1.6 to
  6.2 ps under the margin in 1.5 (13.4, 8.8 and 11.4 ps), so the margin is
  what covers that difference.
* The derivative's prefetch mutant 108 survives every bench run. One reading,
  that the inverted constant sends the first entry's beat down the shift
  branch in every cycle without a shift, was tried as the same change by hand
  in a copy of lane 3's RTL: the bench fails on it (runs isolated and
  workload, a result mismatch on the first dot product). Mutant 108 is
  therefore some other change in that multiplexer tree, for instance one that
  reaches only the second entry, which the shift branch leaves as it is. It
  was not traced to the end, so it is neither shown equivalent nor caught by
  an extra bench.
* The typical-only SRAM views, the DRC window draw, the metal-only LVS, the
  missing antenna rules and the random points of the rtl check are as in
  release 1.4.
