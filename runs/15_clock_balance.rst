.. ---------------------------------------------------------------------------
.. 15_clock_balance.rst : clock balance at the leaves, release 1.7
.. ---------------------------------------------------------------------------

==================================================
Run 15: clock balance at the leaves, 1.7
==================================================

1 Design
========

Release 1.7 keeps release 1.6's RTL, ports, pins, outlines and limits and
changes the clock stage after the tree builder's top is built: the root is
fixed at the pin, single-load buffers of the top are taken out, branch
buffers are sized to the slew aim, and every gated bank and leaf group is
moved toward the register median with a chain rule that keeps a capture
bank no later than its launcher (``doc/layout.rst``, section 4.5). The first
candidate (b7) also enlarged the leaves of late banks and failed the cell
power goal; release 1.7 (p1) keeps every leaf at its load size. Release 1.6
stays rebuildable from commit b8a73d9 and release 1.5 from commit 1ea92ff.

2 Release 1.6 measured
======================

The signed-off 1.6 layouts (sign-off builds of commit b8a73d9) were measured
before any change with the reports added at commits 0eaf939 to 05ec692:
``make chain-report`` (hold chains between gated banks by pair of gates),
``make tree-levels`` (tree cells by kind and the spread of the sinks, on
sign-off's SS parasitics), ``make idle-tree-power`` and ``make path-report``.
Each report fails on its bad input (``chain-report-bad``,
``tree-levels-bad-skew``, ``idle-tree-power-bad``).

2.1 Chains of consecutive gated banks
-------------------------------------

The class between gated banks by unit of the capture bank is given in the
following table, with the buffers that skew alone decides: the chain would
need no buffer at zero skew. Hold figures use each build's final parasitics.

==========  =========  ==========  =========  ==========  ==========  ==========
Unit        800 MHz    800 MHz     1 GHz      1 GHz       4 lanes     4 lanes
            FF, skew   mean skew   FF, skew   mean skew   FF, skew    mean skew
==========  =========  ==========  =========  ==========  ==========  ==========
ingest      141 / 131  13.6        106 / 106  7.8         461 / 364   10.2
lane 0      163 / 163  14.2        112 / 112  14.5        51 / 49     5.5
lane 1      187 / 185  11.5        466 / 462  23.3        191 / 184   12.6
lane 2      281 / 269  13.4        596 / 559  13.3        205 / 201   17.1
lane 3                                                    232 / 232   14.1
rounder     176 / 127  7.0         49 / 33    -4.3        335 / 168   1.9
compare     22 / 22    6.7         56 / 49    5.6         34 / 34     6.2
retirement                         22 / 22    13.5        67 / 67     7.9
total       970 / 897              1,407 /                1,576 /
                                   1,343                  1,299
==========  =========  ==========  =========  ==========  ==========  ==========

Skew decides 92, 95 and 82 % of the class at FF, and every chain at SS. The
largest pairs of the release are a lane's sum bank into its result bank
(capture 27.3 ps after launch at FF, common point the lane gate), the
prefetch buffer's two halves (13.5 to 17.0 ps) and the rounder's input into
its magnitude stage (8.0 ps, common point the top's first branch). The mean
terms of the class at FF are skew 11.9, spread 5.8, derate 8.8, uncertainty
10.0, margin 15.0 and hold time 6.6 ps against clock-to-output 42.3 and data
12.0 ps: with the skew taken out, the average chain needs no buffer. The
registers' hold time decides only the rest, which lies in the rounder and
ingest.

2.2 Clock skew and tree cells
-----------------------------

Sign-off's clock skew is the spread of the ``clk`` register arrivals at SS,
which ``make tree-levels`` reproduces within 0.1 ps. Its extreme pairs and
the tree cells by kind are given in the following table.

==============================  ==================  ==================  ==================
Figure (SS, sign-off)           800 MHz             1 GHz               4 lanes
==============================  ==================  ==================  ==================
Earliest register               retire skid,        rounder magnitude,  lane 1 prefetch,
                                262.6 ps            246.5 ps            253.9 ps
Latest register                 lane 1 multiply,    lane 1 multiply,    lane 1 multiply,
                                348.7 ps            352.4 ps            342.9 ps
Spread (clock skew)             86.1 ps             105.9 ps            89.1 ps
Spread, free / one gate / two   49.2 / 71.5 / 71.3  35.6 / 74.3 / 91.3  54.6 / 72.9 / 89.1
Port registers (228)            35.8 ps             32.3 ps             49.3 ps
Root and top buffers            38                  34                  31
Buffers behind gates            34                  43                  48
Gates                           164                 164                 196
Leaf buffers                    638                 781                 836
Padding in front of gates       27                  31                  92
Padding in front of leaves      140                 140                 265
Split leaves                    22                  22                  25
SRAM clock buffers              6                   6                   7
Tree cells (without padding)    1,069 (880)         1,221 (1,028)       1,500 (1,118)
==============================  ==================  ==================  ==================

The latest register of each build lies behind a lane gate and a stage gate,
whose outputs drove their loads with 95 and 76 ps of slew at SS in the
release.

2.3 Idle clock power and the derivative's setup
-----------------------------------------------

The tree's idle power at TT by kind is given in the following table (mW, the
idle check's 2,000 cycles).

==========================  =======  =======  =======
Kind                        800 MHz  1 GHz    4 lanes
==========================  =======  =======  =======
Leaf buffers                0.369    0.441    0.389
Root and top buffers        0.266    0.294    0.234
SRAM clock buffers          0.106    0.132    0.120
Padding in front of gates   0.040    0.065    0.137
Padding in front of leaves  0.065    0.077    0.119
Gates                       0.021    0.026    0.022
Tree cells                  0.872    1.041    1.027
Free registers, whole       0.903    1.130    0.953
Idle cell power             1.797    2.201    2.007
==========================  =======  =======  =======

The padding in front of gates runs while its gates are shut, 0.040 and 0.137
mW in the release and the derivative. The derivative's worst setup path at
SS on sign-off's parasitics runs from ``u_regs.counter[97]`` to
``u_regs.counter[127]``, both on one leaf net: launch 303.7 ps, capture
252.9 ps, reconvergence credit 50.8 ps, so no skew, uncertainty 40.0 ps,
setup time 31.1 ps and slack +105.9 ps. The 0.5 ps it lacks against its floor
is logic, not clock.

3 The balance, step by step
===========================

The clock stage now reports the mean and range of the ``clk`` register
arrivals after each of its steps, with placement parasitics, and the tree's
buffer count. The release's steps are given in the following table, with
the grade's and the derivative's means beside (ps at SS).

=================================  =================  ==========  =========  =======  =======
Step                               800 MHz range      800 MHz     Buffers    1 GHz    4 lanes
                                                      mean                   mean     mean
=================================  =================  ==========  =========  =======  =======
Top built, root fixed at the pin   186.2 to 335.3     274.0       716        274.6    273.0
Single-load top buffers removed    167.3 to 332.9     271.4       710 (-6)   270.6    269.3
Leaves and gates sized             180.0 to 368.3     286.6       710        285.2    284.9
Branch buffers sized               180.1 to 368.3     287.3       710        284.8    284.3
Banks and groups balanced          273.5 to 341.4     297.0       1,012      300.3    302.5
Memory buffers                     199.8 to 375.7     305.6       1,018      301.2    303.9
=================================  =================  ==========  =========  =======  =======

The budget is therefore paid as follows. Taking out the single-load buffers
saves 2.6, 4.0 and 3.7 ps. Sizing the leaves and gates by load, which release
1.6 introduced for power, costs 15.2, 14.6 and 15.6 ps. The balance raises the
early groups to the median and delays launchers behind their late captures,
and costs 9.7, 15.5 and 18.2 ps. It is paid by the root at the pin, whose
top came out at 274 ps against the 1.6 stage's 289 ps at the same step
(the builder placed 1.6's root 21 um from the pin), and by the 19 ps that the
stage's estimate lies above sign-off's mean. The memories' buffers, hung at
the macros from nets three levels above a leaf, load those nets with the
wire to the macro and add 8.6 ps in the release. The balance added 302, 372
and 516 buffers (delay buffers behind gates and pads in front of leaves)
against release 1.6's 189, 193 and 382 padding buffers, so the tree-cell
figure is not met (section 6).

The late end of the range does not move: the latest banks of each build (a
lane's multiply and result banks behind the lane gate and a stage gate) are
brought forward neither by a fast buffer behind their gate nor by larger
leaves, and the early groups are raised toward them only to the median. The
chain rule therefore leaves a capture bank after its launcher wherever the
launcher is already at the median and the capture is late.

4 Attempts
==========

Each attempt below was a release layout built from release 1.6's placed
database (clock stage, routing and final stage, THREADS 5 or 4), judged by
the clock stage's mean at SS (placement parasitics, the ``cfg_clk`` line)
and, on the final layout, by ``make hold-classes`` at FF: the total and the
classes between gated banks (4d), at ports (8p) and at SRAM pins (8m). The
flow of every attempt but the last was not committed.

=======  =======================================================  ========  ======  =====  =====  =====  ======
Attempt  Change                                                   Mean, SS  Hold    4d     8p     8m     Cells
                                                                  (ps)      total
=======  =======================================================  ========  ======  =====  =====  =====  ======
1.6      release 1.6's stage                                      317.6     1,863   970    546    225    45,104
b1       groups moved to the median at SS by delay buffers        317.6     1,927   857    737    207    45,278
         behind gates and pads, cell by trial, capture no later
         than launcher + 3 ps, three rounds
b2       b1, root fixed at the pin, five rounds                   301.8     1,955   859    767    207    45,282
b3       b2, launchers delayed to their late captures             305.6     1,929   753    664    365    45,297
s1       b3, each lane gate drives its 29 stage gates through     334.8     1,995   -      -      -      46,417
         four group buffers (U3), hold at the clock stage
b4       b3, memory levels counted without pads                   310.1     2,471   805    1,160  324    45,829
b5       b3, memories hung before the balance, branch buffers     313.1     2,310   548    750    795    45,778
         sized by slew, mean after the balance
b6       b5 without branch sizing, single-load top buffers        305.6     3,358   867    402    1,982  46,790
         removed, memories climbing to a 25 ps lead beside the
         tap's driver, input-port groups aimed 10 ps early
b7       b6 with branch sizing and release 1.6's memory           305.6     1,900   890    499    389    45,261
         buffers after the balance (release 1.7)
=======  =======================================================  ========  ======  =====  =====  =====  ======

The balance takes the class between gated banks down in every attempt, most
in b5 (548), and the chain rule holds at SS: the stage's capture lateness
between joined groups falls from 34 to 36 ps before the balance to 3 to 9
ps after it. At FF on the routed layout the class's mean skew is still 10.5
ps in b7. The lanes' stage gates driven through group buffers (s1) loaded
the lane gate with the wire to the groups (104 ps at SS) and made every lane
register later, as U3 foresaw for a lane gate without a strong buffer
behind it. Memories hung before the balance (b5, b6) lost their lead over
the registers that the balance then moved, and their buffers, placed beside
the tap's driver (b6), reached the macros 20 to 65 ps after the registers
at FF through the long wire. Reusing a round's delay buffer in the next
round instead of adding one did not converge (capture lateness 11.7 ps after
five rounds) and was dropped. A rule that moved launchers to the planned,
not the present, arrival of their captures raised every bank in turn (mean
330 to 357 ps after the balance) and was dropped at the clock stage.

4.1 Designed trunk
------------------

Three designed trunks were built on the release, each replacing the
builder's top on a base with the stage gates of s1, and judged against that
base. The top-level sinks (77 gates and 931 free registers) were grouped by
unit in pipeline order into eight taps of 108 to 141 sinks, never cutting a
pair of gates that a hold path within the margin joins, with each lane gate
on a tap of its own in t2 and t4.

=======  ============================================  ========  ======  =====  ==========
Attempt  Trunk                                         Mean, SS  Hold    4d     Tree cells
=======  ============================================  ========  ======  =====  ==========
base     builder's top, root fixed at the pin          334.8     3,048   1,530  1,157
t2       taps by equal sink count, lane taps on the    358.4     2,315   1,236  1,322
         root, the others on one BUFx16f per leg of
         the L, every tap padded to the latest
t3       every tap on the root, tap buffers sized by   404.1     4,612   2,104  1,563
         load, no padding (the shallower trunk)
t4       every tap on the root, lane gates on taps of  368.1     2,942   1,594  1,339
         their own, tap buffers sized by latency,
         then padded to the latest
=======  ============================================  ========  ======  =====  ==========

The lanes set the mean: their 5,250 of 9,078 registers sit 250 to 290 ps
below the lane gate, so padding the other taps up to them puts the mean above
the builder's top, which balances the lane gates against the rest by itself.
Equal sink counts did not give equal depth (two to five levels), since the
builder's depth follows the sinks' spread as well as their count, and a
root driving eleven taps gave 80 to 108 ps of slew at their inputs. No trunk
beats the builder's top on the mean, the hold buffers and the tree cells
together, so the top stays with the builder and the fixed root stays.
t3's hold figure still holds a memory buffer placed on the root net, which a
later run of t4 stopped; t3 was not rebuilt.

5 Hold buffers of the first candidate by class and unit
=======================================================

``make hold-classes`` at FF on the b7 layouts (the flow's parasitics) gives
the classes against release 1.6 in the following table.

==============================  =============  =============  =============
Class                           800 MHz        1 GHz          4 lanes
                                1.6 / 1.7      1.6 / 1.7      1.6 / 1.7
==============================  =============  =============  =============
Between gated banks (4d)        970 / 890      1,407 / 775    1,576 / 1,423
Port (8p)                       546 / 499      380 / 642      647 / 400
SRAM pin (8m)                   225 / 389      365 / 525      146 / 535
Crossing (7)                    49 / 46        24 / 36        34 / 53
All                             1,863 / 1,900  2,230 / 2,079  2,507 / 2,509
==============================  =============  =============  =============

The class between gated banks by unit of the capture bank is given in the
following table (1.7, with 1.6 in brackets).

==========  ==========  ==========  ==========
Unit        800 MHz     1 GHz       4 lanes
==========  ==========  ==========  ==========
ingest      76 (141)    157 (106)   432 (461)
lane 0      96 (163)    48 (112)    87 (51)
lane 1      137 (187)   214 (466)   94 (191)
lane 2      251 (281)   136 (596)   182 (205)
lane 3                              145 (232)
rounder     292 (176)   213 (49)    439 (335)
retirement              0 (22)      41 (67)
compare     38 (22)     7 (56)      3 (34)
==========  ==========  ==========  ==========

The lanes gain most, where the balance brings a lane's sum and prefetch
banks to their captures. The rounder loses: its five stages hang on the
top's branches, a capture stage that is late cannot be brought forward, and
the launchers are delayed by 40 ps a round at most, so its class rose in all
three builds. The chain figures of ``make chain-report`` at FF give the
class's mean skew as 10.5, 10.3 and 8.1 ps against 11.9 ps in release 1.6's
release. The memories' buffers hang three levels above the nearest leaf
counted through the new pads and delay buffers, so they now tap lower in
the tree: the compare log leads its writers by 4.5 ps at SS in the release
and the SRAM pin class rose in every build.

6 Sign-off of the first 1.7 candidate
=====================================

The flow of attempt b7 (commit f19a125, views in 576cae6) was signed off from
clean checkouts of commit 576cae6 with empty build folders (``make
signoff``, ``make signoff-1ghz`` and ``make signoff-4lane``, each with
``SIGNOFF_FLAGS=--record`` and ``THREADS=5``). All three ended SIGNOFF FAIL
with 28 passed: the cell power goal failed in every build, so the own checks
did not run and the candidate is not a release. Its figures against release
1.6 are given in the following table.

==================================  =========  =========  =========  =========  =========  =========
Figure (sign-off)                   800 MHz    800 MHz    1 GHz      1 GHz      4 lanes    4 lanes
                                    1.6        1.7        1.6        1.7        1.6        1.7
==================================  =========  =========  =========  =========  =========  =========
Verdict                             PASS       FAIL       PASS       FAIL       PASS       FAIL
Cell power, workload (mW)           11.94      12.58      14.99      15.97      13.03      13.95
  goal, at most                     12.06      12.06      15.94      15.94      13.63      13.63
Clock power, workload (mW)          2.90       3.59       3.62       4.59       3.20       4.12
Mean arrival of clk, SS (ps)        297.8      286.7      289.2      287.5      292.0      290.2
Mean arrival of clk, FF (ps)        155.7      156.4      153.7      156.2      155.4      158.0
Mean arrival of cfg_clk, SS (ps)    324.7      301.7      313.4      313.9      301.3      301.9
Clock skew of clk (ps)              86.2       74.1       105.9      109.9      89.1       93.8
Port skew (ps)                      36.1       40.7       44.4       38.0       28.5       30.8
Setup at SS (ps)                    +110.2     +109.5     +91.9      +103.9     +105.9     +116.2
Hold at SS / FF (ps)                +32.4 /    +37.0 /    +8.3 /     +37.0 /    +34.5 /    +19.3 /
                                    +9.1       +13.3      +4.0       +14.4      +13.1      +2.9
Placed cells                        41,993     42,150     43,677     43,551     50,730     51,025
==================================  =========  =========  =========  =========  =========  =========

The mean arrival meets its target in every build and the grade lies 0.8 ps
from the release; setup rose in the grade and the derivative; the release's
clock skew fell by 12.1 ps but stays over 59.0 ps. The power run's
instances give the cause of the power miss in the release: the tree's
BUFx12f cells rose from 58 (0.44 mW) to 208 (1.16 mW) and its BUFx4 fell
from 434 to 190, because the balance gave larger leaves to every late bank
that a fast buffer behind its gate did not bring in, and those leaves did
not move the late end of the range (section 3). The delay buffers behind
the gates add 0.38 mW and the pads 0.49 mW against 1.6's 0.36 mW. The own
reports on the same layouts (rebuilt identically at ``THREADS=4``) give the
grade 1,731 SLVT cells and 181.1 uW of cell leakage at SS (117.3 uW in 1.6),
idle tree power of 1.023 and 1.301 mW in the release and the grade against
0.872 and 1.041 mW, and the clock structure check failing its chain rule
(4, 2 and 3 bank pairs over 15 ps at FF on the final databases).

The fix that the figures point to, leaving every leaf at the size of step 4
of ``doc/layout.rst`` section 4.4 and taking the fast cells out of the
balance's list, is attempt p1 (section 7).

7 Leaves kept at their load size (p1)
=====================================

Attempt p1 (commit 3571229) keeps b7's stage and changes the balance alone.
Every leaf keeps the size that step 4 of ``doc/layout.rst`` section 4.4 gave
it by load. A late bank may take a larger gate (ICGx1 to ICGx5) and nothing
else. Delay buffers and pads are chosen from BUFx2 to BUFx5 only, and a pad,
like a delay buffer, is taken out when it overshoots its aim by as much as
the aim. The three layouts were rebuilt from the placed databases
(THREADS 4) and judged with sign-off's power, slack and clock groups
(``signoff run --only power,slack,clocks``, runs p1j_fpc, p1j_fpc_1ghz and
p1j_fpc_4lane). The tree cells at the workload, from those runs' instance
tables, are compared with the first candidate's in the following table
(count and mW).

=========================  ===============  ===============  ===============
Tree cells (mW)            800 MHz          1 GHz            4 lanes
                           b7 / p1          b7 / p1          b7 / p1
=========================  ===============  ===============  ===============
BUFx12f in the tree        224 / 73         164 / 52         264 / 86
                           1.36 / 0.63      1.36 / 0.51      1.37 / 0.67
Delay buffers behind       139 / 65         152 / 92         209 / 137
gates                      0.38 / 0.07      0.39 / 0.11      0.47 / 0.12
Pads in front of leaves    163 / 158        220 / 172        307 / 249
and split leaves           0.49 / 0.38      0.72 / 0.44      0.68 / 0.40
Other tree buffers         492 / 643        701 / 813        656 / 834
                           1.14 / 1.60      1.80 / 2.33      1.36 / 1.74
Cell power (mW)            12.58 / 11.95    15.97 / 15.29    13.95 / 13.10
  goal, at most            12.06            15.94            13.63
=========================  ===============  ===============  ===============

The balance's step now ends at 298.2, 300.4 and 304.3 ps (range 269.3 to
359.4 ps in the release), against b7's 297.0, 300.3 and 302.5 ps. The early
end rises to the median as before and the late end stays at the builder's
latest banks, which the larger gates did not move (a lane's multiply and
result banks behind the lane gate, 359 ps at the stage). Sign-off's clock
skew is therefore 87.3, 110.5 and 109.9 ps, against b7's 74.1, 109.9 and
93.8 ps, and the hold buffers between gated banks 1,001, 1,234 and 1,520
against b7's 890, 775 and 1,423. Cell power lies under every goal, by 0.11,
0.65 and 0.53 mW. The grade's SLVT round at routing still swaps 3,470 cells
(own leakage report: 194.4 uW of cell leakage at SS, 104.0 uW of it SLVT):
one scan output path (``scan_out[14]``, launched by a lane 0 prefetch
register behind two gates at 335 ps against the port reference register's
268 ps) lies at 33.6 ps before the round, under its 60 ps aim, and the
round swaps cells well beyond that path. A trial with a 40 ps aim swapped
3,084 cells and was dropped.

8 Sign-off of release 1.7
=========================

The views of p1 were committed (36912c1), and ``make signoff``, ``make
signoff-1ghz`` and ``make signoff-4lane`` with ``SIGNOFF_FLAGS=--record``
and ``THREADS=5`` ran from clean checkouts of that commit with empty build
folders. All three ended SIGNOFF PASS with 29 passed (frozen, antenna,
levels, faults and record not applicable); the layouts equal those of p1,
and the record is ``runs/signoff.csv`` at commit dece902. The own checks
passed but idle power in the release and the grade and the clock structure
check's chain rule in all three (12, 19 and 11 bank pairs over 15 ps at FF,
worst +25.6, +41.2 and +33.6 ps). The release bars of the 800 MHz block
then ran on the same build at commit dece902, which holds the record
(``signoff run signoff/fpc.toml -j 5 --release``): SIGNOFF PASS, 30
passed, the record 20 of 20.

The figures of release 1.7 against release 1.6 are given in the following
table. Sign-off gives the timing, clock, power and placement figures; the
project's own reports on the same layouts give the rest.

==================================  =========  =========  =========  =========  =========  =========
Figure                              800 MHz    800 MHz    1 GHz      1 GHz      4 lanes    4 lanes
                                    1.6        1.7        1.6        1.7        1.6        1.7
==================================  =========  =========  =========  =========  =========  =========
Mean arrival of clk, SS (ps)        297.8      286.5      289.2      293.7      292.0      295.3
Mean arrival of clk, FF (ps)        155.7      155.1      153.7      158.2      155.4      158.8
Mean arrival of cfg_clk, SS (ps)    324.7      301.5      313.4      313.3      301.3      301.6
cfg_clk delay cells                 -          9          -          10         -          9
Clock skew of clk (ps)              86.2       87.3       105.9      110.5      89.1       109.9
Spread, free / one gate / two       49.2 /     77.8 /     35.6 /     46.7 /     54.6 /     75.9 /
gates (ps)                          71.5 /     87.3 /     74.3 /     101.2 /    72.9 /     110.0 /
                                    71.3       72.4       91.3       91.3       89.1       84.2
Port skew (ps)                      36.1       42.2       44.4       46.4       28.5       36.2
Port registers from the mean, SS    -          -16.7 to   -          -44.2 to   -          -25.8 to
(ps)                                           +48.9                 -1.9                  +40.0
Setup at SS (ps)                    +110.2     +127.2     +91.9      +101.3     +105.9     +108.5
Hold at SS / FF (ps)                +32.4 /    +35.2 /    +8.3 /     +33.1 /    +34.5 /    +29.0 /
                                    +9.1       +14.1      +4.0       +12.3      +13.1      +12.4
Accumulate, worst lane (ps)         -          +120.8     -          +120.0     -          +120.3
Placed cells                        41,993     42,096     43,677     44,089     50,730     50,964
Cell leakage at SS (uW)             85.1       86.5       117.3      194.4      106.3      104.8
Clock power, workload (mW)          2.90       2.97       3.62       3.76       3.20       3.25
Cell power, workload (mW)           11.94      11.95      14.99      15.29      13.03      13.10
Tree power, idle (mW)               0.872      0.875      1.041      1.051      1.027      0.972
Cell power, idle (mW)               1.797      1.800      2.201      2.230      2.007      1.951
==================================  =========  =========  =========  =========  =========  =========

The tree cells of ``clk`` by kind (``make tree-levels``) are given in the
following table.

==============================  =============  =============  =============
Kind                            800 MHz        1 GHz          4 lanes
                                1.6 / 1.7      1.6 / 1.7      1.6 / 1.7
==============================  =============  =============  =============
Root and top buffers            38 / 34        34 / 31        31 / 25
Buffers behind gates            34 / 98        43 / 134       48 / 182
Gates                           164 / 164      164 / 164      196 / 196
Leaf buffers                    638 / 638      781 / 781      836 / 836
Padding in front of gates       27 / 0         31 / 0         92 / 0
Padding in front of leaves      140 / 136      140 / 150      265 / 224
Split leaves                    22 / 22        22 / 22        25 / 25
SRAM clock buffers              6 / 6          6 / 6          7 / 7
Tree cells                      1,069 / 1,098  1,221 / 1,288  1,500 / 1,495
Without padding                 880 / 940      1,028 / 1,116  1,118 / 1,246
==============================  =============  =============  =============

The hold buffers by class at FF (``make hold-classes``, flow parasitics)
are given in the following table.

==============================  =============  =============  =============
Class                           800 MHz        1 GHz          4 lanes
                                1.6 / 1.7      1.6 / 1.7      1.6 / 1.7
==============================  =============  =============  =============
Between gated banks (4d)        970 / 1,001    1,407 / 1,234  1,576 / 1,520
Port (8p)                       546 / 479      380 / 641      647 / 607
SRAM pin (8m)                   225 / 333      365 / 626      146 / 321
Crossing (7)                    49 / 54        24 / 19        34 / 55
All                             1,863 / 1,945  2,230 / 2,590  2,507 / 2,620
==============================  =============  =============  =============

The class between gated banks by unit of the capture bank, with the mean
skew of its chains at FF from ``make chain-report``, is given in the
following table (1.7, with 1.6's buffers in brackets).

==========  =====================  =====================  =====================
Unit        800 MHz                1 GHz                  4 lanes
==========  =====================  =====================  =====================
ingest      118 (141), 17.6 ps     201 (106), 10.4 ps     352 (461)
lane 0      77 (163), 8.8 ps       21 (112), 10.8 ps      49 (51), 6.2 ps
lane 1      144 (187), 14.4 ps     273 (466), 20.5 ps     137 (191), 13.3 ps
lane 2      258 (281), 13.6 ps     384 (596), 8.4 ps      228 (205), 17.1 ps
lane 3                                                    175 (232), 9.6 ps
rounder     362 (176), 6.5 ps      291 (49), 3.4 ps       516 (335), 3.3 ps
retirement                         0 (22)                 42 (67), 0.0 ps
compare     42 (22), 3.5 ps        64 (56), 12.6 ps       21 (34), 10.5 ps
==========  =====================  =====================  =====================

Skew still decides 92, 89 and 75 % of the class. The lanes of the release
and the grade gain, the rounder loses in every build: its stages hang on
the top's branches, and its launchers are delayed toward late captures at
most 40 ps a round. The latest register of the release and the derivative
is a lockup latch on a late leaf (343.7 and 369.7 ps at SS), and the latest
flip-flops are a lane's multiply banks, so the late end that sets the clock
skew is the same as in 1.6. The SRAM pin class doubles, because the
memories' buffers, three levels above the nearest leaf counted through the
pads, tap lower in the balanced tree (the compare log leads its writers by
6.4 ps at FF in the release, from ``make memory-lead``). The 1.7 layouts
carry the accumulate paths of ``doc/accumulate_paths.rst`` and its two
companions, with their clock terms.

9 Not done or not checked
=========================

* The targets missed after the attempts of sections 4 and 7 are listed in
  ``signoff/pending``: clock skew, the class between gated banks and all hold
  buffers, placed cells in all three builds, tree cells and idle power in
  the release and the grade, the grade's cell leakage and the chain rule of
  the own clock structure check.
* The memories' lead was not derived term by term. A climbing buffer (b6)
  failed, and the buffers hang three levels above the leaf as in 1.6.
* The derivative's run-to-run pair was not made with inputs that differ in
  the lone buffers removed: dropping a buffer size from the table removed
  the same 209 buffers, so the inputs did not differ. Two builds of the same
  inputs (the p1 layouts at THREADS 4 and the sign-off builds at THREADS 5)
  are identical, and the root is fixed at the pin by the script.
* The trunk attempts of section 4.1 were built on the base of attempt s1,
  not on b7's or p1's.
* The lane gates that drive their stage gates through one buffer per group
  of consecutive stages (s1) were dropped at the clock stage, so no build
  has that split point.
* The own reports of this section ran on the p1 layouts, which equal the
  sign-off builds' layouts; sign-off's SS and FF parasitics of the p1 runs
  were used where a report reads them.
