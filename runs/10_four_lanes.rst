.. ---------------------------------------------------------------------------
.. 10_four_lanes.rst : the four-lane derivative, from its first pass to sign-off
.. ---------------------------------------------------------------------------

=================================================
Run 10: four-lane derivative
=================================================

1 Design
========

The derivative is the frozen RTL built with four lanes and seven SRAMs
(``doc/spec.rst``, section 13). Its design file selects the size package
``rtl/fpc_size_4lane.sv``, and it is built with ``make DERIVATIVE=4lane``
into ``build/fpc_4lane`` and signed off with ``signoff/fpc_4lane.toml``,
whose limits are the specification's at 800 MHz with a cell setting of
125,660 and a goal of four lanes in the workload. Every layout setting is the
release's except the outline, the lanes whose queues stand at the north end of
the west leg, and the pins, which come from the release's committed abstract.

Synthesis gave 51,905 cells and 14,878.7 um2 with the macros, against 42,582
cells and 12,180.9 um2 for the release, and estimated the clock met with
49 ps to spare. The fourth lane adds 9,323 cells, one queue and about
1,500 um2 of routed cell area. The main bench ran unchanged at four lanes
before any layout (``signoff run signoff/fpc_4lane.toml --only
lock,design,bench``): 16 of 16 runs passed, with 4,000 dot-product pairs and
800 FMAs per 1,000 cycles, 200 a lane, and four lanes read from PARAM.

The layout stages repeat byte for byte at 8 threads: the sign-off build from a
clean checkout gave the same DEF and views as the working build, and its
rebuilt check passed on the views committed from the first pass.

2 The release is unchanged
==========================

Moving the lane count into the size package changed one line of the top
(``doc/spec.rst``, section 12). The release was rebuilt and signed off
again from a clean checkout of commit af120a3 with an empty build folder
(``make signoff SIGNOFF_FLAGS=--record``). Its synthesized netlist, final
netlist, DEF and GDS are byte-equal to release 1.1's, its six committed views
were rebuilt equal, and the record it wrote is identical to release 1.1's
rows in ``runs/signoff.csv``. It ended as follows.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1581 s
   PASS  coverage     3 of 3 items passed, 1654 s
   PASS  equiv        6 of 6 items passed, 292 s
   PASS  mutants      2 of 2 items passed, 2432 s
   SIGNOFF PASS fpc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   checks: all 6 passed

The figures are release 1.1's: setup +119.0 ps at SS, hold +32.5 ps at SS and
+12.2 ps at FF, 48,499 placed cells, 55.6 mW and a drop of 1.83 %, the same
five mutant survivors. The own checks were run again on the same build at
commit 08c82fc with the four-state bench that reads the lane count from the
design, and all six passed. The 1 GHz grade's whole sign-off
(``make signoff-1ghz SIGNOFF_FLAGS=--record``, clean checkout of commit
08c82fc) ended SIGNOFF PASS with 29 passed, its DEF and GDS byte-equal to
release 1.1's, its record identical and its six own checks passed.

3 Outline
=========

The first full pass was laid out at the plan's estimate of a 104 um west leg,
104.004 um on the site grid, with the release's notch, height and south leg.
Its routed cells with taps take 8,979.7 um2, which needs 16,629 um2 of rows at
54 %. The rows grow by 189.6 um2 for each micrometre of the west leg, measured
on floorplans of the same netlist at three widths, which were also placed to
compare them.

====================================  ============  ============  ============
Figure                                100.008 um    104.004 um    108.000 um
====================================  ============  ============  ============
Bounding box width                    161.082 um    165.078 um    169.074 um
Rows                                  15,862 um2    16,620 um2    17,377 um2
Utilization at placement              54.5 %        52.0 %        49.7 %
Setup WNS at placement                +29.8 ps      +24.4 ps      +62.3 ps
Utilization when routed               not routed    54.03 %       not routed
====================================  ============  ============  ============

The rows needed lie 9.4 um2 above those of 104.004 um, or 0.05 um of width.
One more site gives 54.00 %, a change below the spread between layouts, so
the west leg was fixed at 104.004 um and the bounding box at
165.078 x 190.08 um (31,378.0 um2, held by a goal in the sign-off
configuration). The placement slack at the three widths does not follow the
width, which shows the spread of the placer rather than a trend; the outline
was therefore chosen by the utilization alone.

4 Cells by stage
================

The cells without the 3,601 taps are counted on each stage's saved database
and compared with the specification's estimate of 62,830 placed cells for
four lanes.

============================  ========  ===============  ==============
Stage                         Cells     Against 62,830   Cell area (um2)
============================  ========  ===============  ==============
synthesis (no macros)         51,898    -17.4 %          7,294
placement                     55,403    -11.8 %          8,642
clock tree                    57,350    -8.7 %           8,891
routing and final             58,315    -7.2 %           8,980
sign-off                      58,315    -7.2 %           8,875
============================  ========  ===============  ==============

The stage areas include the taps; sign-off's excludes them. The estimate
assumed 11.4 % growth from synthesis to placement and five hold buffers for
each SRAM input, 4,890 in all. Placement grew the netlist by 6.8 %, and the
clock tree, repair and hold buffers added 2,912 cells. The release shows the
same gap (48,499 placed against 52,700), so the specification's estimate for
four lanes is corrected to about 58,300 placed cells (section 13.4). The cell
setting of the size check stays at 125,660, and sign-off counted 51,796 cells
against it.

5 Placement and the corner
==========================

The placement picture (``doc/fpc_4lane_placement.png``) shows the data flow
of the plan. Ingest runs along the west edge, the tables sit in the corner
square, the rounder and compare unit where the legs meet, and the register
port and verdict along the south edge. Lane 0 spreads from the west of queue 0
into the middle of the corner square, lanes 1 and 3 share the strip between
queue 1 and queue 3 and continue south, lane 3 onward to the east part of the
south leg beside queue 2, and lane 2 lies along the south edge west of
queue 2. As in the release, each lane's tag list and metadata prefetch sit at
the west edge beside ingest (run 08, section 8).

The floorplan check found every queue's pins facing its readers (205, 277,
238 and 384 cells beside queues 0 to 3), the log's and the tables' facing
theirs, no row piece under 14 um, the 348 signal pins on their edges and none
on the notch, and 16 chains of 682 or 683 flops.

Global routing before detailed routing left 12 gcell edges over their adjusted
capacity by 12 tracks in all, each with free tracks, and the router ended with
no violation. Around the inner corner of the L (a 20 um window at 104.004,
101.52 um) the use of the tracks was 51 to 60 % on M2 to M7 with no guide over
capacity (``runs/10_congestion.png``, from ``make congestion-report``). The
most used region is the rounder's, south of the corner square, where the four
lane results meet.

The plan expected the lane results to cross up to about 130 um to the
rounder. They are registered once at the rounder input, and that class keeps
+341.3 ps at SS. Hold at the SRAM inputs, the
other concern of the plan, is +12.9 ps (queues and log) and +13.2 ps (tables)
at FF.

6 Attempts
==========

One layout was made, at the plan's outline, with every repair and clock
setting of the release. It met every target at its first pass, so no setting
was changed and no RTL change was needed. Its figures by stage are given in
the following table, from the flow's own extraction with scan enable left
free; sign-off's figures follow.

=============  ======  ==========  =========  ========  =======  =======
Stage          Cells   Cell area   Use of     Setup     Hold     Hold
               (taps)  (um2)       rows       WNS (ps)  SS (ps)  FF (ps)
=============  ======  ==========  =========  ========  =======  =======
place          59,004  8,642       52.0 %     +24.4     +11.7    -7.9
cts            60,951  8,891       53.5 %     +80.7     +27.9    +7.6
route, final   61,916  8,980       54.0 %     +90.2     +31.3    +10.7
=============  ======  ==========  =========  ========  =======  =======

The release's same stages read +47.3, +95.5 and +110.7 ps: the fourth lane
costs the flow about 20 ps, most visibly in the lanes' multipliers and the
rounder's magnitude and normalization stages (section 8). Repair at the clock tree and at global route used RVT and
LVT cells only. No path missed by a margin that asked for SLVT cells, so
the layout has none, and ``make vt-report`` counts 54,283 RVT, 4,032 LVT and
0 SLVT cells.

7 Sign-off
==========

The derivative's whole sign-off, ``make signoff-4lane SIGNOFF_FLAGS=--record``
from a clean checkout of commit 08c82fc with an empty build folder, rebuilt the
layout and ended as follows.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 540 s
   PASS  slack        36 of 36 items passed, 621 s
   PASS  bench        16 of 16 items passed, 992 s
   PASS  coverage     3 of 3 items passed, 1323 s
   PASS  drc          3 of 3 items passed, 2747 s
   PASS  mutants      2 of 2 items passed, 2970 s
   PASS  rtl          7 of 7 items passed, 3054 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fpc_4lane: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals include four lanes in the workload and the die area of 31,378 um2
within 31,373 to 31,383 um2. The project's own checks then ran on the same
build and passed:

.. code-block:: text

   PASS scan_shift: 16 chains of 10923 flops shift, lengths 682 to 683, spread 1 (at most 10), 156 s
   PASS xcheck: no control output or gated lane register unknown after reset, 4 verdicts, records by lane '{'h1, 'h1, 'h1, 'h1}, 0 errors
   PASS slvt_share: 0.0% of 58315 cells are SLVT (54283 RVT, 4032 LVT, 0 SLVT), at most 25%
   PASS utilization: 54.0% of 16620 um2 of rows (61916 cells), target 54%, accepted 50% to 60%
   PASS accumulate_paths: lane 0 147.4 ps, lane 1 115.4 ps, lane 2 158.7 ps, lane 3 166.9 ps at SS, no exception
   PASS verdict_latency: no assertion fired, 23 cycles from the last beat plus the accumulate cycles, 5 cycles from the retirement

The release bars were then run once on the same build
(``signoff run signoff/fpc_4lane.toml --release``), with the result given in
section 12. The main figures of the derivative against the release are given
in the following table.

====================================  ==================  ==================
Figure                                Release, 3 lanes    Derivative, 4 lanes
====================================  ==================  ==================
Setup at SS                           +119.0 ps           +103.0 ps
Hold at SS and FF                     +32.5 / +12.2 ps    +31.9 / +11.0 ps
Mean clock arrival, SS, TT, FF        260.1, 182.1,       271.4, 189.6,
                                      138.8 ps            144.4 ps
Clock skew, clock slew                33.9 ps, 28.4 ps    25.4 ps, 26.8 ps
Port skew                             14.8 ps             14.2 ps
Placed cells (sign-off)               48,499              58,315
Registers                             9,144               10,923
Cell area                             7,385 um2           8,875 um2
SLVT cells                            0                   0
Wire length, vias                     318,829 um,         398,808 um,
                                      495,925             601,006
Coverage, lines and branches          100 %, 99.8 %       100 %, 99.8 %
Mutants, all and control              26 of 30, 19 of 20  26 of 30, 19 of 20
DRC windows                           60 of 300           68 of 340
====================================  ==================  ==================

The mutants that survive are the release's five, with other numbers in the
derivative's draw: the two queue-room terms of the lane choice, the core reset
term of lane 0's clock gate, the round-limit bit of the unverified rule and
bit 27 of a verdict counter. Four lanes drain two beats a cycle against the
port's one, so the queue-room terms are still unreachable.

8 Paths by class
================

The worst setup slack at SS and the worst hold slack at SS and FF of each
class are given in the following table, from ``make path-report`` on the
signed-off database with the parasitics that sign-off extracted, one corner a
session. The last column repeats the release's setup slack at SS from the same
report on its release 1.2 build. Every class that starts or ends at an SRAM is
an estimate.

============================  =========  ========  ========  ============
Class                         Setup, SS  Hold, SS  Hold, FF  Release
                              (ps)       (ps)      (ps)      setup (ps)
============================  =========  ========  ========  ============
lane 0 accumulate             156.0      97.3      38.5      129.9
lane 1 accumulate             122.1      93.4      37.1      164.0
lane 2 accumulate             168.1      94.4      37.3      152.2
lane 3 accumulate             178.9      95.4      37.7      no lane 3
lane 0 result                 167.3      85.7      33.3      118.8
lane 1 result                 138.0      81.7      29.9      142.3
lane 2 result                 166.9      82.3      28.0      120.1
lane 3 result                 165.5      77.3      27.1      no lane 3
queue read                    843.1      129.7     158.9     811.2
fakeram_256x128 outputs       750.3      129.7     158.9     760.2
fakeram_256x128 inputs        395.4      94.9      12.9      424.3
fakeregfile_128x64 outputs    171.8      142.5     160.6     124.9
fakeregfile_128x64 inputs     249.2      88.8      13.2      210.6
ingest exponent search        229.3      56.9      21.0      187.6
ingest lane choice            232.4      111.0     46.1      385.3
rounder input                 341.3      58.1      20.2      364.9
rounder magnitude             124.5      66.5      25.5      126.9
rounder normalization         138.2      60.9      20.6      155.6
rounder rounding              202.3      67.2      25.1      296.4
rounder output                202.8      73.0      28.0      302.9
compare and verdict           167.2      59.5      21.5      124.9
issue and retirement inputs   377.0      73.5      26.8      414.7
register port and crossings   175.1      44.5      14.8      230.9
scan chain                    210.9      32.1      10.9      169.1
everything else               102.7      59.8      21.7      133.0
============================  =========  ========  ========  ============

The own accumulate check, which reads the flow's parasitics, gives lanes 0 to
3 +147.4, +115.4, +158.7 and +166.9 ps; the report from sign-off's parasitics
reads 7 to 12 ps more (``doc/accumulate_paths_4lane.rst``). In shift mode the
scan paths keep +4,613.0 ps of setup and +32.1 ps of hold at SS.

The worst path of the block is in lane 1's multiplier, from a queue beat
register to a coarse partial sum (+102.7 ps). Its data take 1,067 ps from the
launching clock edge, and its launch flop is clocked 53 ps after its capture
flop (44 ps of which the common clock path gives back), where both lie in the
strip that lanes 1 and 3 share. Lane 1's worst accumulate path is the lowest
of the four lanes for the same reason: its launch flop is clocked 48 ps after
its capture flop.

9 Power, leakage and IR drop
============================

Power at the bench's sustained workload is sign-off's figure at the typical
corner (0.7 V). It is given by group in the following table against the
release's. The SRAM share rests on the typical views and the specification's
macro power, so it and the totals are estimates.

==================================  ==============  ==============
Group                               Release         Derivative
==================================  ==============  ==============
Clock tree                          3.89 mW         3.86 mW
Registers                           9.60 mW         9.36 mW
Logic                               3.97 mW         4.24 mW
SRAMs (estimate)                    38.16 mW        44.42 mW
Total (estimate)                    55.62 mW        61.88 mW
of which leakage                    0.78 mW         0.91 mW
Workload, time and energy           13,869 ns,      12,619 ns,
                                    771 nJ          781 nJ
==================================  ==============  ==============

The workload ends 9 % sooner on four lanes with about the same energy, so the
lanes' clock and register power stays level while each lane idles more behind
its clock gate, and the seventh SRAM adds the most. The leakage by threshold
voltage from ``make leakage-report`` on the signed-off database is 1.02 mW at
SS and 100 C (cells 122.6 uW, macros 902.3 uW as an estimate), 0.91 mW at FF
and 0.91 mW at TT.

The static IR drop at the derivative's power is 1.85 % (13.0 mV) on VDD and
1.47 % on VSS, worst at the issue table, against 1.83 % for the release and
the limit of 3 %. Sign-off fed each net at its 15 M9 straps.

10 Scan chains
==============

The 16 chains hold 10,923 flops, 682 or 683 each, a spread of one against the
limit of 10. Chain 0 starts with the 67 ``cfg_clk`` flops and the lockup latch
as in the release. The scan shift check shifted every chain on the final netlist
with the cells' models.

11 What limits the derivative
=============================

The derivative signs off with +103.0 ps of setup at SS, 16 ps less than the
release, and the same hold margins. Its limits are the following.

* The worst paths are the lanes' multipliers and accumulators in the strip
  that lanes 1 and 3 share between queue 1 and queue 3, where the clock
  arrives up to 53 ps apart between launch and capture. Lane 1 holds
  +122.1 ps on its accumulate and +102.7 ps in its multiplier.
* The rounder's magnitude and normalization stages take the four lane results
  and hold +124.5 and +138.2 ps, against +126.9 and +155.6 ps with three
  lanes.
* Hold at FF is +11.0 ps on a scan path, as in the release.

Had the margin been short, the next steps in order would have been a narrower
strip for lane 1 (queue 1 one lane-width further west) and a memory clock tap
one level higher for queue 3; neither was needed.

12 Views and release bars
=========================

The derivative's text views and scan chain list are committed under
``handoff/4lane/`` (``make DERIVATIVE=4lane handoff-update``) and compared by
its rebuilt check in every sign-off run. Its GDS, netlist and SPEF are listed
with their checksums in ``doc/release_views_4lane.rst`` (``make
DERIVATIVE=4lane view-sums``). ``make DERIVATIVE=4lane parent-check`` read the
timing views at SS and FF in a one-instance parent and compared the abstract
with the routed DEF; both corners and the abstract passed.
``make DERIVATIVE=4lane lef-compare-pins`` found the macro, the height and
all 348 signal pins equal to the release's abstract, with only the width
(165.078 against 141.048 um), the supply straps and the obstructions
different.

The release bars ran once on the sign-off build, with the derivative's
record from the ``--record`` run committed
(``signoff run signoff/fpc_4lane.toml --release``, in an output folder of its
own), and ended as follows.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fpc_4lane: 30 passed; not applicable: frozen, antenna, levels, faults

13 Continuous integration
=========================

CI now checks the release, the 1 GHz grade and the derivative side by side,
each layout on 5 threads: the release's bench, coverage and mutants and its
flow through placement with the floorplan check and its bad input, early
sign-off and equivalence; the grade's and the derivative's flow through
placement, early sign-off and equivalence; and the derivative's bench at four
lanes. ``.ci/run`` on a fresh clone of commit 48c87f5 with an empty home
folder passed in 541 s. The CI of release 1.1, which ran the release and the
grade one after the other, took 886 s.

14 Not run or unchecked
=======================

* The SRAM views are typical-only, so every slack at a macro, the SRAM power,
  the macro leakage and the IR drop are estimates. DRC ran on sign-off's draw
  of 68 of the die's 340 windows, LVS traced metal to pins, and the kit has no
  antenna rules, as for the release.
* The two other widths of section 3 were placed only, not routed or signed
  off.
* The rtl check rests 256 of 33,824 compare points (multiplier bits of the
  lanes) on 64 random runs of 20,000 cycles rather than on a proof, against 41
  of 28,348 for the release. Sign-off's equiv check proved the routed
  netlist equal to the synthesized one with scan enable at 0 (every register,
  output and macro input), leaving the scan outputs uncompared.
