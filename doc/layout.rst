.. ---------------------------------------------------------------------------
.. layout.rst : fpc floorplan, power grid, clock tree and routing
.. ---------------------------------------------------------------------------

==================================
fpc layout
==================================

1 Design
========

The fpc block is laid out flat in ASAP7 as one L-shaped macro, with the
notch in the north-east corner left to the neighbouring trace compressor.
The layout is built by ``make handoff`` from the synthesized netlist through
floorplan, placement, clock tree, routing and fill, at the SS corner
(0.63 V, 100 C) for setup and at SS and FF (0.77 V, 0 C) for hold. Every
layout stage runs with 8 threads, and two builds from an empty folder give
the same DEF and views byte for byte. The outline, grid and routing figures
are those of the outline fixed at RTL freeze, from run 06
(``runs/06_closure.rst``). The clock tree, the clock gating and the results
are those of release 1.4, signed off at commit e351fa0 and recorded in
``runs/12_power_recovery.rst``. Release 1.3's figures are recorded in
``runs/11_spares_eco1.rst``. Every figure that includes a path through an
SRAM rests on the typical-only views of the SRAMs and is an estimate.

The routed picture below shows the signal wiring by layer, and the placement
picture of the README colours the cells by unit. Both are drawn by
``make pictures`` from the final DEF.

.. image:: fpc_routed.png
   :width: 100%

2 Floorplan
===========

The outline is given in the following table. Heights are whole multiples of
2.16 um, which is eight rows and 45 M4 tracks.

=============================  ==================
Figure                         Value
=============================  ==================
Bounding box                   141.048 x 190.08 um
South leg height               101.52 um
West leg width                 79.974 um
Area of the L                  21,402 um2
Row area                       13,678 um2
Rows end short of the notch    0.27 um
and of the south and north
edges
=============================  ==================

The six SRAMs stand upright with their pins facing the logic, as the
following table shows. The log and queue 2 stand one height step (2.16 um)
below the notch, and the issue table one step above the retirement table,
so that every supply bar of every macro lies under an M9 strap of its net
(section 3).

========================  ==================  ===================  ======
Instance                  Macro               Lower left (um)      Orient
========================  ==================  ===================  ======
queue 0                   fakeram_256x128     23.294, 106.08       R0
queue 1                   fakeram_256x128     40.014, 106.08       MY
queue 2                   fakeram_256x128     103.108, 15.36       R0
mismatch log              fakeram_256x128     124.328, 15.36       R0
issue table               fakeregfile_128x64  23.976, 54.0         R0
retirement table          fakeregfile_128x64  23.976, 18.24        MY
========================  ==================  ===================  ======

Each macro keeps a 2 um halo free of rows, and the 4.5 um channel between
queue 2 and the log carries no rows. Taps stand every 25 um, and row pieces
under 14 um are removed. Issue and retirement pins lie on the west edge and
the verdict, register and scan pins on the south edge, on M4 and M5. The
notch edges carry no pins. A rail on a die edge, and the via stacks on it,
would reach up to 0.04 um past the die, so the rows stop one row short of
the south, north and notch edges, and the grid's strap and pin shapes are
cut back to the die after it is built. No metal of the block lies outside
its outline.

3 Power grid
============

The grid is given in the following table. VSS straps come first in each
pair, and every M9 strap is a supply pin of the block.

==========  ==========  =========  ============  ====================================
Layer       Direction   Width      Pitch per     Place
                        (um)       net (um)
==========  ==========  =========  ============  ====================================
M1, M2      horizontal  0.018      0.54          rails on the cell rows' supply pins
M8 (core)   horizontal  0.128      10.8          between rows, VDD 5.13 um above VSS
M8 (macro)  horizontal  0.128      10.752        on the macro's own M4 supply bars
M9          vertical    1.0        10.8          VDD 5.4 um east of VSS, from x = 2.7
==========  ==========  =========  ============  ====================================

The rails join the M9 straps through via stacks with two columns of cuts at
a pitch of 0.114 um and minimum-width landings on M3 to M7, which carry the
signals. The M8 straps lie between two rails and are narrow enough that the
stacks of both neighbouring rails pass beside them at the M8 spacing. An M8
strap drawn over a rail of its own net leaves that rail without a stack,
because the grid generator makes no via between parallel shapes. The M8
straps join M9 where they cross a strap of their net.

The macros' supply pins are M4 bars across their width, 0.768 um apart for
each net. Each bar is joined by via stacks to every M9 strap of its net
that crosses it, and the macro M8 straps lie on bars of their own net. All
bars of the six macros are reached, and both nets pass the grid's
connection check.

The static drop at the specification's macro powers (4 mW for each
fakeram_256x128 and 2 mW for each fakeregfile_128x64), fed at the M9 pins,
is given in section 6.

4 Clock tree
============

4.1 Tree
--------

The trees are built at SS with clock wires estimated as M4, which is the
nearest single layer to the routed tree (most of its wire lies on M3 and
M4), and with a sink slew aim of 60 ps. The builder traces ``clk`` through
the clock gates of section 4.2, so its sinks are the registers themselves and
the gates stand in the tree as buffers do. The SRAM clock pins are taken off
``clk`` while the tree is built. Each SRAM then gets a BUFx12f of its own,
driven from the input of the buffer that drives the nearest leaf buffer of
the free tree, one level above the leaf in release 1.4, two levels above in
release 1.5 and three from release 1.6 (``MEMORY_CLOCK_LEVEL``, sections 4.3
and 4.4). The SRAMs
are so clocked about 40 ps earlier than beside the leaf, because the read
paths out of the retirement table into the compare unit are among the longest
in the block and the write paths into the tables have over 200 ps to spare.
Beside the leaf, the retirement table was clocked 67 ps after the compare
flops, which cost run 05 its setup margin (``runs/06_closure.rst``). The
trees of release 1.4 are given in the following table.

==========  =======  =========  ==========  ===========  ============
Clock       Sinks    Buffers    Latency     Skew (ps)    Slew at a
                                (ps, SS)                 sink (ps, SS)
==========  =======  =========  ==========  ===========  ============
clk         9,078    831 + 6    309 to 332  22.7         38.2
cfg_clk     68       7          75 to 80    4.7          17.7
==========  =======  =========  ==========  ===========  ============

The figures are those of the tree builder before the SRAM buffers are added.
The builder also reports that ``clk`` reaches a clock gate 250.9 ps before
its last register. That spread lies between a gate's clock pin and the
registers behind it and is no skew between registers. Sign-off reads a mean
insertion of 331.8 ps at SS and 170.0 ps at FF for ``clk``, and a slew of
24.5 ps at the slowest register clock pin at the typical corner. In
release 1.3 the tree of ``clk`` had 414 buffers, the SRAMs' included, and a
latency of 280 to 291 ps.

Scan enable is buffered by the electrical repair into a tree of its own.

Setup is repaired after the tree and at global route with a target of 80 ps
past zero. At a target of zero, the repair stopped with the longest lane,
rounder and table paths at 40 to 55 ps after routing. Hold is repaired at
both corners with a margin of 15 ps. The tester clocks ``clk`` and
``cfg_clk`` in phase during shift, so the flow repairs the crossing from
``cfg_clk`` to ``clk`` for hold although the functional constraints give it
no hold check. The final netlist holds 4,855 hold buffers, against 2,360 in
release 1.3. The valid bits and port registers stay on the free tree while
the data registers they feed sit behind gates, and the scan chains, stitched
by location, pass between free and gated branches. Hold repair at FF covers
the paths between the two.

4.2 Clock gating
----------------

From release 1.4, synthesis turns the enable of each bank of 8 to 128 bits on
``clk`` into an ICGx1 clock gate (``doc/spec.rst``, section 7.1). The ports'
registers and the ``cfg_clk`` domain keep the free clock. Synthesis ties the
test enable of each gate it infers low, and the scan stage joins it to
``scan_en`` before the chains are stitched. The scan stage then assigns each
flop to the clock port that its clock pin reaches through buffers and gates,
so that the 67 ``cfg_clk`` flops stay one segment at the head of chain 0. The
gates of the three builds are given in the following table, with the flops
behind them as the final netlists of the flow hold them.

======================  ============  =======  ===============  ============
Build                   Inferred and  Flops    Flops behind     Tree buffers
                        lane gates    free     one / two gates  free / behind
======================  ============  =======  ===============  ============
800 MHz release         79 + 3        1,493    6,469 / 1,116    143 / 694
1 GHz grade             79 + 3        1,493    6,469 / 1,116    150 / 600
Four-lane derivative    91 + 4        1,545    7,824 / 1,488    170 / 955
======================  ============  =======  ===============  ============

A lane register whose bank has an enable sits behind both its own gate and
the lane's gate. The buffers behind a gate stop with it, so a closed gate
saves the power of its subtree as well as that of its flops. A cap of 128
bits lets each gate take a whole bank and leaves the buffers to the tree
builder. With smaller gates the free tree had to reach 476 gate pins spread
over the block and grew to 981 buffers (``runs/12_power_recovery.rst``,
section 4).

The gates are placed by global placement with the rest of the logic, between
the enable logic that drives them and the bank that they clock. The
placement stage reports the distance of each gate from the centre of its
flops (``build/fpc/reports/gates_placement.txt``). For the release it is
given in the following table. The lane rows include the lane's own gate, which clocks
about 1,330 flops over the whole lane and is the farthest gate in each lane.

==========  =====  ==============  =============
Unit        Gates  Mean (um)       Largest (um)
==========  =====  ==============  =============
ingest      22     20.3            38.2
lane 0      12     17.9            48.8
lane 1      12     35.0            101.8
lane 2      12     27.5            68.3
rounder     5      14.9            22.7
retirement  7      8.0             10.0
compare     4      26.6            41.8
registers   8      16.6            24.0
==========  =====  ==============  =============

The distance is Manhattan, to the mean position of the gate's flops. The
means of the grade range from 7.8 to 36.6 um and those of the derivative
from 6.7 to 44.3 um. Over the release's 82 gates, the median distance of a
gate from the centre of its bank is 19 um, and the median of the banks' mean
flop distance from their own centre is 13 um. A typical gate therefore
stands at the edge of its bank or just outside it rather than among its
flops.

The first gated layouts moved 226 of the release's 350 signal pins, because
the pin placer chooses positions from the netlist. Every build now takes its
signal pins from release 1.3's committed abstract (``PIN_PLACEMENT_LEF``), as
the grade and the derivative already did, and the three abstracts are
byte-equal to release 1.3's.

4.3 Tree and scan order of release 1.5
--------------------------------------

From release 1.5 the data banks without a reset are gated too, and a gate
takes at most 64 bits, so that one or two leaves serve it without a root
buffer of its own. The leaves take at most 40 pins at a slew aim of 55 ps at
SS. The gates and trees of the three builds are given in the following table.

======================  ============  =======  ===============  ==========  ======
Build                   Inferred and  Flops    Flops behind     Tree cells  Levels
                        lane gates    free     one / two gates
======================  ============  =======  ===============  ==========  ======
800 MHz release         161 + 3       932      4,071 / 4,239    945         9
1 GHz grade             161 + 3       932      4,071 / 4,238    1,194       10
Four-lane derivative    192 + 4       984      4,418 / 5,651    1,627       11
======================  ============  =======  ===============  ==========  ======

The memories' clock buffers hang two levels above the nearest register leaf,
so that each memory is clocked ahead of the flops that write it, where its
50 ps hold time lies. A clock gate's input net is no leaf for this search.
The ``cfg_clk`` tree takes a chain of 11 to 13 BUFx2 cells at its root, which
brings its mean arrival within 10 ps of ``clk``'s at FF or SS
(``doc/spec.rst``, section 6.2).

After the tree is built the chains are stitched again, branch by branch and
leaf by leaf (``doc/spec.rst``, section 7.4), with a lockup latch where a chain
passes from one branch to another, besides the ``cfg_clk`` segment's (their
count in each build is given in the integration notes, section 9). The
placement pictures show the latches in yellow beside the gates in black.
Scan links across branches had taken about half of the hold buffers of
release 1.4. The buffers by class are given in runs/13_hold_recovery.rst.

4.4 Clock structure of release 1.6
----------------------------------

The mean arrival of ``clk`` is set by the number of cells between the port
and a register, each costing 28 to 44 ps at SS. In release 1.5 a register
behind a lane gate and a bank gate sat eight levels deep, and four of those
levels were the two gates and the BUFx12f root buffer that the builder puts
behind every gate it traces through. The free branches were padded with
single-fanout buffers to match them. Release 1.6 takes those levels out and
balances the tree afterwards, in four steps of the clock stage:

1. The subtree behind each clock gate is built on its own, with the leaves
   of section 4.3 (40 pins, 55 ps slew aim).
2. Each lone buffer behind a gate, the root buffer and any single branch
   buffer below it, is removed, and the gate takes a size from a table keyed
   by the last removed buffer: ICGx5 for a BUFx12f, BUFx8 or BUFx6f and
   ICGx3 for a BUFx4. A lone buffer that drives registers stays, because a
   gate on a leaf's 40 clock pins gave slews over 60 ps at TT. ICGx5 has the
   clock pin capacitance of ICGx1 (2.2 fF), where ICGx8DC, tried first, has
   5.9 fF and cost 0.3 to 0.4 mW of cell power. The larger gates are used at
   this step alone and stay out of synthesis and repair.
3. The top of the tree is built from the port, with the gates and the free
   registers as its sinks and the trees behind the gates left in place. It
   spans the whole L, so it takes a BUFx24 root and may use BUFx16f cells.
   To balance the gated branches against the free ones, the builder resizes
   the cells below the gates, and gave 600 leaves an LVT BUFx12f on 5 to 18
   register pins with slews near 20 ps.
4. Every buffer that drives registers, and then every gate, takes the
   smallest RVT cell (BUFx4, BUFx6f, BUFx8 or BUFx12f; ICGx1 to ICGx5) whose
   slew at its pins stays within 48 ps at SS, the builder's own aim (4/5 of
   the 60 ps limit). The oversized leaves had drawn 0.6 mW more than release
   1.5's leaves, and the ICGx5 gates 0.27 mW more than ICGx1
   (runs/14_clock_structure.rst, section 7).
5. The builder does not count the time behind a gate when it balances the
   top, and the smaller leaves add their own spread. The registers are
   grouped by the gate of their bank, or by the cell driving their clock
   pins where no gate lies below the top. A group whose mean arrival at SS
   lies below the median of all registers gets one BUFx2 for each 25 ps, in
   front of its gate or cell, in up to three rounds; each drives one pin.
   Where the cell also drives gates, as a lane gate does, the group's
   registers are first moved onto a leaf of their own, so that the gates are
   not delayed with them, and those leaves are sized as in step 4.

The memories' clock buffers hang three levels above the nearest register
leaf (two in release 1.5); the ``cfg_clk`` delay chain and the scan order
follow as in section 4.3. The stage's figures are given in the following
table, with placement parasitics, from the clock stage logs of the builds at
commit 1a40069.

======================  ============  ==========================  ===========  ==============
Build                   Lone buffers  Gates ICGx1 / x2 / x3 /     Padding      Mean arrival
                        removed       x4 / x5                     buffers      SS / FF (ps)
======================  ============  ==========================  ===========  ==============
800 MHz release         153           22 / 22 / 58 / 29 / 33      189          317.4 / 164.6
1 GHz grade             165           18 / 31 / 35 / 33 / 47      193          306.4 / 162.4
Four-lane derivative    209           22 / 29 / 45 / 28 / 72      382          306.8 / 164.3
======================  ============  ==========================  ===========  ==============

The leaves end as 439 BUFx4, 176 BUFx6f, 13 BUFx8 and 37 BUFx12f in the
release, 674, 103, 10 and 20 in the grade, and 642, 174, 10 and 41 in the
derivative. Padding buffers include the leaves that the padding splits off.
The stage's mean lies some 18 ps above sign-off's, which reads the routed
parasitics.

A trunk designed from the floorplan, a root at the pin and one strong tap
per unit at the centroid of its sinks, was tried and made the mean later,
because each tap's tree was built against no other
(runs/14_clock_structure.rst, section 4). The top therefore stays with the
builder, whose root site and branches can move from run to run.

``make check-clock-structure`` holds the clock stage's database to this
structure: no gate drives a lone branch buffer, every gate is one of ICGx1 to
ICGx5, no register lies deeper than 8 cells free, 9 behind one gate
or 10 behind two, and every port register's arrival at SS lies within 50 ps
of the mean. Padding and delay buffers (``clkpad_*``, ``clkdelay_*``) are
left out of the depth, and a delay buffer behind a gate is no lone buffer.
The check also requires the ``clk`` port to drive exactly one root buffer,
FIRM and within 5 um of the pin. Every pair of gated banks that a hold path
at FF joins within 25 ps of slack (the hold margin plus 10 ps) is held to its
arrivals at FF, and the capture bank may arrive 15 ps after the launch bank
at most. The builder places release 1.6's roots and leaves them PLACED,
20.96, 0.38 and 8.00 um from the pin in the release, grade and derivative, so
those layouts fail the root rule.

The table below gives the chain figures of release 1.6, which fails the
chain rule on four of its pairs as well.

=========================  =====  ========  ========  ==========  ==========
Layout                     Pairs  Mean      Max       Over 15 ps  Worst hold
=========================  =====  ========  ========  ==========  ==========
release 1.6                60     +4.4 ps   +22.5 ps  4           +15.1 ps
=========================  =====  ========  ========  ==========  ==========

The mean and maximum are of the capture bank's arrival less the launch
bank's, and the worst hold slack is the least at FF on any path. The worst
pair runs from the bank of ``clockgate$_103`` at 154.7 ps into that of
``clockgate$_76`` at 177.2 ps.

4.5 Clock balance of release 1.7
--------------------------------

Release 1.6 balanced its tree against one median, in whole BUFx2 steps in
front of gates and leaves, and left consecutive gated banks up to 30 ps
apart: in the 800 MHz release, 897 of the 970 hold buffers between gated
banks are there because a capture bank is clocked after its launcher. The
builder's root stood 21 um from the pin, at a site that moved between runs.
Release 1.7 keeps steps 1 to 4 of section 4.4 and replaces step 5:

1. The root buffer that the ``clk`` port drives is moved to the legal site
   nearest the pin and fixed there, so that the top starts at the pin in
   every build and every run.
2. A buffer of the top whose only load is another buffer is taken out. The
   builder put such buffers on free branches as delay, and they became the
   latest branches once the leaves were sized.
3. Every buffer that drives tree cells and misses the 48 ps slew aim at its
   loads takes the next larger cell until it meets it. None is made smaller.
4. The registers are grouped as in section 4.4, by the gate of their bank or
   by the cell that drives their clock pins. The pairs of groups that hold
   repair would join are found from the worst hold path of every endpoint
   within 5 ps of the flow's hold margin. In up to five rounds each group is
   moved toward the register median at SS:

   * a group that captures from another is never moved later than its
     launcher plus 3 ps, and a launcher that a capture group follows late is
     delayed up to that capture, by 40 ps a round at most;
   * an early bank gets one delay buffer between its gate and all of the
     gate's loads, where it stops with the bank, and an early free group a
     pad in front of its leaf;
   * the cell of each new buffer is chosen by trial, from BUFx2 to BUFx5,
     as the one whose arrival comes nearest the aim, which gives steps finer
     than one BUFx2;
   * a late bank tries the larger gate sizes (ICGx1 to ICGx5) and keeps its
     leaves. The leaves keep the size of step 4 of section 4.4 in every
     group, because larger leaves for the late banks and fast delay cells
     (BUFx12f, BUFx16f) raised the release's cell power by 0.6 mW over its
     goal at a first build without moving the late end of the range;
   * a delay buffer or pad that brings its group no nearer the aim is taken
     out.

5. The memories' buffers, the ``cfg_clk`` delay chain, the scan order and the
   repair follow as in sections 4.3 and 4.4.

The stage's figures are given in the following table, with placement
parasitics, from the clock stage logs of the builds at commit 3571229 (ps at
SS).

======================  ==========  ===========  ==============  ==============  ==============
Build                   Top built,  Leaves and   Balanced        Delay buffers,  Mean with
                        root fixed  branches     (range)         pads            memories
                        (mean)      sized
======================  ==========  ===========  ==============  ==============  ==============
800 MHz release         274.0       287.3        298.2           65, 158         306.8
                                                 (269.3-359.4)
1 GHz grade             274.6       284.8        300.4           92, 172         308.5
                                                 (256.3-377.5)
Four-lane derivative    273.0       284.3        304.3           137, 249        310.4
                                                 (265.5-358.5)
======================  ==========  ===========  ==============  ==============  ==============

The root stands at (0.108, 64.530 um), 0.11 um from the ``clk`` pin, in all
three builds. The balance brings the early end of the range up to the
median, but the latest banks, behind a lane gate and a stage gate, stay
where the builder left them (section 6). Three designed trunks, with taps
grouped by unit in pipeline order and the lane gates on taps of their own,
were built and made the mean 24 to 69 ps later than the builder's top
(runs/15_clock_balance.rst, section 4.1), so the top stays with the builder
and only its root is fixed.


5 Routing
=========

Signals and clocks are routed on M2 to M7, with M1 for pin access, and the
supplies use M1, M2, M8 and M9. The routed design is filled with filler and
decap cells of both thresholds. The routing is summarized in the following
table.

=============================  ===============
Figure                         Value
=============================  ===============
Wire length                    318,829 um
Vias                           495,925
Global route overflow          none (no gcell over capacity)
Router violations              0
=============================  ===============

The use of each layer around the inner corner, where the lane sums cross to
the rounder, is given in ``runs/06_closure.rst``, section 5. It is 1.2 to 1.3
times the average of the logic on M3, M5 and M7.

6 Results
=========

The sign-off figures of the release 1.4 layout (commit e351fa0) are given in
the following table. Setup is at SS and hold at SS and FF, with extracted
parasitics and 5 % derates (10 % on the SRAMs). The drop and the power are at
the typical corner with the workload's activity, and the drop is fed at the
M9 pins. The slacks rest on the SRAMs' typical-only views and are estimates.

=============================  ===============
Figure                         Value
=============================  ===============
Setup WNS, SS                  +107.8 ps
Hold WNS, SS                   +27.1 ps
Hold WNS, FF                   +11.9 ps
Clock slew at a sink, TT       24.5 ps
Port register skew, SS         32.1 ps
Static IR drop, worst rail     1.83 % (12.8 mV)
Cell power at the workload     14.82 mW
Cells (sign-off count)         49,581
Cells (flow count, no fill)    52,692
Cell area                      7,466 um2
Use of rows, with taps         55.2 %
DRC and router violations      0
=============================  ===============

The flow count includes the taps. The cell power leaves out the SRAMs, whose
share is an estimate (``doc/integration.rst``, section 5.2).

7 Hand-off views
================

``make handoff`` writes the views in the following table into
``build/fpc/final``. The text views and the scan chain list are committed
under ``handoff/`` by ``make handoff-update``, and each sign-off run compares
them with the ones it has built.

==========================  ==============================================
File                        Content
==========================  ==============================================
``fpc.gds``                 layout, with the kit's cell layouts merged
``fpc.def``                 final placed and routed design
``fpc.v``                   final netlist
``fpc_ss.spef``             parasitics for the SS corner
``fpc_ff.spef``             parasitics for the FF corner
``fpc_ss.lib``              timing view at SS
``fpc_ff.lib``              timing view at FF
``fpc.lef``                 abstract, blocking only the L
``fpc_func.sdc``            functional-mode constraints, written out in full
``fpc_shift.sdc``           shift-mode constraints, written out in full
==========================  ==============================================

The kit has one set of extraction rules, so both SPEF files hold the same
parasitics. Each timing view is written in a session with its corner alone,
from the functional-mode constraints without the port driving cells, which
the parent's netlist supplies. The SRAM layouts are not in the kit, so their
cells in the GDS are empty and only their LEF pins are checked. The abstract
keeps the notch free for the neighbour: every layer is blocked over the two
legs of the L, and the supply pins are the M9 straps. The GDS is written
without dates, so that its checksum names the layout.


8 Speed grade at 1 GHz
======================

The 1 GHz grade (``make GRADE=1ghz``, settings in ``flow/grade_1ghz.mk``) is
laid out by the same stages in the same outline, grid and macro placement,
with the same clock gates, and its floorplan takes its signal pins from the
release's committed abstract (``handoff/fpc.lef``) as every build does. It
differs in two ways. The layout reads the SLVT cells as well, and only a last
setup round after the RVT and LVT repair at global route may use them. That
round swaps threshold voltages and makes no other change, aims 60 ps past
zero, and holds scan enable low, so that SLVT cells go to functional paths
alone. Fill includes the SLVT filler and decap cells, because the filler step
stops without fill of the same implant beside SLVT cells. The run that chose
these settings is ``runs/08_speed_grade.rst``, and the grade's pictures are
``doc/fpc_1ghz_placement.png`` and ``doc/fpc_1ghz_routed.png``.

From release 1.8 the grade's final stage starts from an ECO round on the
routed database (``flow/eco.tcl``, ``ECO := 1`` in ``flow/grade_1ghz.mk``).
The round reads the constraints again once the routed parasitics are in, so
that the port budgets refer to the routed arrival of the register that they
measure, as sign-off's do; the earlier stages read them against the
estimate's arrivals. It then steps the leaf buffer of each port register
clocked within 5 ps of the 50 ps port spread after the mean up one leaf size,
and puts a BUFx2 in front of each flop pin whose hold path starts at an input
port with less than the 15 ps hold margin, one a step. Only the new and
resized cells move, and only their nets and the nets that lost a pin are
routed again. In the 1.8 layout it stepped one leaf (BUFx4 to BUFx6f, the
rounder input registers at the ends of chains 13 and 14) and added 14
buffers on ``scan_in`` and ``cfg_addr`` paths, which mended a hold miss of
``scan_in[9]`` (-16.7 ps at SS) and a port skew of 50.5 ps that the first
sign-off of the layout showed (``runs/16_rtl_repair.rst``, sections 3 and
4). The release and the derivative do not take the round.

The sign-off figures of the grade's 1.4 layout (commit 794757e) are given in
the following table, measured as in section 6.

=============================  ===============
Figure                         Value
=============================  ===============
Setup WNS, SS                  +68.4 ps
Hold WNS, SS                   +23.0 ps
Hold WNS, FF                   +6.6 ps
Tree latency of ``clk``, SS    296 to 326 ps
Tree buffers of ``clk``        750
Hold buffers                   4,419
Clock slew at a sink, TT       26.3 ps
Port register skew, SS         40.3 ps
Static IR drop, worst rail     2.14 % (15.0 mV)
Cell power at the workload     18.48 mW
Cells (sign-off count)         50,103
Cells (flow count, no fill)    53,214
SLVT cells                     2,026 (4.0 %)
Cell area                      7,582 um2
Use of rows, with taps         56.1 %
DRC and router violations      0
=============================  ===============

The grade's sign-off holds the port register skew to 50 ps. The skew rose
from 19.2 ps in release 1.3 to 40.3 ps, which leaves 9.7 ps.

9 Four-lane derivative
======================

The four-lane derivative (``make DERIVATIVE=4lane``, settings in
``flow/derivative_4lane.mk``) is laid out by the same stages with the same
settings, grid, clock tree rules and repair margins, in an outline of its own.
Its floorplan differs in three ways. The west leg is 104.004 um wide instead of
79.974 um, with the release's height, south leg and notch. Queues 0, 1 and 3
stand at the north end of the west leg (setting ``NORTH_QUEUES``), and queue 2
and the log at the east end of the south leg. Every signal pin is taken from
the release's committed abstract, as for the 1 GHz grade. The outline is given
in the following table.

=============================  ==================
Figure                         Value
=============================  ==================
Bounding box                   165.078 x 190.08 um
South leg height               101.52 um
West leg width                 104.004 um
Notch                          61.074 x 88.56 um
Area of the L                  25,969 um2
Row area                       16,620 um2
=============================  ==================

The seven SRAMs stand upright with their pins facing the logic, as the
following table shows. Queue 3 stands flush with the notch edge, its pins
facing west into the strip that lanes 1 and 3 share east of queue 1. The
tables stand at the nearest site to 0.3 of the west leg's width where an M9
strap of each supply crosses their bars.

========================  ==================  ===================  ======
Instance                  Macro               Lower left (um)      Orient
========================  ==================  ===================  ======
queue 0                   fakeram_256x128     17.928, 106.08       R0
queue 1                   fakeram_256x128     34.648, 106.08       MY
queue 3                   fakeram_256x128     87.284, 106.08       R0
queue 2                   fakeram_256x128     127.138, 15.36       R0
mismatch log              fakeram_256x128     148.358, 15.36       R0
issue table               fakeregfile_128x64  32.184, 54.0         R0
retirement table          fakeregfile_128x64  32.184, 18.24        MY
========================  ==================  ===================  ======

The run that laid it out first is ``runs/10_four_lanes.rst``, and its
pictures are ``doc/fpc_4lane_placement.png`` and
``doc/fpc_4lane_routed.png``. The sign-off figures of the derivative's 1.4
layout (commit 794757e) are given in the following table, measured as in
section 6.

=============================  ===============
Figure                         Value
=============================  ===============
Setup WNS, SS                  +125.7 ps
Hold WNS, SS                   +22.9 ps
Hold WNS, FF                   +11.9 ps
Tree latency of ``clk``, SS    393 to 414 ps
Tree buffers of ``clk``        1,125
Hold buffers                   5,471
Clock slew at a sink, TT       24.9 ps
Port register skew, SS         11.2 ps
Static IR drop, worst rail     1.85 % (13.0 mV)
Cell power at the workload     15.53 mW
Cells (sign-off count)         60,683
Cells (flow count, no fill)    64,284
Cell area                      9,104 um2
Use of rows, with taps         55.4 %
DRC and router violations      0
=============================  ===============

The latency of ``clk`` rose by about 110 ps against release 1.3 (282 to
299 ps), the most of the three builds, because the derivative's tree is the
widest.

10 Spare cells and metal-only revisions
=======================================

From release 1.3, every build places groups of spare cells, so that a later
change of function needs new metal masks only. The 800 MHz release, the 1 GHz
grade and the four-lane derivative take the same settings from
``flow/config.mk``, which are given in the following table.

==================  ============================================================
Setting             Value
==================  ============================================================
``SPARE_GROUP``     2 NAND2x1, 2 NOR2x1, 2 INVx1, 1 BUFx2, 1 AO22x1, 1 OA22x2,
                    1 XOR2x1 and 2 SDFHx1, all RVT
``SPARE_TIE_CELL``  TIELOx1, one in each group, driving every input of the group
``SPARE_PITCH``     30 um, one group in each square of a 30 um grid over the die
                    that rows cover at least half of
``SPARE_UNITS``     one more group beside the registers of ``u_regs`` (register
                    unit), ``u_compare.verdict_*`` (verdict register) and
                    ``u_ingest.*malformed*`` (ingest's record checks)
==================  ============================================================

The outputs of every spare are left open. The groups are inserted by
``flow/spares.tcl``, which ``flow/place.tcl`` calls after global placement and
electrical repair and before legalization. Rows stop at the macros' halos and
at the notch, so no group stands there. The combinational spares, the tie
cells and the tie nets are marked dont-touch to keep them from later repair.
The spare flops are left free, because the clock tree builder stops on a
dont-touch flop. Their clock pins are tied low instead, so that they are no
sink of the tree.

Every stage report (place, clock tree, route and final) counts the spares, and
the stage stops if one is missing. The final stage writes the spare list with
the instance, cell, lower-left corner (``x_um``, ``y_um``) and group of each
spare. The list is committed as ``fpc_spares.txt`` under ``handoff/``,
``handoff/1ghz/`` and ``handoff/4lane/``, and sign-off's rebuilt check
compares it with the one it builds. The project's own check ``spares``
(``scripts/checks/spares.tcl``) finds every inserted spare in the final
netlist with its cell, and holds the spares to at most 1 % of the placed cells
with no SLVT cell among them. It fails on a netlist with one spare removed
(``make check-bad-spares``).

The counts of the 1.3 layouts, built with 8 threads, are given in the
following table. They come from the flow's stage reports, and the placed cells
include the taps.

==========================  ======  ======  ============  ============
Build                       Groups  Spares  Placed cells  Use of rows
==========================  ======  ======  ============  ============
800 MHz release             19      247     51,794        54.8 %
1 GHz grade                 19      247     53,716        56.1 %
Four-lane derivative        23      299     62,508        54.5 %
==========================  ======  ======  ============  ============

The placement picture ``doc/fpc_placement.png`` shows the spares in magenta.
The sign-off figures of the 1.3 layouts are recorded in
``runs/11_spares_eco1.rst``.

The abstracts of all three builds are byte-equal to release 1.2's.
``make lef-compare`` passes, and so does ``make DERIVATIVE=4lane
lef-compare-pins`` for the derivative. The 1.3 layouts differ from release
1.2's in every layer, because cells were added. Release 1.2 stays rebuildable
from its own commit.

A metal-only revision of the 800 MHz release is built with
``make REVISION=NAME``, whose settings are in ``flow/revision.mk``. The
release's routed base is rebuilt in ``build/fpc_NAME/base``, and
``flow/functional_eco.tcl`` runs the revision's change script
``eco/NAME/change.tcl`` on it. ``eco/README.rst`` lists the revision's files
and steps.

Revision eco1 added CTRL bit 3, LOG_SKIP_UNVERIFIED, to the 800 MHz release's
1.3 base. From release 1.4 the bit is part of the RTL of every build, and
revision eco1 is rebuilt and signed off from commit 61a363c, whose figures are
given below. Nine spares carried the change, as the following table shows.

================================================  ===============================================
Function                                          Spares
================================================  ===============================================
CTRL bit 3 register                               ``spare_g02_sdfhx1_1``
write multiplexer                                 ``spare_g02_ao22x1_0``
next state with the synchronized ``cfg_rst_n``    ``spare_regs_nor2x1_0``
verdict code equals 3                             ``spare_g03_nor2x1_0``, ``spare_g03_nand2x1_0``
effective log enable and its complement           ``spare_g03_oa22x2_0``, ``spare_g03_invx1_1``
read data bit 3 under the CTRL read select        ``spare_g03_nor2x1_1``, ``spare_regs_oa22x2_0``
================================================  ===============================================

The effective log enable and its complement replace LOG_ENABLE at the log's
write-control gates. The 26 nets whose pins changed, new and base, were routed
again, and everything else stayed as in the base, fill included. The new flop
is clocked from ``clknet_leaf_67_clk``, the ungated leaf net that clocks CTRL
bits 1 and 2, which was checked to be driven from ``clk`` through clock
buffers alone. It joins scan chain 1 at position 215, between the core flops
``u_compare.compare_ref[16]`` and ``u_compare.compare_ref[13]``. Chain 1
therefore holds 573 flops instead of 572, and the other chains are unchanged.
Chain 0, with its ``cfg_clk`` segment and lockup latch, is untouched.

The base and revision GDS were compared layer by layer with
``scripts/compare_gds_layers.py``. The result is given in the following table.

==================================  ==========
Layers                              Result
==================================  ==========
M2 to M7, V1 to V6                  changed
Every base layer, M1                unchanged
V7, M8, V8, M9 (supplies)           unchanged
==================================  ==========

A metal-only revision therefore needs new masks for the twelve changed layers.
Sign-off's frozen check holds the base layers, the pins, the outline and the
clock tree to the base, with the new sink listed as an exception, and the
supply layers V7 to M9 as well.
