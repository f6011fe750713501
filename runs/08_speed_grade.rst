.. ---------------------------------------------------------------------------
.. 08_speed_grade.rst : the 1 GHz grade in the release outline
.. ---------------------------------------------------------------------------

=================================================
Run 08: speed grade at 1 GHz
=================================================

1 Design
========

The grade is the release's RTL, outline, power grid and pins laid out with
``clk`` at 1.0 ns (``doc/spec.rst``, section 11). It is built with
``make GRADE=1ghz`` into ``build/fpc_1ghz`` and signed off with
``signoff/fpc_1ghz.toml``, whose limits are the specification's with the
core period and the crossing bound at 1.0 ns. Its bench runs every sequence
with ``clk`` at 1.0 ns (``design_1ghz.json``), so the workload's activity and
power are those of the grade.

Synthesis at 1.0 ns gave 43,093 cells and 12,233 um2 with the macros,
against 42,582 cells and 12,181 um2 at 1.25 ns. It estimated the clock met
with nothing to spare. Placed with scan flops, clock gates, OCV
and uncertainty in, the grade read -56.6 ps (TNS -1,165 ps) before the
clock tree, where the release read +47.3 ps.

All attempts below start from that one netlist and placement. The layout
stages repeat byte for byte at 8 threads: the sign-off build from a clean
checkout gave the same DEF as the working build.

2 Pins
======

The first layout placed the pins with the pin placer, as the release does.
``make lef-compare``, which holds the grade's abstract to the release's,
failed on most of the pins:

.. code-block:: text

   FAIL pin clk: M4 shape 0 64.416 0.084 64.44 only in reference
   FAIL pin clk: M4 shape 0 65.664 0.084 65.688 only in candidate
   FAIL pin issue_tdata[0]: M4 shape 0 90.528 0.084 90.552 only in reference
   FAIL pin issue_tdata[0]: M4 shape 0 98.208 0.084 98.232 only in candidate

The placer orders pins within their edge spans by the netlist's
connectivity, which the faster netlist changes. The grade's floorplan now
takes every signal pin from the release's committed abstract
(``PIN_PLACEMENT_LEF``), and the comparison passes on every later layout:

.. code-block:: text

   PASS lef-compare: outline, 350 pins and 40 obstruction shapes equal

3 Attempts
==========

Each attempt changed one thing, chosen from the paths of the one before.
The following table gives the flow's figures after detailed routing (its
own extraction, with scan enable left free) and the SLVT count. Signed-off
figures follow in section 4.

===  ============================================  ==========  =========  ======  =========  ==========
No.  Change                                        Clock tree  Routed     Hold    SLVT       Cell area
                                                   WNS (ps)    WNS (ps)   FF      cells      (um2)
===  ============================================  ==========  =========  ======  =========  ==========
A    release flow at 1.0 ns, RVT and LVT only      -6.9        +37.7      +14.2   0          7,603
B    SLVT round at tree and route, all moves,      +31.8       +47.2      +14.4   6,899      7,505
     30 ps
C    SLVT round at tree and route, threshold       +4.6        +38.8      +13.5   2,743      7,571
     swaps only, 30 ps
D    SLVT round at route only, threshold swaps     -6.9        +61.6      +14.1   1,265      7,603
     only, 60 ps
E    as D, scan enable held low in the SLVT        -6.9        +47.4      +13.1   2,731      7,603
     round
===  ============================================  ==========  =========  ======  =========  ==========

A met the clock without SLVT. Its paths (``make path-report`` on the routed
database) showed which cones were short: the lane multipliers' partial
products (+37.7 ps, ``m_step`` to ``mul_value1``), the retirement table's
read into the compare sums (+62.0 ps, estimate), the scan outputs (+72.7 ps)
and the lane accumulates (+75.3 to +98.5 ps). A partial sign-off of A
(slack and electrical) read +51.8 ps of setup at SS and +14.0 ps of hold at
FF.

B let the last setup round at both stages use SLVT with every kind of move.
It gained 9.5 ps, but the round sized all cells together for slack and area
and put 6,899 SLVT cells in 128 cones, many far from critical: the ingest
skid buffer took 578 with 174 ps of slack and the register file counters
115 with 214 ps. ``make vt-report`` files each SLVT cell under the cone of
its worst path, which is how this showed.

C allowed threshold swaps alone. The swaps made at the clock tree were on
paths that the route-stage repair would have mended anyway, and many were
swapped back there, so C ended 1 ps above A with 2,743 SLVT cells.

D moved the SLVT round to after the last RVT and LVT repair at global route,
and aimed it at the paths under 60 ps, the level below which A's short cones
lay. It reached +61.6 ps with 1,265 SLVT cells. The cone report then showed
480 of them on paths that the functional mode does not time: the layout
constraints leave scan enable free, so the scan enable and scan input nets
are timed at the 1 ns core clock there, although they only need the 10 ns
shift clock.

E holds scan enable low during the SLVT round only, as the functional
constraints do. The round then works on functional paths alone. The flow's
WNS falls to +47.4 ps, which is a scan enable path, while every functional
class gains (table of section 5): the lanes are at +130.8 ps and more, and the
worst functional path is a scan output at +99.0 ps. E is the grade.

4 Sign-off
==========

The grade's whole sign-off, ``make signoff-1ghz SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 10f5c7e with an empty build folder, rebuilt E and
ended as follows.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  slack        36 of 36 items passed, 295 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  bench        16 of 16 items passed, 981 s
   PASS  coverage     3 of 3 items passed, 1050 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fpc_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

Two of the project's own checks then failed as not run: the scan shift check
found no model for the SLVT cells and the accumulate check found 25 ``sum``
registers untimed, because both read the synthesis libraries, which hold RVT
and LVT only. They now read the layout's libraries (commit ae93742), and on
the same build all six passed:

.. code-block:: text

   PASS scan_shift: 16 chains of 9144 flops shift, lengths 571 to 572, spread 1 (at most 10)
   PASS xcheck: no control output or gated lane register unknown after reset
   PASS slvt_share: 5.5% of 49605 cells are SLVT (39894 RVT, 6980 LVT, 2731 SLVT), at most 25%
   PASS utilization: 55.6% of 13678 um2 of rows (52716 cells), target 54%, accepted 50% to 60%
   PASS accumulate_paths: lane 0 150.2 ps, lane 1 151.0 ps, lane 2 155.8 ps at SS, no exception
   PASS verdict_latency: no assertion fired

The main figures of the grade against the release are given in the
following table. The release's come from run 07.

====================================  ==================  ==================
Figure                                Release, 800 MHz    Grade, 1 GHz
====================================  ==================  ==================
Setup at SS                           +119.0 ps           +111.0 ps
Hold at SS and FF                     +32.5 / +12.2 ps    +38.8 / +12.5 ps
Mean clock arrival at SS              260.1 ps            267.1 ps
Clock skew, clock slew                33.9 ps, 28.4 ps    20.0 ps, 25.5 ps
Port skew                             14.8 ps             11.4 ps
Placed cells (sign-off)               48,499              49,605
Cell area                             7,385 um2           7,512 um2
SLVT cells                            0                   2,731 (5.5 %)
Coverage, lines and branches          100 %, 99.8 %       100 %, 99.8 %
Mutants, all and control              26 of 30, 19 of 20  26 of 30, 19 of 20
====================================  ==================  ==================

5 Paths by class
================

The worst setup slack at SS and the worst hold slack at SS and FF of each
class are given in the following table, from ``make path-report`` on the
signed-off database with the parasitics that sign-off extracted, one corner a
session. The last column repeats the release's setup slack at SS from run 06.
Every class that starts or ends at an SRAM is an estimate.

============================  =========  ========  ========  ============
Class                         Setup, SS  Hold, SS  Hold, FF  Release
                              (ps)       (ps)      (ps)      setup (ps)
============================  =========  ========  ========  ============
lane 0 accumulate             157.1      95.9      40.8      129.9
lane 1 accumulate             160.8      90.0      38.1      164.0
lane 2 accumulate             164.8      92.9      38.2      152.2
lane 0 result                 140.6      81.4      31.6      in the last row
lane 1 result                 153.9      76.8      28.7      in the last row
lane 2 result                 160.5      80.9      31.1      in the last row
queue read to prefetch        613.4      130.7     159.0     811.2
fakeram_256x128 outputs       489.2      130.7     159.0     760.2
fakeram_256x128 inputs        250.3      91.6      14.6      424.3
fakeregfile_128x64 outputs    171.8      145.2     164.2     124.9
fakeregfile_128x64 inputs     179.4      89.7      15.2      210.6
ingest exponent search        140.3      59.9      19.9      187.6
ingest lane choice            199.8      90.3      34.5      385.3
rounder input                 276.6      66.9      24.2      364.9
rounder magnitude             150.8      57.5      23.0      126.9
rounder normalization         134.5      72.1      25.9      155.6
rounder rounding              193.7      64.8      22.9      296.4
rounder output                188.1      56.8      22.5      302.9
compare and verdict           150.9      43.4      18.8      124.9
issue and retirement inputs   165.5      71.9      27.0      414.7
register port and crossings   111.0      47.3      16.7      230.9
scan chains                   97.9       40.3      12.4      169.1
everything else               123.7      64.0      22.0      118.8
============================  =========  ========  ========  ============

The lanes of the grade have more slack at 1 GHz than the release's at
800 MHz. On lane 0's worst accumulate path, synthesis at 1.0 ns left two
cells in the carry-save row where the release has eight (107 ps against
334 ps), and the carry tree takes 474 ps against 525 ps
(``doc/accumulate_paths_1ghz.rst`` and ``doc/accumulate_paths.rst``). The
SLVT round then reached the lanes' result and multiplier cones. The
worst path of the class table is a scan output in the functional mode,
which the port budget of 625 ps leaves 375 ps of the period:

.. code-block:: text

   297.0 ^ g_lane[1].u_lane.buf_data[1][23]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
   387.1 v g_lane[1].u_lane.buf_data[1][23]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
   403.1 ^ scan_out_inverter_13/Y (INVx2_ASAP7_75t_SL)
   426.0 ^ rebuffer914/Y (BUFx6f_ASAP7_75t_SL)
   490.6 ^ output3812/Y (BUFx3_ASAP7_75t_SL)
   494.8 ^ scan_out[13] (out)
   592.7   data required time (245.3 ps reference clock, 40 ps uncertainty, 625 ps outside)
    97.9   slack (MET)

Sign-off reports its setup figure over the register endpoints, +111.0 ps,
from the synchronized core reset into the register file's access data. The
smallest hold margins at FF are the scan path between two flops of lane 1
(+12.4 ps) and the SRAM inputs (+14.6 and +15.2 ps, estimates). SLVT made
hold at FF no worse than the release's (+12.2 ps).

6 SLVT cells
============

The 2,731 SLVT cells (5.5 % of 49,605 cells, limit 25 %) went to the cones in the
following table, from ``make vt-report`` on the signed-off database. Every
one was placed by the last setup round, which works only on the functional
paths below its 60 ps target.

======================  ==========  ==========  ======================================
Unit                    SLVT cells  Share       Largest cones (cells)
======================  ==========  ==========  ======================================
lane 0                  841         30.8 %      ``res`` 195, ``mul_value1`` 155,
                                                ``mul_value0`` 148, ``sum`` 125
lane 1                  680         24.9 %      ``res`` 294, ``mul_value1`` 111,
                                                ``mul_value0`` 100, ``mul_coarse1`` 93
lane 2                  578         21.2 %      ``res`` 185, ``mul_value1`` 121,
                                                ``mul_value0`` 120
rounder                 246         9.0 %       ``mag_zeros`` 139
compare                 230         8.4 %       ``compare_backward`` 81
ports                   69          2.5 %       scan and verdict outputs
retirement              64          2.3 %
register file           21          0.8 %
ingest                  2           0.1 %
======================  ==========  ==========  ======================================

Three quarters of the SLVT cells are in the lanes, on the multipliers'
partial products, the accumulate and the result register, which ends the
same carry chain as the sum.

7 Power, IR drop and area
=========================

Power at the bench's sustained workload is sign-off's figure at the typical
corner (0.7 V), with ``clk`` at 1.0 ns in the grade's run and 1.25 ns in the
release's. It is given by group in the following table. The SRAM share rests
on the typical views and the specification's macro power, so it and the
totals are estimates.

==================================  ==============  ==============
Group                               Release         Grade
==================================  ==============  ==============
Clock tree                          3.89 mW         4.99 mW
Registers                           9.60 mW         11.90 mW
Logic                               3.97 mW         5.31 mW
SRAMs (estimate)                    38.16 mW        42.51 mW
Total (estimate)                    55.62 mW        64.72 mW
of which leakage                    0.78 mW         0.81 mW
==================================  ==============  ==============

The logic and clock power rise about with the clock. Leakage rises by 4 %
at TT with 2,731 SLVT cells. Sign-off reads power at TT only, where SLVT
cells cost least, so the leakage of both signed-off databases was read at
SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT by ``make leakage-report``
(scripts/report_leakage.tcl, each cell's leakage from the power report with
every input at a duty of 0.5, one corner a session), on the final databases
of the sign-off runs of release 1.1. It is given in microwatts in the
following table. The macros' figure comes from their typical-only views at
every corner and is an estimate.

=====================  =========  =========  =========  =========  ==========  =========
Layout, corner         RVT        LVT        SLVT       Cells      Macros      Total
=====================  =========  =========  =========  =========  ==========  =========
release, SS            77.5       21.4       0          98.9       773.4       872.3
release, FF            4.0        1.2        0          5.2        773.4       778.6
release, TT            5.6        2.2        0          7.8        773.4       781.2
grade, SS              69.3       66.0       143.0      278.2      773.4       1,051.6
grade, FF              3.5        3.7        14.6       21.8       773.4       795.2
grade, TT              5.0        6.7        23.1       34.9       773.4       808.3
=====================  =========  =========  =========  =========  ==========  =========

The TT totals agree with sign-off's 0.78 and 0.81 mW. SS at 100 C is the
worst corner for leakage: the cells leak 13 times their TT figure in the
release and 8 times in the grade, and FF at 0 C leaks less than TT. At SS an
SLVT cell leaks about 52 nW against 9.5 nW for LVT and 1.7 nW for RVT. The
grade's 2,731 SLVT cells leak 143.0 uW at SS, half of its cells' leakage,
and the grade's cells leak 179.3 uW more than the release's, 0.18 mW in all
with the 4,520 more LVT cells that repair chose.

The SLVT cells are kept. Without them (attempt A) the grade signed off with
+51.8 ps of setup at SS; with them it has +111.0 ps, which covers the
typical-only SRAM views and the clock tree's spread with the same margin as
the release. The price is at most 0.14 mW at SS and 100 C, 0.2 % of the
grade's 64.7 mW at the workload, and 23 uW at TT.

The static IR drop at the grade's power is 2.14 % (15.0 mV) of the worst
rail, against 1.83 % for the release, within the limit of 3 %.

The grade's cells take 7,512 um2, 127 um2 (1.7 %) more than the release's.
Synthesis at 1.0 ns added 52 um2 for faster adders, and repair at the clock
tree and at global route added the rest in larger drives and buffers on the
lane, rounder and compare paths. The rows are 55.6 % full with taps, against
54.6 % for the release and the specification's 54 %.

8 Lane cells at the west edge
=============================

The release's placement picture shows lane 1 and lane 2 cells at the west
edge, far from queue 1 and queue 2. Tracing each cell's fan-in and fan-out to
registers on the release database showed 1,792 of them within 15 um of the
edge. They are each lane's issue-side front end: the tag list
(``tag_list``, 112 registers a lane), the metadata prefetch (``md_fifo``,
``md_inflight_tag`` and its counters) and the read pointers, with 826 cells
of logic and 446 buffers. They exchange data with ingest and with the issue
table, whose pins face west, and not with the queues. Moved to the median of
their lane's registers, near the queue, their wire length would grow 7.7
times, and their worst setup slack is +214.9 ps at 800 MHz and +207.7 ps in
the grade. They belong where they are, and the picture's colours are right.
The grade's placement (``doc/fpc_1ghz_placement.png``) shows the same.

9 What limits the grade
=======================

The grade signs off with +111.0 ps of setup at SS on the register endpoints
and +97.9 ps at the worst port. Its limits are the following.

* The port budgets keep their absolute values, so the 250 ps taken from the
  period is lost on every port path. The scan and verdict outputs have 375 ps
  for the clock's arrival at the launching flop and the way to the pin, and
  the worst scan output launches from a flop that is clocked 52 ps after the
  reference register.
* Inside the block the lanes hold +140 ps and more, and the worst register
  paths are the synchronized core reset into the register file (+111.0 ps)
  and the retirement skid buffer's read into the head state (+123.7 ps).
* Hold at FF is +12.5 ps on a scan path. The setup margin took 2,731 SLVT
  cells, 5.5 % of the cells against the limit of 25 %, so the limit was not
  reached.

No RTL change was needed, so the release's RTL and its freeze record stand.
No useful skew was applied, because every class met with +97 ps or more at
SS after the threshold-voltage assignment. The memory clock taps were kept as
in the release, since the SRAM paths have +171.8 ps and more at SS. The
floorplan is the release's.

10 Views
========

The grade's text views and scan chain list are committed under
``handoff/1ghz/`` (``make GRADE=1ghz handoff-update``) and compared by its
sign-off. ``make GRADE=1ghz parent-check`` read each corner's timing view
into a one-instance parent and compared the abstract with the routed DEF,
and ``make GRADE=1ghz lef-compare`` compared it with the release's:

.. code-block:: text

   clock clk      period  1000.0 ps, insertion 229.3 to 287.1 ps (SS)
   clock clk      period  1000.0 ps, insertion 126.0 to 155.5 ps (FF)
   PASS parent_check ports                     (SS and FF, every port group)
   PASS outline: LEF SIZE 141.048 x 190.080 um at origin 0 0 is the box of the DEF die
   PASS pins: all 350 pins have the same direction, use, layers and rectangles in the LEF and the DEF
   PASS supply wiring: every shape past the outline lies under a LEF pin (0 shapes)
   PASS lef-compare: outline, 350 pins and 40 obstruction shapes equal

The grade's abstract is byte-identical to the release's. The port margins
of both grades are compared in ``doc/integration.rst``, section 11.

11 Not run or unchecked
========================

* Attempts B, C and D were judged by the flow's figures after routing and
  were not signed off. Attempt A was signed off for slack and electrical
  limits only (+51.8 ps setup at SS, +14.0 ps hold at FF), on an earlier
  configuration whose bench ran ``clk`` at 1.25 ns, so its power check failed
  and was not repeated.
* The first layout, with the placer's own pins, was signed off for slack and
  electrical limits only, which passed. It was dropped for its pins.
* Leakage at SS and FF is reported by the project's own script (section 7),
  not by sign-off, and rests on the macros' typical-only views.
* The SRAM views are typical-only, so every slack at a macro, the SRAM power
  and the IR drop are estimates. DRC ran on sign-off's draw of windows, LVS
  traced metal to pins, and the kit has no antenna rules, as for the release.
