.. ---------------------------------------------------------------------------
.. 14_clock_structure.rst : clock structure from the floorplan, release 1.6
.. ---------------------------------------------------------------------------

==================================================
Run 14: clock structure from the floorplan, 1.6
==================================================

1 Design
========

Release 1.6 takes out of the ``clk`` tree the levels that the tree builder
put behind every clock gate, lets the gates drive their subtrees, sizes each
leaf and gate by its load, and pads the branches that arrive early to the
median register arrival (``doc/layout.rst``, section 4.4). The RTL, ports, pins, outline and limits
are release 1.5's, and release 1.5 stays rebuildable from commit 1ea92ff.
The plan's designed trunk was tried once and not adopted (section 4).

2 Release 1.5 rebuilt
=====================

The three 1.5 layouts were built again from an empty build folder at commit
ea99c70, whose flow, constraints and RTL equal 1ea92ff's. Sign-off's timing,
electrical and clock groups (``make quick-signoff``) give the 1.5 figures
exactly, as the following table shows.

=================================  ===========  ===========  ===========
Figure (quick sign-off, SS)        800 MHz      1 GHz        Four lanes
=================================  ===========  ===========  ===========
Setup, functional mode             +114.8 ps    +108.6 ps    +126.4 ps
Mean arrival of ``clk``            304.5 ps     356.7 ps     361.5 ps
Mean arrival of ``cfg_clk``        331.0 ps     377.1 ps     379.6 ps
Mean arrival of ``clk`` at FF      160.1 ps     187.7 ps     191.8 ps
Mean arrival of ``cfg_clk`` at FF  167.3 ps     190.3 ps     191.9 ps
Final hold at FF (flow)            13.4 ps      8.8 ps       11.4 ps
=================================  ===========  ===========  ===========

The trunk therefore does not move between two builds of the same inputs.
Its run-to-run difference of up to 50 ps in run 13 came from changed inputs,
and the pair of builds that differ by a change the trunk should not see was
not made in this run.

2.1 Arrival by class and level
------------------------------

``make tree-levels`` now gives each class of register (free, behind one
gate, behind two gates) level by level, with cell and wire delay, and the
port and crossing registers against the mean. The depths and the port
figures of the rebuilt 1.5 databases are given in the following table (ps,
SS and FF, sign-off's mean in parentheses).

==========  ============  =============  ============  =====================  ==============
Build       Depth, free,  clk mean, SS   cfg_clk less  Port registers (228),  Crossing (62),
            1, 2 gates    (sign-off)     clk, SS / FF  mean and range, SS     mean, SS / FF
==========  ============  =============  ============  =====================  ==============
800 MHz     7 / 9 / 9     303.9 (304.5)  +29.3 / +8.6  -9.8, -22.5 to +7.1    -17.3 / -3.0
1 GHz       10 / 10 / 10  355.8 (356.7)  +24.3 / +5.0  +13.7, -11.7 to +29.9  -5.8 / +2.1
Four lanes  10 / 11 / 11  360.6 (361.5)  +21.1 / +1.9  +6.7, -17.5 to +42.5   -4.6 / +0.5
==========  ============  =============  ============  =====================  ==============

Each level costs 28 to 44 ps of cell delay at SS (13 to 24 ps at FF), and
the wires add 22 to 37 ps over a whole path, mostly on the port wire and the
root's spine. The number of levels therefore sets the mean. In the release
the gated classes are two levels deeper than the free one (the lane gate at
level 3, the bank gates at levels 6 and 7). In the grade the free tree
itself is 10 levels deep and the free registers are the latest class
(362.6 ps), so sizing the lane gates alone cannot bring the grade to its
target. The ingest's stream input registers sit at level 10 in the grade
and the derivative, 29.9 and 42.5 ps after the mean. ``cfg_clk`` lies 21 to
29 ps after ``clk`` at SS, because its delay chain stops at the FF corner.

2.2 Hold buffers by unit
------------------------

``make hold-classes`` now gives each chain the unit of its capture
register. The class between gated banks at FF is split in the following
table.

==========  =====  ======  ======  ======  ======  ======  =======  ==========  =======
Build       Total  ingest  lane 0  lane 1  lane 2  lane 3  rounder  retirement  compare
==========  =====  ======  ======  ======  ======  ======  =======  ==========  =======
800 MHz     699    162     22      41      12              419      37          6
1 GHz       703    45      6       58      25              547      0           22
Four lanes  846    61      25      85      90      106     474      0           5
==========  =====  ======  ======  ======  ======  ======  =======  ==========  =======

The rounder captures 56 to 78% of the class in every build, and the lanes
only 75 to 306 buffers. The plan's estimate of some 440 buffers inside the
lanes does not hold: the five rounder stages' gates, fed from one buffer
beside their banks, are where the class can be halved.

2.3 Memory clock lead
---------------------

``make memory-lead`` gives each SRAM clock pin's lead over its writers with
the terms of hold at its pins (estimates, typical-only SRAM views). The
ranges over the macros are given in the following table.

==========  ===============  ===============  =====================
Build       Lead, SS (ps)    Lead, FF (ps)    Worst hold at FF (ps)
==========  ===============  ===============  =====================
800 MHz     +39.5 to +84.6   +12.3 to +43.8   25.1 to 40.5
1 GHz       +22.1 to +57.8   +10.1 to +30.7   17.1 to 27.1
Four lanes  -8.3 to +74.1    -14.8 to +39.1   19.5 to 35.2
==========  ===============  ===============  =====================

Every macro pin holds the 15 ps margin at FF. The derivative's mismatch log
is clocked after its writers (-14.8 ps at FF) and lane 2's queue by 4.1 ps,
both covered by 78 and 85 ps of data delay.

3 First probes of the lane gates
================================

Three clock tree builds were made on the release's placed database, each
followed by the mean arrival of ``clk`` at the registers with placement
parasitics (the clock stage's estimate, not sign-off's figure).

=====  ==========================================  ===========  ===========  ==============
Probe  Change                                      Mean, SS     Mean, FF     Tree latency
=====  ==========================================  ===========  ===========  ==============
e0     none (release 1.5's tree)                   316.0 ps     166.0 ps     312 to 348 ps
e1     lane gates ICGx4, builder unchanged         340.0 ps     174.0 ps     334 to 371 ps
e2     lane gates ICGx4, their nets left unbuilt   825.7 ps     471.9 ps     442 to 915 ps
=====  ==========================================  ===========  ===========  ==============

A larger lane gate alone made the tree 24 ps later, because the builder
still clusters the gate's loads under buffers and balances the rest of the
tree to the later branch. Leaving the lane gates' output nets to the gate
alone (``-clk_nets`` without them) left every register that hangs directly
on a lane gate unbuffered, with slews up to 2.2 ns, and the trees built on
the listed nets were not balanced against each other (skew 473 ps). A lane
gate's net holds registers as well as stage gates, so sizing the gate to
drive its stage gates needs that net split first: the stage gates on the
gate's own net, its registers behind a buffer of their own. That split and
the trunk were not built in this run.

4 Clock stage attempts
======================

Each attempt below was a clock stage built on the placed database of its
build, judged by the mean arrival of ``clk`` with placement parasitics, the
hold buffers that the stage's repair inserted and the cells on clock nets
(buffers, gates, pads, the SRAM buffers and the ``cfg_clk`` chain). The
figures are the stage's estimates, not sign-off's.

==========  ================================================  ========  =========  ============  ===========
Attempt     Change                                            Build     Mean, SS   Hold buffers  Clock cells
==========  ================================================  ========  =========  ============  ===========
e0          release 1.5's stage                               800 MHz   320.4 ps   929           962
                                                              1 GHz     378.7 ps   1,479         1,214
                                                              4 lanes   378.6 ps   1,966         1,647
p1          gate subtrees first, root buffer behind each      800 MHz   273.5 ps   1,839         914
            gate removed, top built on the gates
q1          p1, early branches padded to the median           800 MHz   282.3 ps   1,101         1,034
                                                              1 GHz     278.2 ps   1,485         1,268
                                                              4 lanes   303.4 ps   1,292         1,480
q2          q1, top with a BUFx24 root and BUFx16f cells      800 MHz   280.8 ps   917           1,089
q4          q2, padded to the 65th percentile                 800 MHz   289.9 ps   939           1,151
r1          q2, every lone buffer behind a gate removed       800 MHz   268.7 ps   925           1,051
                                                              1 GHz     273.1 ps   894           1,247
                                                              4 lanes   349.1 ps   1,732         1,343
t1          r1, a trunk with one tap per unit                 800 MHz   295.4 ps   1,438         1,129
                                                              4 lanes   314.2 ps   1,831         1,497
r3          r1, a lone leaf buffer kept (release 1.6)         800 MHz   269.9 ps   1,069         1,038
                                                              1 GHz     275.9 ps   1,079         1,229
                                                              4 lanes   271.1 ps   1,150         1,408
==========  ================================================  ========  =========  ============  ===========

The levels behind the gates were the cause of the late mean. In e0 a lane
register sat eight levels deep, of which the lane gate (34 ps), the BUFx12f
that the builder put behind it (38 ps), the bank gate (29 ps) and the
BUFx12f behind that (37 ps) came on top of the free tree, while the free
branches carried single-fanout buffers of 29 to 51 ps to match them. Building
each gate's subtree first and letting the gate drive it (p1) took 47 ps off
the mean, but the builder then built the top over the gates without counting
the time behind them, and the registers lay from 190 to 325 ps (skew 130 ps)
with twice the hold buffers. Padding each early group (a bank behind its
gate, or the registers of one leaf) with BUFx4 cells up to the median (q1)
brought the hold buffers back near e0's. A stronger top (q2) spent fewer hold
buffers again. Padding to a higher percentile (q4) cost mean arrival and
cells and saved no hold buffers.

Removing every lone buffer behind a gate (r1) also removed leaf buffers, so
that a BUFx12f-sized gate drove up to 40 register pins. The first routed
layouts of q2 and r1 failed sign-off's slew limit of 60 ps at 35 and 37
register clock pins at TT (61.2 and 69.2 ps) in the release and the grade,
so r3 keeps a lone buffer that drives registers. The derivative's top moved
from 202-353 ps to 255-407 ps between two runs of r1's inputs that differ
only in which lone buffers were removed: the builder chose a different root
site (48 um from the pin against 17 um).

A designed trunk (t1) was tried once: a BUFx24 root at the pin and one
BUFx16f tap per unit at the centroid of the unit's top-level sinks (gates
and free registers), the builder building each tap's tree on its own. It
made the mean 25 ps later and the hold buffers 35% more than r3, because each
tap's tree was built against no other, and the 391 sinks of the ingest tap,
the largest, came out eight levels deep against six to seven elsewhere. The trunk therefore stays
with the builder, and the designed trunk of the plan is not built
(section 8).

5 Sign-off of the 1.6 layouts
=============================

The flow of section 4's attempt r3 was signed off from clean checkouts of
commit 6f7a72a (``make signoff``, ``make signoff-1ghz`` and ``make
signoff-4lane``, each with ``SIGNOFF_FLAGS=--record``). All three ended
SIGNOFF FAIL with 28 checks passed and one failed: the goal on cell power at
the workload, now release 1.5's figure. Every other check passed, the lock,
the rebuilt views, timing in both modes, clocks, port skew, electrical
limits, DRC, LVS, equivalence, the bench, gate-level runs and mutants
included. The gates that replace a BUFx12f were ICGx8DC there, with 5.9 fF
on the clock pin against 2.2 fF for ICGx1 to ICGx5. Commit aaf53b7 makes
them ICGx5, and sign-off's power check on those layouts (``signoff run
--only power,electrical``) still reads cell power over the goals. The figures
are given in the following table.

==================================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
Figure                              800 MHz      800 MHz      800 MHz      1 GHz        1 GHz        1 GHz        4 lanes      4 lanes      4 lanes
                                    1.5          ICGx8DC      ICGx5        1.5          ICGx8DC      ICGx5        1.5          ICGx8DC      ICGx5
==================================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
Mean arrival of clk, SS (ps)        304.5        254.2        284.6        356.7        259.1        273.4        361.5        252.5        277.7
Setup at SS (ps)                    +114.8       +126.9       +114.4       +108.6       +99.8        +91.6        +126.4       +103.9       +116.9
Hold, worst (ps)                    +9.8         +14.4        +14.0        +9.0         +10.1        +7.4         +11.2        +11.0        +6.7
Placed cells                        41,584       41,994       41,607       44,074       43,154       43,091       51,237       50,059       50,146
Clock power (mW)                    -            4.10         3.81         -            5.73         5.38         -            4.60         4.36
Cell power at the workload (mW)     12.06        13.16        12.83        15.94        17.14        16.73        13.63        14.40        14.15
==================================  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========

Release 1.5's clock power was not recorded, and its layouts were not kept,
so the clock power before cannot be given. The ICGx5 sign-offs of the
three builds ended SIGNOFF FAIL on the cell power goal alone, with
28 checks passed. The release's own checks
passed except idle power, 1.77 mW against the bound of 1.74 mW. The mean
arrival misses its second target in the grade, which lies 11.2 ps under the
release's against at most 10 ps, and the release places 23 cells more than
1.5. With sequential power at 5.69,
7.05 and 6.04 mW and combinational power at 3.34, 4.31 and 3.75 mW in the
ICGx5 layouts, the rise of 0.5 to 0.8 mW over 1.5 lies in the tree: the
padding buffers (121 to 275), the BUFx24 root and BUFx16f cells of the top,
and the leaf buffers that the padding splits off. The cell power goal is
missed in every build after two attempts (ICGx8DC, ICGx5). Padding with
smaller cells and a top without the BUFx16f cells are the next attempts;
neither was made.

5.1 Hold buffers by class and unit
----------------------------------

``make hold-classes`` on the ICGx5 layouts gives 1,524, 1,638 and 1,914 hold
buffers at FF against 1,524, 2,399 and 2,698 in 1.5. The class between gated
banks is split by unit in the following table, 1.5's totals from section 2.2
beside them.

==========  ============  ======  ======  ======  ======  ======  =======  ==========  =======
Build       Total         ingest  lane 0  lane 1  lane 2  lane 3  rounder  retirement  compare
==========  ============  ======  ======  ======  ======  ======  =======  ==========  =======
800 MHz     699 -> 665    130     101     88      138             153      0           55
1 GHz       703 -> 973    236     57      308     123             194      0           55
Four lanes  846 -> 1,123  324     32      81      182     152     311      37          4
==========  ============  ======  ======  ======  ======  ======  =======  ==========  =======

The rounder's share fell in every build (419, 547 and 474 before), because
its stage gates now drive their banks directly and the banks were padded to
one median. The lanes' and ingest's shares rose. A lane gate's subtree was
built with its stage gates as sinks, and the lone buffers removed behind the
stage gates made those banks earlier by one or two levels. Padding in whole
25 ps steps to the median then left the banks up to 12 ps apart, where hold
between consecutive stages needs them within a few ps. The class misses its
target of half of 1.5's in every build. A finer padding step, or padding
against the launching bank rather than the median, are the next attempts;
neither was made. The SRAM pin class fell to 198, 156 and 285 buffers
(1.5: 178, 533 and 795).

5.2 Memory lead
---------------

``make memory-lead`` on the ICGx5 layouts gives the ranges over the macros
in the following table (estimates, typical-only SRAM views).

==========  ===============  ===============  =====================
Build       Lead, SS (ps)    Lead, FF (ps)    Hold slack at FF (ps)
==========  ===============  ===============  =====================
800 MHz     +22.1 to +81.4   +12.9 to +37.2   19.1 to 53.8
1 GHz       +17.2 to +95.4   +8.7 to +49.6    17.4 to 61.9
Four lanes  +28.6 to +90.3   +14.2 to +50.9   17.8 to 62.3
==========  ===============  ===============  =====================

Every macro is clocked ahead of its writers at both corners, the
derivative's mismatch log included (-14.8 ps at FF in 1.5), and every macro
pin holds the 15 ps margin at FF.

5.3 Accumulate clock terms
--------------------------

``make accumulate-report`` gives each lane's worst accumulate path with its
launch clock, capture clock and pessimism removal at SS, with the flow's
parasitics. The terms of 1.5 and of the ICGx5 layouts are given in the
following table (ps, launch / capture / removal).

==========  =====================  =====================  =====================  =====================
Build       Lane 0                 Lane 1                 Lane 2                 Lane 3
==========  =====================  =====================  =====================  =====================
800 MHz     333.2 / 273.1 / 29.9   336.8 / 276.7 / 30.9   330.2 / 274.9 / 30.1
  1.6       320.5 / 258.0 / 22.7   322.9 / 267.4 / 20.1   309.5 / 252.0 / 22.0
1 GHz       386.5 / 319.9 / 37.7   391.1 / 329.3 / 29.2   383.9 / 322.9 / 37.8
  1.6       311.7 / 249.0 / 28.5   313.4 / 235.2 / 17.8   329.3 / 253.5 / 23.2
Four lanes  388.5 / 326.3 / 35.0   391.8 / 328.2 / 35.4   388.5 / 326.4 / 33.4   399.3 / 330.7 / 33.9
  1.6       320.6 / 266.3 / 27.4   313.0 / 263.3 / 19.6   325.5 / 247.8 / 21.8   310.5 / 261.6 / 25.6
==========  =====================  =====================  =====================  =====================

The launch still comes 49 to 78 ps after the capture, from leaves below the
lane gate, and the structure claims no setup gain. The accumulate slacks are
+120.2, +121.8 and +121.4 ps in the release, +107.0, +107.4 and +102.9 ps in
the grade and +149.7, +149.9, +120.9 and +138.9 ps in the derivative,
against +119.0 to +130.5 ps in 1.5, every lane with no exception. The
accumulate documents in ``doc/`` stay those of the signed-off 1.5 layouts.

5.4 Congestion by layer
-----------------------

``make congestion-report`` routes a copy of the clock stage's database
globally and gives the usage by layer in the window at the inner corner of
the L and over the logic. The figures of the ICGx5 layouts are given in the
following table (window / logic).

==========  =============  =============  =============  =============  =============  =============
Build       M2             M3             M4             M5             M6             M7
==========  =============  =============  =============  =============  =============  =============
800 MHz     64.6 / 57.7%   61.8 / 44.8%   53.5 / 47.7%   65.1 / 44.1%   57.4 / 52.6%   68.4 / 48.5%
1 GHz       60.6 / 57.4%   51.4 / 45.4%   46.2 / 46.8%   54.5 / 44.8%   52.5 / 51.8%   59.5 / 49.7%
Four lanes  62.5 / 57.3%   53.3 / 45.3%   56.6 / 47.7%   46.9 / 44.9%   49.9 / 53.3%   51.8 / 49.5%
==========  =============  =============  =============  =============  =============  =============

M5 and M7 are the busiest layers at the release's inner corner, as in run 06.
The same figures of 1.5 were not measured.

6 Mutant 108 of the derivative
==============================

Sign-off's mutant report reads ``rtl/fpc_lane.sv:517: bit 0 of a constant
inverted in 'if (buf_shift) begin'``. In the lane's netlist the constant is
the select of the multiplexer that enables the write of ``r1_beat`` into
``buf_beat[0]`` (``buf_shift ? 0 : buf_fill_head``). Inverted, a shift loads
``r1_beat`` into entry 0 instead of ``buf_beat[1]``. A shift happens only
with two beats buffered, and then ``r1_beat`` equals ``buf_beat[1]``, since
``r1_beat`` loads only on an issued read and no read is issued with the
buffer full.

``make formal-mutant108`` proves this in three steps on the lane module
(``tests/formal/README.rst``): the mutated netlist equals a copy of the RTL
with line 519 changed to load ``r1_beat`` (4,485 of 4,485 points), a
lock-step equivalence check of the original and that copy leaves only
``buf_beat[0]`` open (4,437 of 4,480 points), and a k-induction with helper
invariants keeps ``buf_beat[0]`` equal. It ran in 2 min 2 s. ``make
formal-mutant108-bad`` runs the steps on two changes that do alter the
lane's outputs, and each fails at its own step. The induction that joins the
three steps, the clock gate modelled as an enable, the block-side
assumptions (reset, the read latency, the bound of ``tl_count``) and the
step from the lane module to the block are argued, not proved. The mutant is
equivalent, and sign-off still lists it as a survivor, since the tool does
not read the proof. The design was not changed.

7 Cell power: the cause and the sized leaves
============================================

7.1 Release 1.5's clock power
-----------------------------

Release 1.5's 800 MHz layout was built again from an empty build folder at
commit 1ea92ff and judged by sign-off's power check alone (``signoff run
--only power``). It gave release 1.5's sign-off figure to the microwatt
(50.189 mW in all, 12.06 mW of cells), so the two trees can be compared
cell by cell. Sign-off's clock group (every cell whose output carries a
clock) is split by cell in the following table, beside the ICGx5 layout of
section 5.

=================  =================  =================
Cell               1.5 (cells, mW)    ICGx5 (cells, mW)
=================  =================  =================
BUFx12f, LVT       -                  600, 2.020
BUFx12f, RVT       199, 1.046         33, 0.347
BUFx8, RVT         106, 0.579         5, 0.035
BUFx6f, RVT        402, 1.086         78, 0.494
BUFx4, RVT         80, 0.205          100, 0.195
BUFx16f, BUFx24    -                  27, 0.254
ICGx5              -                  129, 0.425
ICGx1              164, 0.154         35, 0.033
Clock power        3.072              3.805
Sequential         5.654              5.688
Combinational      3.334              3.338
=================  =================  =================

The whole rise of 0.77 mW lies in the clock group, and 0.6 mW of it in the
leaves behind the gates (``make tree-power``: 2.22 mW behind gates and
0.85 mW free in 1.5, 2.82 and 0.98 mW in the ICGx5 layout). Counting the
cells after each step of the clock stage showed where the LVT BUFx12f cells
come from. After the gate subtrees are built and the lone buffers removed,
the subtrees hold 421 BUFx12f, 190 BUFx6f, 8 BUFx8 and a BUFx4, all RVT. The
builder's second call, which builds the top on the port net, balances the
gated branches against the free ones and resizes the cells below the gates
to do it: after it, 600 LVT BUFx12f drive 5 to 18 register pins each, with
slews near 20 ps where the aim is 48 ps. That made the mean arrival early
and the leaves costly; the padding and the strong top, named as the cause in
section 5, add 0.13 mW. The gates sized to ICGx5 add 0.27 mW over ICGx1.

7.2 Attempts
------------

Each attempt was a release layout from the ICGx5 layout's placed database,
judged by sign-off's power and slack checks (``signoff run --only
power,slack``). Mean arrival is the clock stage's estimate at SS, which lay
17.9 ps above sign-off's in the ICGx5 layout, and where given in brackets the
mean from ``make tree-levels`` on sign-off's SS parasitics of that layout.
Hold buffers are counted in the routed layout.

=======  ===================================================  ==========  ========  ===============  ===========  =======
Attempt  Change                                               Cell power  Clock     Mean, SS         Hold         Setup
                                                              (mW)        (mW)      (ps)             buffers      (ps)
=======  ===================================================  ==========  ========  ===============  ===========  =======
ICGx5    section 5 (sign-off)                                 12.83       3.81      302.5 (284.6)    1,524        +114.4
v1       gate subtrees held while the top is built (RVT),     12.53       3.47      344.3            -            +128.0
         gates sized by load
v2       each gate drives its own leaves (at most 32 pins,    12.09       2.99      368.0            2,609        +124.1
         split by halves of their box), builder's subtrees
         not built
v3       ICGx5 stage, then every leaf sized by load           12.06       3.06      316.7 (298.8)    2,073        +115.0
         (smallest cell with 48 ps at its pins at SS)
v3b      v3 with a 36 ps aim                                  12.20       3.16      316.8            2,091        +116.5
v4       v3, then the gates sized by load                     12.06       3.04      316.8            2,019        +125.3
v4b      v4 with a 36 ps aim                                  12.15       3.13      313.7            2,090        +116.2
v5       v4, padding with BUFx2, split leaves sized           11.91       2.90      313.8            2,152        +124.0
v6       v5, memory clock three levels above the leaf         11.94       2.90      317.4 (297.9)    1,863        +110.2
=======  ===================================================  ==========  ========  ===============  ===========  =======

Holding the builder's subtrees (v1) kept their cells RVT and took 0.30 mW
off, but the gated branches were then slower and the mean came 42 ps later.
Building one level of leaves per gate by script (v2) cut the leaves from 600
to 318 and the clock power below 1.5's, but the top, built over gates whose
subtrees were now short, came out deeper and the mean 66 ps later. Sizing
the leaves after the top is built (v3) keeps the builder's levels and the
top's balance and takes the leaves to the smallest cell that holds the slew
aim: 435 BUFx4, 169 BUFx6f, 52 BUFx12f and 9 BUFx8. The mean rises 14 ps,
still 1.7 ps under the target on sign-off's parasitics. The grade and the
derivative built the same way gave 15.15 and 13.15 mW against 15.94 and
13.63 mW. A sharper aim (v3b, v4b) bought larger leaves and no fewer hold
buffers. With smaller leaves on their outputs, the gates fall to ICGx1 to
ICGx4 in 131 of 164 cases (v4), which saved little, since an ICG's power is
mostly its clock input's. The padding buffers drive one pin each, so BUFx2
serves as well as BUFx4 (v5). v6 is release 1.6.

The sized leaves cost hold buffers. ``make hold-classes`` on v3 gives the
class between gated banks at 1,096 buffers against 665, with the registers'
hold time 4.4 ps higher on average at the slower clock edge, and the SRAM
pin class at 441 against 198, with the memories only 6 ps ahead of their
writers at FF. Hanging the memories' buffers a level higher (v6) took 289
buffers off. The release's hold buffers stay over 1.5's (section 8).

7.3 Own SRAM lead
-----------------

The memory's lead is set by the level at which its buffer taps the tree
(``MEMORY_CLOCK_LEVEL``), not derived term by term as planned. Three levels
above the nearest leaf serve the sized leaves; the write paths into the
macros keep setup margin (section 8).

8 Sign-off of release 1.6
=========================

The flow of attempt v6 (commit 1a40069, views in 6956e25) was signed off from
clean checkouts of commit b8a73d9 with empty build folders (``make signoff``,
``make signoff-1ghz`` and ``make signoff-4lane``, each with
``SIGNOFF_FLAGS=--record`` and ``THREADS=5``). All three ended SIGNOFF PASS
with 29 checks passed (frozen, antenna, levels, faults and record not
applicable), the rebuilt views equal to the committed ones. The own checks
passed in the grade (9 of 9); in the release and the derivative all passed
but idle power (1.797 mW against 1.74 mW, 2.007 mW against 1.99 mW). Hold
buffers, leakage at SS, tree cells and the memory lead come from ``make
hold-classes``, ``make leakage-report``, ``make tree-levels`` and ``make
memory-lead`` on the same builds. The figures against release 1.5 and the
targets of the run are given in the following table; a target that is missed
is marked.

==================================  ===========  ===========  ===========  ===========  ===========  ===========  =====================
Figure                              800 MHz      800 MHz      1 GHz        1 GHz        4 lanes      4 lanes      Target (1.6)
                                    1.5          1.6          1.5          1.6          1.5          1.6
==================================  ===========  ===========  ===========  ===========  ===========  ===========  =====================
Mean arrival of clk, SS (ps)        304.5        297.8        356.7        289.2        361.5        292.0        300.5 / 316.1 /
                                                                                                                  348.9
Mean arrival of clk, FF (ps)        160.1        155.7        187.7        153.7        191.8        155.4        reported
Mean arrival of cfg_clk, SS (ps)    331.0        324.7        377.1        313.4        379.6        301.3        reported
Grade less release, clk, SS (ps)                              +52.2        -8.6                                   within 10
Clock skew of clk, sign-off (ps)    59.0         86.2,        -            105.9        -            89.1         not above 1.5's
                                                 missed
Port skew, sign-off (ps)            22.5         36.1         -            44.4         -            28.5         within sign-off's
Setup at SS (ps)                    +114.8       +110.2       +108.6       +91.9        +126.4       +105.9,      +94.8 / +88.6 /
                                                                                                     missed       +106.4
Hold at SS / FF (ps)                +21.1 /      +32.4 /      +30.3 /      +8.3 /       +34.7 /      +34.5 /      >= 0
                                    +9.8         +9.1         +9.0         +4.0         +11.2        +13.1
Placed cells                        41,584       41,993,      44,074       43,677       51,237       50,730       1.5's at most
                                                 missed
Hold buffers                        1,524        1,863,       2,399        2,230        2,698        2,507        1.5's at most
                                                 missed
Between gated banks                 699          970,         703          1,407,       846          1,576,       half of 1.5's
                                                 missed                    missed                    missed
Tree cells of clk                   945          1,069,       1,194        1,221,       1,627        1,500        1.5's at most
                                                 missed                    missed
Clock power, workload (mW)          3.07         2.90         -            3.62         -            3.20         reported
Cell power, workload (mW)           12.06        11.94        15.94        14.99        13.63        13.03        1.5's at most
Cell power, idle (mW)               1.74         1.797,       2.30         2.201        1.99         2.007,       1.5's at most
                                                 missed                                              missed
Cell leakage at SS (uW)             85.4         85.1         192.9        117.3        105.1        106.3        1.5's + 5 %
Static IR drop                      1.83 %       1.83 %       2.14 %       2.14 %       1.85 %       1.85 %       3 % at most
Sign-off verdict                    PASS         PASS         PASS         PASS         PASS         PASS         PASS
==================================  ===========  ===========  ===========  ===========  ===========  ===========  =====================

The 1.5 clock skew and port skew are those of the rebuilt release (section
2); the grade's and the derivative's 1.5 figures were not kept. The 1.5
clock power is that of section 7.1; the grade's and the derivative's were
not measured. The mean arrival of ``clk`` meets its target in every build,
which closes the three ``clock-arrival`` rows of release 1.5, and the grade
now lies 8.6 ps under the release. The cell power goals hold with 0.12, 0.95
and 0.60 mW to spare.

8.1 Hold buffers by class and unit
----------------------------------

The class between gated banks is split by unit in the following table.

==========  ======  ======  ======  ======  ======  ======  =======  ==========  =======
Build       Total   ingest  lane 0  lane 1  lane 2  lane 3  rounder  retirement  compare
==========  ======  ======  ======  ======  ======  ======  =======  ==========  =======
800 MHz     970     141     163     187     281             176      0           22
1 GHz       1,407   106     112     466     596             49       22          56
Four lanes  1,576   461     51      191     205     232     335      67          34
==========  ======  ======  ======  ======  ======  ======  =======  ==========  =======

The class needs 57 to 59 ps of hold, of which 10 to 15 ps is skew between
the banks and 6 to 7 ps the registers' hold time, against 2.3 ps in the
ICGx5 layouts, whose leaves drove their pins with slews near 20 ps. The
SRAM pin class holds 225, 365 and 146 buffers, the port class 546, 380 and
647, and the crossing class 49, 24 and 34.

8.2 Memory lead
---------------

Every macro is clocked ahead of its writers at FF: by +11.1 to +43.3 ps in
the release, +29.7 to +67.0 ps in the grade and +22.6 to +48.6 ps in the
derivative, with hold slack at the macro pins of 18.3 to 62.9, 27.4 to 88.3
and 19.2 to 62.3 ps (estimates, typical-only SRAM views). The write paths
into the macros keep 190 ps or more of setup at SS in the release.

8.3 Accumulate
--------------

``make accumulate-report`` on the signed-off layouts gives each lane's
accumulate, with no exception, at +111.2, +120.2 and +116.8 ps in the
release, +109.9, +97.5 and +104.9 ps in the grade, and +123.7, +120.5,
+115.2 and +121.8 ps in the derivative (``doc/accumulate_paths.rst`` and its
siblings). Their clock terms on the signed-off layouts are given in the
following table (ps, launch / capture / removal), to set beside section 5.3.

==========  =====================  =====================  =====================  =====================
Build       Lane 0                 Lane 1                 Lane 2                 Lane 3
==========  =====================  =====================  =====================  =====================
800 MHz     328.3 / 251.3 / 22.8   328.4 / 251.0 / 20.0   341.4 / 268.8 / 22.0
1 GHz       340.3 / 241.2 / 28.3   338.5 / 250.1 / 17.7   359.8 / 249.3 / 26.3
Four lanes  306.1 / 256.9 / 27.0   350.2 / 250.4 / 19.6   347.9 / 264.5 / 21.9   342.9 / 269.6 / 18.8
==========  =====================  =====================  =====================  =====================

The launch term is the late arrival and the capture term the early one,
each with the 5% derate, and the removal gives back the part of the tree
that the two paths share. No setup gain is claimed
from the clock structure: the release's worst setup fell by 4.6 ps against
1.5.

8.4 Release run
---------------

``signoff run signoff/fpc.toml --release`` on a second clean build of the
800 MHz block from commit b8a73d9, run at commit b32d780, which holds the
sign-off's record, ended SIGNOFF PASS with 30 passed, the record 20 of 20
within tolerance (45 minutes with ``-j 5``). The project's own pending rows
are not sign-off items.

9 Not done or not checked
=========================

* The designed trunk (a root at the pin and taps at region centroids, fixed
  named cells, equal in the release and the grade) is not built. One
  attempt made the mean later (section 4). The builder's top moves between
  runs: the derivative's root stood 17 um and 48 um from the pin in two runs
  that differ only in which lone buffers were removed.
* The class between gated banks misses half of 1.5's in all three builds,
  and rose again with the sized leaves (section 8.1). Consecutive stages'
  gates were not hung from one buffer, and no attempt aimed at the class.
* Missed in release 1.6 and listed in ``signoff/pending``: the release's
  hold buffers, placed cells, tree cells and clock skew, the grade's tree
  cells, idle power in the release and the derivative, and the derivative's
  setup by 0.5 ps. No second or third attempt was made at any of these.
* No own SRAM lead was derived term by term. The memories' buffers tap the
  tree three levels above the nearest leaf, and the lead is reported
  (``make memory-lead``).
* The trunk's run-to-run pair of builds was not made as planned, and the
  congestion by layer of 1.5 was not measured, only 1.6's.
* The clock structure check runs on the clock stage's database with
  placement parasitics, not on the routed one.
* Release 1.5's clock power was measured on the 800 MHz block only; the
  grade's and the derivative's 1.5 clock power and clock skew were not
  measured.
* The attempts of section 7 were judged on the release alone, except v3,
  whose grade and derivative were also judged by sign-off's power check.
* CI (``.ci/run``) passed on a fresh clone of commit b8a73d9 with an empty
  HOME in 15 min 21 s, with the three sign-offs running beside it, and on
  commit ee51310 in 10 min 51 s with nothing beside it.
