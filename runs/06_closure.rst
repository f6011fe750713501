.. ---------------------------------------------------------------------------
.. 06_closure.rst : closure at the frozen outline, paths by class
.. ---------------------------------------------------------------------------

=================================================
Run 06: closure at the frozen outline
=================================================

1 Design
========

The locked limits now hold the outline fixed at RTL freeze as a goal on
``die_area_um2`` (26,805 to 26,815 um2, the 141.048 x 190.08 um bounding box
of the L). Run 06 is ``make signoff`` from a clean checkout of commit 8ab21b8,
with an empty build folder. The RTL is the frozen RTL of run 05. The run
changed the clock tree of the memories, the repair targets and the rows along
the south and north edges, and every sign-off check passed except ``record``,
whose figures the changes had moved (section 7). The project's own checks
were then run on the same build and passed.

Unless a table names another source, the path figures below come from
``make path-report`` on the run 06 database with the parasitics that sign-off
extracted (``build/signoff/fpc/parasitics``), one corner a session. With
those parasitics the report's worst slacks equal sign-off's. The flow's own
SPEF gives about 4 pF more wire capacitance and slacks up to 20 ps lower.
Every slack of a path that starts or ends at an SRAM rests on the
typical-only SRAM views and is an estimate.

2 Setup margin lost at freeze
=============================

Run 05 closed at +44.9 ps, against +76.4 ps in the 135 um outline of run 04.
Its five worst paths all ran from the retirement table's read port into the
compare unit's ULP sums (``compare_total``, ``compare_backward``,
``compare_forward``), 33 cells after the macro's 240 ps access:

.. code-block:: text

   0.2903 ^ clkbuf_memory_0/Y (BUFx12f_ASAP7_75t_R)
   0.2959 ^ u_retire.u_retire_table.u_macro/rclk (fakeregfile_128x64)
   0.5357 ^ u_retire.u_retire_table.u_macro/rdata_out[5] (fakeregfile_128x64)
   ...
   1.3831 ^ u_compare.compare_backward[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
   1.4785 ^ u_compare.compare_backward[31]$_SDFF_PP0_/CLK (capture edge, 1.25 ns later)
   0.0449   slack (MET)

The table's clock reached the macro at 296 ps and the capture flops at
229 ps, so the path lost 67 ps to skew. The flow takes the macros' clock pins
off the tree while it is built and then drives each macro from a buffer of
its own beside the nearest leaf buffer, which puts the macro after the
registers. The table's write paths had 261 ps to spare. The table stands in
the corner square and the compare unit about 50 um east of it in the south
leg (placement picture, ``doc/fpc_placement.png``). The database of run 04
was not kept, so which leaf the table hung on in the 135 um outline, and how
far the widening moved the compare unit, could not be compared.

Two changes were made, one at a time, from the same placement, and the three
layouts were judged by the flow's final report.

====================================================  ==========  ==========  =======
Layout                                                Setup, SS   Hold, FF    Cells
====================================================  ==========  ==========  =======
Run 05 (memory buffer beside the leaf, repair to 0)   +39.6 ps    +7.3 ps     51,739
Memory buffer one level above the leaf                +54.7 ps    +12.0 ps    51,063
Same, repair aims 50 ps past zero                     +71.6 ps    +12.1 ps    51,155
Same, repair aims 80 ps past zero                     +113.1 ps   +12.0 ps    51,425
Same, rows along the south and north edges removed    +110.7 ps   +12.6 ps    51,610
====================================================  ==========  ==========  =======

With the memory buffers one level up the retirement table is clocked about
40 ps earlier, which moved the worst path away from it. At zero target the
repair then stopped with the lane multiplier, rounder and table paths at 50
to 55 ps, and aiming past zero let it keep sizing them. The 80 ps target is
kept (``flow/config.mk``). The last row is the edge fix of section 3.
Sign-off read +119.0 ps on the final layout, so the margin of run 04 is
recovered and exceeded. The layout stages repeat byte for byte at 8 threads:
two builds from an empty folder gave the same DEF and the same views.

3 Supply metal past the die
===========================

The parent check (``make parent-check``), which compares the abstract with
the routed DEF, failed on the first layout of this run:

.. code-block:: text

   FAIL supply wiring past the outline without a LEF pin over it: VSS M2 3 shapes
        up to 0.009 um past the north and south edges, ... VSS via 122 shapes up to
        0.040 um past the north and south edges, VSS M7 17 shapes up to 0.035 um ...

The rows began at y = 0 and ended at y = 190.08, so the VSS rails on those
edges and the via stacks on them lay half outside the die, and the M9 straps
ended 0.009 um past it. The rows along both edges are now removed, as under
the notch, and strap and pin shapes are cut back to the die after the grid is
built. The check then passed with no shape past the outline. The rows fell
from 13,728 to 13,678 um2.

4 Worst paths by class
======================

The worst setup slack at SS and the worst hold slack at SS and FF of each path
class are given in the following table, in the functional mode. The scan
class holds the paths into scan inputs and out of the chains, which are timed
in this mode too.

============================  ==========  =========  =========
Class                         Setup, SS   Hold, SS   Hold, FF
                              (ps)        (ps)       (ps)
============================  ==========  =========  =========
lane 0 accumulate             129.9       95.3       37.7
lane 1 accumulate             164.0       93.8       37.0
lane 2 accumulate             152.2       97.5       38.7
queue read to prefetch        811.2       133.1      157.7
fakeram_256x128 outputs       760.2       133.1      157.7
fakeram_256x128 inputs        424.3       90.1       12.9
fakeregfile_128x64 outputs    124.9       154.5      163.0
fakeregfile_128x64 inputs     210.6       98.6       18.2
ingest exponent search        187.6       61.4       20.9
ingest lane choice            385.3       99.9       39.1
rounder input                 364.9       78.0       28.9
rounder magnitude             126.9       58.2       18.0
rounder normalization         155.6       59.9       19.5
rounder rounding              296.4       55.1       15.5
rounder output                302.9       73.2       29.1
compare and verdict           124.9       60.0       22.5
issue and retirement inputs   414.7       63.9       23.7
register port and crossings   230.9       47.1       17.1
scan chains                   169.1       32.5       12.2
everything else               118.8       62.0       19.9
============================  ==========  =========  =========

In shift mode the scan shift paths have 4,570.7 ps of setup and 32.5 ps of
hold at SS. The worst setup path of the block is a lane's result register
path, from the sum through the final carry chain into ``res``:

.. code-block:: text

   277.6 ^ g_lane[0].u_lane.sum[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
   371.3 v g_lane[0].u_lane.sum[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
   449.7 v _54174_/CON (FAx1_ASAP7_75t_L)
   ...   five more FAx1, then AO21 and AO331 carry logic
   947.9 v _54413_/Y (MAJx2_ASAP7_75t_L)
   998.3 v _54428_/Y (AO21x1_ASAP7_75t_R)
   ...   five more AO21x1 (RVT), one carry a cell
  1327.7 v g_lane[0].u_lane.res[88]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
  1468.1 ^ capture clock (227.4 ps network, 40 ps uncertainty, 30.7 ps CRPR)
   118.8   slack (MET)

The worst hold path at FF is a scan path, from a lane 2 flop to the scan
input of the next flop in its chain, which lies in lane 0:

.. code-block:: text

   123.8 ^ g_lane[2].u_lane.buf_beat[1][12]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
   165.1 v g_lane[0].u_lane.mul_record[18]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)
   152.9   data required time (142.9 ps network, 10 ps uncertainty, 6 ps hold)
    12.2   slack (MET)

The worst path through an SRAM is an estimate, because the macro's view is
typical-only and carries a 10 % derate. It is the retirement table's read
into the compare sums, now clocked 17 ps after the capture flops instead of
67:

.. code-block:: text

   255.0 ^ u_retire.u_retire_table.u_macro/rclk (fakeregfile_128x64)
   494.8 v u_retire.u_retire_table.u_macro/rdata_out[5] (fakeregfile_128x64)
   ...
  1319.4 ^ u_compare.compare_backward[25]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
  1444.3   data required time (238.0 ps network)
   124.9   slack (MET, estimate)

5 Congestion over the corner
============================

``make congestion-report`` routes a copy of the tree database globally with
the flow's settings and compares the use of each layer in a 20 um window
around the inner corner (79.974, 101.52), where the three lane sums cross to
the rounder, with the logic area and the whole block. The router counts the
tracks held back by the 25 % adjustment, the rails and the macros as used,
so an empty gcell reads about a quarter full. The results are given in the
following table.

=====  ============  ===========  ===========  ==============================
Layer  Window use    Logic use    Block use    Gcells over capacity (block)
=====  ============  ===========  ===========  ==============================
M2     59.9 %        57.6 %       69.8 %       0
M3     53.7 %        46.4 %       61.8 %       0
M4     47.8 %        47.4 %       62.6 %       0
M5     58.4 %        45.1 %       40.8 %       0
M6     53.9 %        51.9 %       49.8 %       0
M7     62.0 %        49.2 %       45.6 %       0
=====  ============  ===========  ===========  ==============================

The corner is 1.2 to 1.3 times as busy as the rest of the logic on M3, M5 and
M7 and as busy on the other layers, and no gcell of the block is over
capacity. The heat map of the whole block is ``runs/06_congestion.png``.

.. image:: 06_congestion.png
   :width: 60%

6 Power
=======

The power at the workload is given by group in the following table. It is
sign-off's figure at the typical corner (0.7 V), with the activity of the
testbench's sustained workload. The SRAM share rests on the typical views
and the specification's macro power, so it and the total are estimates.

==================================  =========
Group                               Power
==================================  =========
Clock tree                          3.89 mW
Registers                           9.60 mW
Logic                               3.97 mW
SRAMs (estimate)                    38.16 mW
Total (estimate)                    55.62 mW
==================================  =========

7 Results
=========

The sign-off run ended as follows.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  slack        36 of 36 items passed, 520 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       18 of 19 items passed, 0 s
         fail setup_slack_ns: 0.11901, recorded as 0.044906 (within 0.025)
   SIGNOFF FAIL fpc (not signed off): 29 passed; failed: record

``record`` compares the main figures with ``runs/signoff.csv``, which still
held run 05's. The setup slack had moved by 74 ps, which is the closure work
of section 2, so the figures were recorded again with the release candidate
(runs/signoff.csv). ``make signoff`` stops at a failed sign-off, so the own
checks were run with ``make checks`` on the same build and all six passed.
The include of the own checks is now required: with ``CHECKS_MK`` set to a
missing file, make stops with "No rule to make target".

The figures of run 05 and this run are given in the following table.

================================  ============  ============
Figure                            run 05        run 06
================================  ============  ============
Setup WNS at SS (ps)              +44.9         +119.0
Hold WNS at SS (ps)               +23.9         +32.5
Hold WNS at FF (ps)               +6.8          +12.2
Clock-pin slew at typical (ps)    25.6          28.4
Port register skew (ps)           11.6          14.8
Accumulate slack, lanes 0/1/2     125.5/87.2/   121.7/155.3/
(ps, own check)                   106.7         144.1
Placed cells (sign-off count)     48,620        48,499
Cell area (um2)                   7,379         7,385
Rows (um2)                        13,728        13,678
Use of rows, with taps            54.4 %        54.6 %
Static IR drop, worst rail        1.83 %        1.83 %
Power at the workload (mW)        55.7          55.6
Router and DRC violations         0             0
================================  ============  ============

The accumulate check times with the flow's SPEF, which is why its lane
figures lie a few ps below the path report's.

8 What limits the worst path
============================

The worst paths are now spread over five kinds within 11 ps: a lane's result
register (118.8 ps), the retirement table's read into the compare sums
(124.9 ps, estimate), the rounder's magnitude stage (126.9 ps) and the lane
0 accumulate (129.9 ps). The result register path is logic depth: a row of
full adders and a carry chain of single AO21x1 cells in RVT, launched from a
flop whose clock arrives 50 ps after the capture flop's. If more margin were
needed, the first steps would be to clock the result register later by up to
50 ps (useful skew, with the accumulate paths into it checked), and to let
repair swap the carry chain to LVT, which the SLVT limit does not touch. A faster carry structure would need an RTL change and is not made for
margin alone.

9 Not run or unchecked
======================

* The SRAM views are typical-only, so every slack at a macro, the SRAM power
  and the IR drop are estimates.
* The rtl check rests 41 of 28,348 compare points on 20,000 random cycles.
* DRC ran on sign-off's draw of 60 of the die's 300 windows, LVS traced metal
  to pins without device extraction, and the kit has no antenna rules.
