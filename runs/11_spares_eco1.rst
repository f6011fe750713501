.. ---------------------------------------------------------------------------
.. 11_spares_eco1.rst : spare cells in every build, and revision eco1
.. ---------------------------------------------------------------------------

=================================================
Run 11: spare cells and revision eco1
=================================================

1 Design
========

Release 1.3 puts spare-cell groups into the layouts of the 800 MHz release, the
1 GHz grade and the four-lane derivative (``doc/spec.rst``, section 14.1), and
then changes the function of the 800 MHz block by metal alone: revision eco1
adds CTRL bit 3, LOG_SKIP_UNVERIFIED (section 14.2). The RTL, the constraints
and every layout setting of the three builds are those of release 1.2. Only
the placement stage gained the spare insertion, and the final stage the spare
list.

The 1.3 layouts differ from release 1.2's in every layer, because cells were
added. Release 1.2 stays rebuildable from its own commit (233b08f), and each
build keeps its one sign-off configuration. Revision eco1 is metal-only
against the 1.3 base of the 800 MHz block, not against the 1.2 masks.

2 Spare cells
=============

A group holds two NAND2x1, two NOR2x1, two INVx1, a BUFx2, an AO22x1, an
OA22x2, an XOR2x1 and two SDFHx1, all RVT, and one TIELOx1 that drives every
input of the group. The groups stand on a 30 um grid, one in each square that
rows cover at least half of, and one more beside the registers of the register
unit (group ``regs``), the verdict register (``verdict``) and ingest's record
checks (``records``). The counts from the stage reports of the sign-off builds
are given in the following table.

===================  ======  ======  ============  ==========  ==============
Build                Groups  Spares  Spare flops   Of placed   Placed cells
===================  ======  ======  ============  ==========  ==============
800 MHz release      19      247     38            0.48 %      51,794
1 GHz grade          19      247     38            0.46 %      53,716
Four-lane            23      299     46            0.48 %      62,508
===================  ======  ======  ============  ==========  ==============

Placed cells here include the taps, as the stage reports and the own checks
count them. Each stage report from placement on counted every spare, and the
own check ``spares`` found all of them in each final netlist (section 4). It
fails on a netlist with one spare deleted (``make check-bad-spares``):

.. code-block:: text

   removed spare_g00_tielox1_0
   ok   spares fails on its bad input: FAIL spares: 246 of 247 inserted spares in the netlist,
        0.48% of 51794 placed cells, at most 1%; missing: spare_g00_tielox1_0

The placement pictures (``doc/fpc_placement.png``) show the groups in magenta
over both legs. None stands in a halo or on the notch, because the rows stop
there. The release's legalization after the insertion moved cells by 0.2 um
on average and 25.3 um at most, by the place stage's report, which counts the
repair buffers' moves as well.

3 Cells by stage
================

The counts of each stage against release 1.2 are given in the following table
(cells with taps, use of the rows, flow's worst setup slack at SS).

===========  ===================  ===================  ===================
Stage        Release 1.2 / 1.3    Grade 1.2 / 1.3      Four-lane 1.2 / 1.3
===========  ===================  ===================  ===================
place        48,235 / 48,482      49,109 / 49,356      59,004 / 59,303
clock tree   50,482 / 50,952      51,309 / 51,924      60,951 / 61,532
route        51,610 / 51,794      52,716 / 53,716      61,916 / 62,508
use of rows  54.6 / 54.8 %        55.6 / 56.1 %        54.0 / 54.5 %
final setup  +110.7 / +142.9 ps   +47.3 / +44.6 ps     +90.2 / +114.2 ps
===========  ===================  ===================  ===================

4 The 1.3 bases
===============

Each base was signed off from a clean checkout of commit 8ff4825 with an empty
build folder (``make signoff``, ``make signoff-1ghz`` and
``make signoff-4lane``, each with ``SIGNOFF_FLAGS=--record``), the three side
by side at 8 threads. All three ended SIGNOFF PASS with 29 checks passed and
frozen, antenna, levels, faults and record not applicable, and the seven own
checks passed. The release's run ended as follows.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 471 s
   PASS  slack        36 of 36 items passed, 1255 s
   PASS  rtl          7 of 7 items passed, 2303 s
   PASS  drc          3 of 3 items passed, 2339 s
   PASS  mutants      2 of 2 items passed, 2607 s
   SIGNOFF PASS fpc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS scan_shift: 16 chains of 9144 flops shift, lengths 571 to 572, spread 1 (at most 10), 125 s
   PASS utilization: 54.8% of 13678 um2 of rows (51794 cells), target 54%, accepted 50% to 60%
   PASS spares: 247 of 247 inserted spares in the netlist, 0.48% of 51794 placed cells, at most 1%
   checks: all 7 passed

The rebuilt check compared seven views of each build, the spare list among
them. The figures of each base against release 1.2 are given in the following
table, all from sign-off.

==========================  ===================  ===================  ===================
Figure                      Release 1.2 / 1.3    Grade 1.2 / 1.3      Four-lane 1.2 / 1.3
==========================  ===================  ===================  ===================
Setup at SS (ps)            +119.0 / +154.4      +111.0 / +117.4      +103.0 / +123.0
Hold at SS (ps)             +32.5 / +25.4        +38.8 / +36.9        +31.9 / +33.2
Hold at FF (ps)             +12.2 / +11.8        +12.5 / +12.6        +11.0 / +8.9
Placed cells, no taps       48,499 / 48,683      49,605 / 50,605      58,315 / 58,907
Cell area (um2)             7,385 / 7,405        7,512 / 7,587        8,875 / 8,953
SLVT cells                  0 / 0                2,731 / 2,300        0 / 0
Power (mW, estimate)        55.6 / 55.7          64.7 / 64.8          61.9 / 61.9
Static drop                 1.83 / 1.83 %        2.14 / 2.14 %        1.85 / 1.85 %
Wire length (um)            318,829 / 318,663    317,390 / 325,432    398,808 / 400,727
Scan chains (flops)         571 to 572           571 to 572           682 to 683
==========================  ===================  ===================  ===================

The release's rows are 54.8 % used against the plan's estimate of about
55.2 %. The abstracts are byte-equal to release 1.2's, so ``make lef-compare`` passes
for the release and the grade, and ``make DERIVATIVE=4lane lef-compare-pins``
for the derivative. The grade's SLVT count fell by 16 %, within the 25 % that
its SLVT share may move, and its setup moved by +6.4 ps.

Two setup figures moved by more than 20 ps, both for the better, with no
setting changed. In the release, the 1.2 worst path was lane 0's result
(``sum`` to ``res``, +119.0 ps at sign-off, +110.7 ps in the flow). In 1.3
the same class has +215.3 ps in the flow, with the launch and capture clocks
as before (50.1 and 45.2 ps apart), because its data path became 99 ps
shorter (1,058.6 to 959.4 ps). The spares, inserted after global placement,
shift the legalized placement and so the repair's choices on the long carry
chains. The worst path is now lane 2's multiplier (+154.4 ps). In the
derivative, the 1.2 worst path was lane 1's multiplier (+102.7 ps at
sign-off, +90.2 ps in the flow), whose class has +131.4 ps in the flow in
1.3. The derivative's worst path is now lane 0's multiplier
(+123.0 ps), and its FF hold fell by 2.1 ps to +8.9 ps, still positive.

5 Multiplier paths and lane clock skew
======================================

``make path-report`` now gives each lane's multiplier paths (queue beat and
step registers to the partial sums) a class of their own, which the class
"everything else" held before. The worst setup slack at SS of each class, from
the flow's parasitics on the sign-off builds, is given in the following table.

=================  ===========  ===========  ===========  ===========
Build              Lane 0       Lane 1       Lane 2       Lane 3
=================  ===========  ===========  ===========  ===========
Release 1.2        +136.4       +123.7       +120.9
Release 1.3        +145.7       +146.2       +142.9
Grade 1.3          +119.9       +122.2       +105.3
Four-lane 1.3      +114.2       +131.4       +129.0       +124.6
=================  ===========  ===========  ===========  ===========

For the worst setup path into each lane's registers the report also gives the
clock arrival at the launch and capture flops. The derates make the shared
part of both clock paths differ too, which the timer returns as the
reconvergence credit, so the skew is the launch arrival less the capture
arrival and the credit. The results are given in the following table.

============  ====  ======================  ============================  ======  =======  ======  =====
Build         Lane  Launch                  Capture                       Launch  Capture  Credit  Skew
                                                                          (ps)    (ps)     (ps)    (ps)
============  ====  ======================  ============================  ======  =======  ======  =====
Release 1.3   0     ``m_step[0]``           ``mul_value1[14]``            280.0   232.5    13.4    34.1
Release 1.3   1     ``buf_beat[0][23]``     ``mul_value0[15]``            283.7   236.7    31.0    16.0
Release 1.3   2     ``m_step[0]``           ``mul_value1[15]``            284.1   229.8    13.4    40.9
Grade 1.3     0     ``m_step[0]``           ``mul_value1[15]``            298.2   248.6    14.2    35.4
Grade 1.3     1     ``buf_beat[0][21]``     ``mul_value1[15]``            295.8   247.2    32.7    15.9
Grade 1.3     2     ``buf_data[0][23]``     ``mul_value0[12]``            296.4   241.4    34.1    20.9
Four-lane     0     ``m_step[0]``           ``mul_fine0[0]``              333.8   270.7    19.3    43.8
Four-lane     1     ``m_step[0]``           ``mul_coarse1[4]``            348.8   271.6    19.3    57.9
Four-lane     2     ``term1[33]``           ``res[156]``                  333.6   272.7    38.2    22.7
Four-lane     3     ``sum[32]``             ``res[191]``                  338.4   277.6    38.0    22.8
============  ====  ======================  ============================  ======  =======  ======  =====

Revision eco1 gives the same multiplier figures and skews as its base.

Every skew above 30 ps has the same cause. The launch flop is the multiplier's
step counter ``m_step``, which runs on the ungated core clock, and the capture
flops are the partial sums behind the lane's clock gate. The two clock paths
share only the root and the first buffer. Below that, the ungated path passes
four more buffer levels, and the gated path the gate and three levels, whose
delays sum to 35 to 60 ps less. The clock tree builder balances gated branches
against free ones only coarsely. The effect costs these paths setup margin
and gives them hold margin, and every such path meets setup by 114 ps or more.
No change was made. In lane 1 of the derivative, the lane that shares its
strip with lane 3, the ungated branch is longest (348.8 ps).

The figure of 48 to 53 ps for the 1.2 derivative's lane 1 was read without
the reconvergence credit. The same report on the 1.2 layout gives that lane's
worst path (``buf_data[0][62]`` into ``mul_coarse1[0]``, +90.2 ps in the
flow) a launch clock of 295.3 ps, a capture clock of 242.2 ps and a credit of
43.7 ps, so 9.4 ps of skew; that launch flop shares more of the capture
flop's tree than ``m_step`` does. In 1.3 lane 1's multiplier class has
+131.4 ps despite 57.9 ps of skew on its worst path, because its logic was
repaired differently.

6 Revision eco1
===============

6.1 Patches and testbench
-------------------------

``eco/rtl.patch`` adds the register, its read-back and one term in the log's
write condition. ``eco/tb.patch`` keeps every check of the locked testbench,
adds bit 3 to every CTRL check and models the bit in the expected log, with the
window in which a write during traffic may apply either way. It runs the new
sequence at the end of the registers run, after a reset of both ports, because
sign-off takes at most twelve runs. The sequence covers the reset value, the
read-back with the other bits at both values, bit 3 written and read with
every lane idle, skip off and on over a workload of the 99 unverified records
of ``dot_wide.vec`` and real mismatches (the log at 256 entries with skip on,
further unverified verdicts leaving the overflow bit clear), four CTRL writes
in traffic, two port resets and two core resets in traffic, and the first
access after each reset. The patched registers run failed on the unpatched RTL
(first: ``CTRL written with LOG_SKIP_UNVERIFIED set: read 00000000``), on a
copy that skips code 1 as well, and on a copy that resets the bit to 1.

The locked testbench, unpatched, passed on the patched RTL (16 of 16 items),
which shows that writing 0 keeps release 1.2's behaviour.

6.2 Cones
---------

The patched RTL was synthesized, and ``scripts/compare_cones.py`` compared it
with the base's synthesis register by register. The registers that read the
new one, found by tracing its fan-out, are exactly those of the change, and
with it held at 0, 512 random patterns showed no other register's next state
differing:

.. code-block:: text

   # registers: 9143 in the base, 9144 in the new netlist
   new      u_regs.ctrl_log_skip_unverified$_SDFFE_PP0P_
   reads    u_compare.log_entries[0] ... [8], u_compare.log_overflow, u_compare.log_write
   reads    u_regs.ctrl_log_skip_unverified, u_regs.read_data[3]
   # 13 registers read the new ones, 4 of them differed in simulation; 0 other differences

The ECO stage stops unless this list matches the registers that
``eco/eco1.tcl`` covers.

6.3 The change on the routed base
---------------------------------

The base nets were found from named registers. CTRL bit 1, which resets to 0
like the new bit, is loaded through an AO33 whose inputs give the write
strobe, its complement and the reset term. LOG_ENABLE's loads that reach only
the log's registers (an AND5 and an OR4) are the log's write control, while
its own hold term and the read multiplexer keep the plain bit. The CTRL read
select stands beside LOG_ENABLE in read_data[2]'s OA332. The spares used and
their roles are given in the following table.

=========================  ====================  ==============================================
Spare                      Cell                  Role
=========================  ====================  ==============================================
``spare_g02_sdfhx1_1``     SDFHx1                CTRL bit 3 register
``spare_g02_ao22x1_0``     AO22x1                write multiplexer, inverted
``spare_regs_nor2x1_0``    NOR2x1                next state with the synchronized cfg reset
``spare_g03_nor2x1_0``     NOR2x1                verdict code bits 1 and 0 both set
``spare_g03_nand2x1_0``    NAND2x1               verdict code is not 3
``spare_g03_oa22x2_0``     OA22x2                effective log enable
``spare_g03_invx1_1``      INVx1                 its complement
``spare_g03_nor2x1_1``     NOR2x1                CTRL read select and bit 3
``spare_regs_oa22x2_0``    OA22x2                read value bit 3
=========================  ====================  ==============================================

The flop takes its clock from ``clknet_leaf_67_clk``, which clocks CTRL bits 1
and 2 and is driven from ``clk`` through buffers alone (bit 0 is on a
neighbouring leaf). It joins chain 1 at position 215 between
``u_compare.compare_ref[16]`` and ``u_compare.compare_ref[13]``, so chain 1
holds 573 flops. No base gate lost its last load. No cell was added, removed,
moved or resized, and 26 nets were routed again (the nine outputs, the base
nets that gained or lost a pin, the clock leaf, the scan enable and the three
tie nets), with no router violation. The slack in ps of the worst path
through each changed net, from the revision's own extraction, is given in the
following table.

================================  ========  =======  =======
Net                               Setup SS  Hold SS  Hold FF
================================  ========  =======  =======
scan link into the new flop       +1011.2   +44.4    +10.2
new flop output, ``eco1_skip_n``  +645.5    +92.5    +37.7
next state of bit 3               +517.4    +203.4   +86.2
log write control                 +571.7    +236.8   +105.1
log write control, complement     +749.1    +239.1   +105.1
read value bit 3                  +510.3    +203.8   +86.2
scan enable of the new flop       +371.5    +93.3    +53.5
LOG_ENABLE's inverted output      +637.7    +67.2    +23.2
================================  ========  =======  =======

The base and revision GDS differ in M2 to M7 and V1 to V6, twelve layers, with
an XOR area of 0.03 to 3.0 um2 each. Every other layer, M1 and the supply
layers V7 to M9 included, is unchanged.

6.4 Sign-off
------------

``make signoff-eco1 SIGNOFF_FLAGS=--record`` from a clean checkout of commit
204b358 with an empty build folder rebuilt the base in ``build/fpc_eco1/base``
(its stage reports equal to the release's sign-off build), applied the
patches, synthesized the patched RTL, compared the cones, ran the ECO stage
and wrote the views. The whole sign-off then ended as follows.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  frozen       9 of 9 items passed, 210 s
   PASS  slack        36 of 36 items passed, 268 s
   PASS  coverage     3 of 3 items passed, 353 s
   PASS  bench        16 of 16 items passed, 835 s
   PASS  equiv        6 of 6 items passed, 989 s
   PASS  gatesim      24 of 24 items passed, 1200 s
   PASS  drc          3 of 3 items passed, 1249 s
   PASS  rtl          7 of 7 items passed, 1322 s
   PASS  mutants      2 of 2 items passed, 1413 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS fpc_eco1: 30 passed; not applicable: antenna, levels, faults, record
   PASS scan_shift: 16 chains of 9145 flops shift, lengths 571 to 573, spread 2 (at most 10), 103 s
   PASS spares: 247 of 247 inserted spares in the netlist, 0.48% of 51794 placed cells, at most 1%
   checks: all 7 passed

The frozen check found no change of base layers, pins, outline, clock tree or
the supply layers V7 to M9, with the one allowed clock tree change (the new
sink), and the goals held the frozen figures: cells added, removed, moved and
resized all 0. Sign-off counted 28 nets routed again. Equiv proved all 9,145
registers' next states equal to the patched synthesis. The rtl check proved
9,101 of them equal to the patched RTL and ran the other 44 (multiplier bits)
on 64 random runs of 20,000 cycles with no difference. The bench, coverage
(100 % of lines, 99.8 % of branches), mutants (26 of 30, 19 of 20, the same
five survivors) and gate-level runs used the patched copies.

The figures against the base are given in the following table.

==========================  ===================  ===================
Figure                      Base, 800 MHz 1.3    Revision eco1
==========================  ===================  ===================
Setup at SS                 +154.4 ps            +154.4 ps
Hold at SS                  +25.4 ps             +25.4 ps
Hold at FF                  +11.8 ps             +10.0 ps
Placed cells, no taps       48,683               48,683
Registers                   9,144                9,145
Power (estimate)            55.68 mW             55.68 mW
Static drop                 1.83 %               1.83 %
Wire length                 318,663 um           318,959 um
Scan chains                 571 to 572           571 to 573
==========================  ===================  ===================

The hold at FF is the new scan link, from ``u_compare.compare_ref[16]`` into
the new flop's scan input, in both modes. The own checks ran on the revision's
netlist, the scan shift check through all 16 chains. The locked testbench,
unpatched, then passed on the patched RTL and on the revision's synthesized
and final netlists (``make REVISION=eco1 locked-bench``: bench 16 of 16,
gatesim 24 of 24), so the revision with bit 3 left at 0 behaves as release
1.2. The release bars were then run once on the same build
(``signoff run signoff/fpc_eco1.toml --release``, own output folder):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fpc_eco1: 31 passed; not applicable: antenna, levels, faults

7 CI
====

``make ci`` now also applies the revision's patches to copies and runs its
bench (lock, design and bench checks) beside the three builds' flows. The
test command (``.ci/run``) passed on a fresh clone of commit 02d23f2 with an
empty home folder in 653 s, while the revision's sign-off ran on the same
machine, and again on a fresh clone of commit 14145ff, the last change but
documents, in 558 s on an otherwise idle machine, against 520 to 541 s for
release 1.2's CI without the revision.

8 Failed, skipped and unchecked
===============================

* The first patched testbench added a thirteenth run, and sign-off's design
  check allows twelve, so the new sequence moved into the registers run, which
  now takes about 7.9 s in the simulator instead of 3.0 s.
* The first ``make signoff-eco1`` from an empty folder stopped at the cone
  comparison: its rule named the patched netlist through a variable that the
  main Makefile defines only later, so the patched RTL was never synthesized.
  The rule now names the path in full.
* The first CI run of the spare commit failed the floorplan check of the grade
  and the derivative, which counted the unused spare flops as scan flops
  outside the chains. The check now counts them apart.
* The scan shift check of the trial revision build once stopped with its
  netlist not built within 300 s, while three sign-offs ran beside it. It was
  not a failure of the chains.
* The cone comparison's random patterns are a screen, not a proof. The proofs
  are sign-off's equiv against the patched synthesis and rtl against the
  patched RTL.
* The testbench's skip window is checked verdict by verdict; that the switch
  happens at one point in the verdict order is not checked.
* Which spare group serves the change follows from the placement. The frozen
  table names the used flop ``spare_g02_sdfhx1_1`` under ``except``, so a
  changed base would need that name updated.
* The lane skew above 30 ps was explained, not changed.
* Typical-only SRAM views (all SRAM slack, SRAM power and drop are estimates),
  DRC on a draw of windows, metal-only LVS and no antenna rules stay as in
  release 1.2.
