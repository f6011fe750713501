.. ---------------------------------------------------------------------------
.. design_review.rst : review findings on the architecture
.. ---------------------------------------------------------------------------

==================================
fpc design review
==================================

The architecture was reviewed before design work, and each finding below was
adopted or not as its row states. Findings R1 to R14 come from the first review of
the architecture, S1 to S5 from a second one, D1 to D4 from the review of the
four-lane derivative's plan, E1 to E5 from the review of the spare cells and
the first metal-only revision, P1 to P5 from the review of the power
recovery of release 1.4, H1 to H5 from the review of the area, hold and
leakage recovery of release 1.5, T1 to T5 from the review of the clock
structure of release 1.6, and U1 to U5 from the review of the clock balance
of release 1.7. Every adopted fix is part of the
specification (doc/spec.rst) and the interface (doc/interface.rst). A testbench run
is named by its ``test`` argument, and a check of the project's own by its name
under scripts/checks.

1 First review
==============

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 34 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A 512-pair dot product with tag 5 retires early, and tag 5 is reused for an
       FMA that finishes first in another lane. Each reference meets the other
       record's result, giving two false mismatches, or a lost verdict when both
       references come first.
     - high
     - A tag is busy from its first beat until its verdict leaves, and a first
       beat with a busy tag waits at the issue port.
     - test=pairing (this sequence gives two passes), test=random (tags reused as
       soon as they retire, lanes unbalanced)
   * - R2
     - The retirement and the reference of tag 12 find the table entry empty in
       the same cycle. One overwrites the other and no verdict leaves.
     - high
     - Tag state is updated in one place each cycle, and a reference and
       retirement of one tag in the same or adjacent cycles are paired directly.
     - test=pairing (retirement swept from 3 cycles before to 3 after the
       reference, one verdict at each offset)
   * - R3
     - The FMA 1.0 x 1.0 + 2^20 with the window at the product's exponent loses
       the addend above the window and gives 0x3F800000 instead of 0x49800008.
     - high
     - The window is placed at the largest term exponent, addend and convert
       operand included. FMAs and converts are never truncated.
     - test=fma_far (addend exponent less product exponent from -200 to +200,
       bit-exact with flags against exact rational arithmetic)
   * - R4
     - The truncation error was bounded by one floor unit, but n truncated terms
       lose up to n units. Three worked 512-pair dot products give references 12
       to 32 ULP off that count as verified.
     - high
     - Each lane counts truncated terms, and a dot product whose rounding could
       change within that bound, or whose sum cancels into the floor, is
       unverified.
     - test=dot_wide (the three vectors give unverified or the exact reference,
       and a sweep of wide cancelling dot products gives no wrong reference)
   * - R5
     - At three lanes, which are accepted, FMAs reach 600 per 1,000 cycles against
       a fixed goal of 760.
     - medium
     - The FMA goal is 190 per lane per 1,000 cycles, and the dot-product goal is
       3,800 pairs at any lane count.
     - test=workload, with both goals judged in sign-off
   * - R6
     - A core reset alone during an open register read clears the acknowledge and
       read data after the acknowledge has crossed. The requester takes 0, the
       read is repeated, and each later read returns the data of the one before.
     - high
     - The core side of the handshake is reset only from ``cfg_rst_n`` through a
       synchronizer on ``clk``, and the core starts an access only while
       ``rst_n`` is high.
     - test=core_reset (core resets of 1, 8 and 40 cycles at several phases inside
       an open read and write, then an access in the first ``cfg_clk`` cycle after,
       one acknowledge with its own data each), test=cfg_reset
   * - R7
     - On the first cycle of a core reset ``issue_tready`` is still high. Beat 61
       of a 128-beat record is taken and lost, and beats 62 to 128 form a 67-beat
       record, whose orphan retirement shifts every later pairing of its tag.
     - high
     - The ready flops clear on the edge at which ``rst_n`` is first low, and the
       rest of the core resets a cycle later. The streams restart with the core
       reset (refined by S1).
     - test=core_reset (a core reset at each beat of a record and between
       retirements, each record issued after it checked against its own result)
   * - R8
     - A lane clock gate opens only while the lane holds a record, so its gated
       flops see no reset edge and start from X or from scan data.
     - medium
     - The lane gates are enabled during core reset, and stage valid bits are not
       gated.
     - xcheck (four-state run from an unknown start, no control output unknown
       after reset, every lane gate enabled during reset, then one record on each
       lane), scan_shift (shift through every chain of the stitched netlist)
   * - R9
     - With ``scan_en`` held at 1 in shift, no clock edge passes the lane gates in
       the flow's timing, so about 4,800 gated flops get no shift hold repair
       that sign-off then checks.
     - medium
     - The flow's constraints leave ``scan_en`` free, and sign-off sets it by case
       analysis in each mode.
     - sign-off hold in ``shift`` at FF
   * - R10
     - The lane count was to be set from the synthesized cell count, but SRAM input
       hold buffers (about five an input) and placement growth add cells, so an
       outline sized from synthesis lands at 58 to 67% utilization.
     - medium
     - ``LANES`` is set to 3 from the placed estimate (runs/lane_count.rst), and
       the outline is fixed at RTL freeze from the routed cell area of the first
       full pass.
     - CI floorplan check (placed cell count, utilization over the L less macros,
       halos and channels), utilization (final layout), the count at each
       stage in runs/runs.csv
   * - R11
     - The west leg reached 70 um past the corner, less than an upright queue with
       its halo (86 um), and the tables and log stood on pin edges.
     - low
     - The west leg reaches 88.56 um above the corner square and the south leg is
       101.52 um high. Queues 0 and 1 stand back to back at the north end of the
       west leg, flush with the north edge. Queue 2 and the log stand at the east
       end of the south leg with their pins facing west and a routing channel
       between them. The tables stand in the corner square, the issue table facing
       west and the retirement table east. No macro stands on a pin edge.
     - CI floorplan check (outline, halos, macro edges and orientation, pins by
       edge, row pieces)
   * - R12
     - The port budgets gave 750 ps and 625 ps inside the block, ignoring the 40 ps
       uncertainty.
     - low
     - Corrected to 710 ps and 585 ps.
     - sign-off port budgets on the routed timing
   * - R13
     - The limit of 100,000 cells lets a synthesized netlist of up to 150,000 cells
       pass the size check.
     - medium
     - Not adopted. The limit is a ceiling against synthesis settings, which alone
       move the count by half, and the size is held near 50,000 by the lane-count
       rule and the placed count in CI.
     - CI floorplan check (placed cell count with the utilization)
   * - R14
     - The nine-cycle verdict bound had no check.
     - medium
     - An assertion in the RTL checks it on every uncontended record, and counts
       a refusal of the lane's previous result at the last accumulate as
       contention. It is not a sign-off goal, because the testbench cannot see the
       last accumulate.
     - test=isolated (isolated records of each opcode with the assertion active),
       verdict_latency


2 Second review
===============

The cases of the second review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 34 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - After a core reset the streams restart, and the first record, an FMA with
       tag 5 and ``issue_tlast`` set, is dropped by the rule that discarded beats
       up to the next ``issue_tlast``. Its retirement waits and pairs with the next
       record of tag 5, so every later verdict of that tag is one record off. The
       same happens after power-up.
     - high
     - The discard rule is removed. The streams restart at a record boundary, the
       first beat after reset starts a record, and no retirement of a record from
       before the reset is sent after it.
     - test=core_reset (the first record after each reset and after power-up gets
       its own verdict)
   * - S2
     - The reference of tag A waits in the table. The retirement of B arrives in
       cycle 10, and in cycle 11 the reference of B pairs with it directly while
       the retirement of A reads its reference. Two pairs are due in one cycle,
       one verdict is lost, and the next record of its tag blocks the issue port.
     - high
     - The compare slot is arbitrated. A reference that completes a pair has
       priority, and a retirement that would complete a second pair in that cycle
       is held.
     - test=pairing (this sequence, one verdict for each tag)
   * - S3
     - The FMA (-2^60 x 2^60) + 2^-100 rounded toward zero. The addend lies 220
       bits below the product and falls out of the window, so the reference is
       -2^120 instead of -(2^120 - 2^96). The former 140-bit product limit also
       let a 48-bit product lose bits.
     - high
     - The floor-unit rule applies to both terms. A product is replaced when
       ``etop`` less its T exceeds 132, and an addend when it exceeds 156.
     - test=fma_far (this case and far addends and products in all four
       directions)
   * - S4
     - The convert of 1000.0 to E4M3 can saturate to 448 or give NaN, and the FMA
       (-2^-75 x 2^-76) + 2^-126 raises underflow or not depending on when
       tininess is detected. Neither choice was specified, yet both must match bit
       for bit.
     - medium
     - CTRL.E4M3_SAT (reset 1) and CTRL.TININESS_BEFORE (reset 0) select the
       convention, and the results for each direction are specified.
     - test=specials (converts with E4M3_SAT at 1 and 0, tininess before and
       after rounding)
   * - S5
     - A mismatch log read waits for the log when ``rst_n`` falls. The core reset
       clears the pending read while the handshake waits for it, so
       ``cfg_ack`` never rises. An acknowledge already crossing could instead rise
       during the reset with its data cleared.
     - high
     - The pending access and its read data are kept in flops reset only from the
       synchronized ``cfg_rst_n``. An open access is performed after ``rst_n``
       rises, and an access already performed is acknowledged with its data, even
       during the core reset.
     - test=core_reset (core reset while a log read waits and just after one
       completes), test=registers


3 Four-lane derivative
======================

The plan of the four-lane derivative (specification, section 13) was reviewed
before its layout, and the findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 34 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The four-state reset bench fixed three lanes and listed the flops of lanes
       0 to 2. At four lanes it stopped with "the design has 4 lanes, the
       testbench 3", so the derivative's own checks could never pass.
     - high
     - The bench reads the lane count from the design's size package and checks
       every lane's gated datapath flops through one loop. Every check that it
       makes at three lanes stays.
     - check xcheck at three and four lanes; at four lanes it fails on its bad
       input, a lane-3 gated flop forced unknown after reset
       (make check-bad-xcheck-4lane)
   * - D2
     - The plan renamed the derivative's views to ``fpc_4lane`` after sign-off,
       so the GDS, abstract, timing views and netlist handed off were not those
       that DRC, LVS, equivalence and the rebuilt check read, and the rebuilt
       check would compare ``MACRO fpc_4lane`` with a built ``MACRO fpc``.
     - high
     - No rename. The derivative is ``fpc`` in its sign-off and its views, which
       stand in a folder of their own (handoff/4lane/). The lane count is a
       compile setting, so a chip holds either the release or the derivative;
       the integration notes say so.
     - the derivative's rebuilt check on its own views; the parent check of its
       views at SS and FF (make DERIVATIVE=4lane parent-check)
   * - D3
     - The pin placer orders pins by netlist connectivity. The 1 GHz netlist
       alone moved ``issue_tdata[0]`` from 90.528 to 98.208 um, so a four-lane
       netlist would move most pins, and the trace fabric abutting the west edge
       would need a new edge design.
     - medium
     - The derivative keeps the release's height and south leg and grows only the
       west leg. Every signal pin is taken from the release's committed abstract,
       so the west and south pins keep their positions.
     - make DERIVATIVE=4lane lef-compare-pins: every signal pin's layer and
       rectangle equal the release's, and only the width and the inside differ;
       it fails on a moved pin (make lef-compare-pins-bad)
   * - D4
     - The cell setting of 125,660 lets a synthesized netlist of up to 188,490
       cells pass the size bar (1.5 times the setting), against 150,000 at the
       release's setting of 100,000. A synthesis that mapped two queues to flops
       would pass.
     - low
     - Not adopted. The setting is twice the derivative's own estimate of 62,830
       placed cells, by the same rule as the release's. The placed count is held
       to the estimate by the run record, where a count far from it is reported
       against the estimate.
     - synthesized and placed cell counts of the derivative against 62,830 at
       every stage (runs/10_four_lanes.rst)

4 Spare cells and the first metal-only revision
===============================================

The plan of the spare cells and of revision eco1 (specification, section 14)
was reviewed before the layouts, and the findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 34 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Adding spares to the flow changes every layer of all three builds, so the
       release 1.2 layouts are no longer what make builds, and the revision would
       not be metal-only against the 1.2 masks.
     - high
     - Adopted in part. The spares make release 1.3, a new base of each build.
       The record states that 1.3 differs from 1.2 in every layer and that the
       revision is metal-only against the 1.3 base. Not adopted: a second
       configuration per build for the 1.2 layouts. Release 1.2 stays
       rebuildable from its own commit, and each build keeps one configuration.
     - sign-off of the three 1.3 bases from a clean checkout; the revision's
       frozen check against the 800 MHz 1.3 base (make signoff-eco1 at commit
       61a363c)
   * - E2
     - The nearest leaf net to the new flop can be a leaf below a lane's clock
       gate. A CTRL write with that lane idle then misses the new flop while
       ``cfg_ack`` rises, and a ``cfg_rst_n`` reset alone leaves bit 3 at 1.
       Timing passes.
     - high
     - The new flop takes the leaf net that clocks CTRL bits 1 and 2, found from
       those flops. The ECO stage stops if that net is driven through anything
       but clock buffers from ``clk``.
     - testbench: bit 3 written and read back with every lane idle, a port reset
       alone and a core reset alone in traffic, and the first access after each;
       the rtl check of the revision's netlist against the patched RTL
   * - E3
     - The nearest scan chain can put the new ``clk`` flop between two
       ``cfg_clk`` flops at the head of chain 0, with no lockup latch. The shift
       path from the ``cfg_clk`` tree into the much later ``clk`` tree then fails
       hold at FF.
     - medium
     - The flop is inserted only between two adjacent flops that are both on the
       core clock's tree, in a chain other than chain 0.
     - own check scan-shift through every chain of the revision's netlist;
       shift-mode hold at SS and FF in the revision's sign-off
   * - E4
     - Listing only the clock sink and the used spares as exceptions implies that
       base connectivity is compared, but the revision rewires many base nets
       (the scan link, the log write and read-data cones, tie nets, and new loads
       on the write strobe, data bit, reset and scan enable).
     - medium
     - The frozen table keeps base layers, pins, outline and clock tree, not the
       netlist, with the new clock sink under ``except``. The ECO stage writes
       each changed base net and used spare with its role.
     - the revision's frozen check; the changed-net list in the run record
   * - E5
     - A fresh synthesis of the patched RTL differs from the routed base netlist
       in thousands of cells (scan, tree, hold and repair buffers, sizing), so a
       whole-netlist comparison cannot find three cones, and a proof against
       that synthesis alone leaves the patched RTL unproved.
     - medium
     - The change is found at named registers. The patched and the base
       synthesis are compared register by register, and the ECO stage stops
       unless exactly the new CTRL bit, the log's write strobe, entry count and
       overflow bit and read-data bit 3 change. The new logic is built from spare
       cell kinds and attached at those registers.
     - equiv against the patched synthesis and rtl against the patched RTL in
       the revision's sign-off; the cone list in the run record

5 Power recovery of release 1.4
===============================

The plan of the power recovery (specification, section 7, and the run record
runs/12_power_recovery.rst) was reviewed before the RTL change, and the
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 34 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The budget took the rounder as idle 84 of 85 cycles, but in the FMA part
       of the workload the rounder, compare and retirement stages are valid in
       about 60% of cycles. Gating them and the lanes' inner registers saves
       about 2 mW of flop clock power, and some 300 gates cost about 0.6 mW
       back, about 8% in all against the planned 15%.
     - high
     - Target set to at least 10% below 1.3 at the workload, with the tree
       below the gates as the rest. The 1.3 databases are measured by unit
       first, and the gates are charged from the kit's Liberty. The idle target
       of at least 50% stays.
     - by-unit power of each 1.3 database (make power-units); sustained and idle
       figures of 1.3 and 1.4 in the run record; the sustained target as a
       ``[[goal]]`` in each build's configuration, the idle one as the own
       check idle-power
   * - P2
     - Mutants are drawn anew on the changed RTL, and release 1.3 caught
       exactly 26 of 30. An enable of a port register that is stuck high changes
       data that the testbench reads only under its valid bit, and the bench is
       locked. The equivalence checks compare the 1.4 netlist only with the 1.4
       RTL and cannot see a stale read against 1.3.
     - high
     - Adopted in part. The port registers keep 1.3's form (P3). A survivor
       that a test could catch gets one in an extra bench of the same top, and
       one that no port can show is listed with its reason. A cycle-for-cycle
       comparison of the 1.4 RTL with 1.3's judges stale reads. Not adopted:
       mutants on a trial RTL before the bench was locked.
     - mutant check of each build; make rtl-compare against commit 578cd0c and
       make rtl-compare-bad, recorded in the run record
   * - P3
     - Gating the issue and retirement beat registers, ``vrd_data`` and the
       register port's registers would put a gate between a port and its first
       or last flop's clock, and gated branches arrive 35 to 60 ps from free
       ones, while the port registers lie within 15 ps of the mean.
     - medium
     - The port registers on both clocks keep 1.3's form and the free clock.
       Synthesis excludes them from gating by name (``GATE_EXCEPT`` in
       flow/config.mk).
     - sign-off's port skew (clocks check); the list of gated banks in the
       specification, section 7, and the gate report by unit
   * - P4
     - ``cfg_rdata`` loads only on an acknowledged read, so synthesis would gate
       it on ``cfg_clk``. The stitch files a flop as ``cfg_clk`` only when its
       clock pin is on the port net, so these flops would land in core chains
       without a lockup latch and need some 80 ps of hold repair each in shift.
     - medium
     - The ``cfg_clk`` domain is not gated, and the stitch traces each flop's
       clock pin through buffers and gates to its port. A flop that reaches
       neither clock port stops the scan stage.
     - own check scan-shift through every chain; shift-mode hold at FF in
       sign-off; the chain list with the 67 ``cfg_clk`` flops at the head of
       chain 0
   * - P5
     - The flow's do-not-use list bars ``ICG*``, so naming the gate to synthesis
       fails, and the CI equivalence job passes no hints, which the check needs
       once registers are gated.
     - low
     - The synthesis script frees the one gate cell for its own gating, writes
       the hints, and the equivalence job reads them with the keys that their
       first lines ask for.
     - CI equivalence of each build's placed netlist; the gate count in the
       synthesis and placement gate reports


6 Area, hold and leakage recovery of release 1.5
================================================

The plan of the recovery (run record runs/13_hold_recovery.rst) was reviewed
before the work, and the findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 34 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - The rounder copies its record from stage to stage, each stage behind its
       own gate, and the gates took the clock some 250 ps before their
       registers, so the branches split near the root. At FF the hold
       requirement (derate, skew, uncertainty, the 15 ps margin and the hold
       time) exceeds the 39 to 45 ps clock-to-output, and no reorder touches
       these paths. The plan's parts also left out hold time and
       clock-to-output.
     - medium
     - The class of paths between gated banks is measured with every part of
       the requirement. Gates placed at their banks' centre were tried and gave
       more hold buffers and a later tree, so they were not adopted; the class
       fell with smaller banks and a shallower tree instead. The target stays
       at release 1.3's count.
     - hold buffers by class before and after in each build (make
       hold-classes); hold at SS and FF in both modes at sign-off
   * - H2
     - The target is sign-off's mean register arrival, which the parent
       balances to, not the tree builder's range. It rose 71.3 ps in the
       release and 66.0 ps in the derivative, and a second gate level adds 50
       to 90 ps.
     - high
     - The target is sign-off's mean arrival of ``clk`` at SS, at most 1.3's
       plus 40 ps. The trees of all three builds are read by level (make
       tree-levels), and the attempts at the depth that sets the mean are
       recorded with their figures.
     - mean arrival from each sign-off, 1.3, 1.4 and 1.5, in the run record;
       the tree report by level
   * - H3
     - The 80 ps setup aim keeps repair sizing the longest paths, and sign-off
       reads 9 to 13 ps better than the flow, so spending the aim would cut the
       derivative's setup slack to the low tens of ps.
     - high
     - Setup repair keeps its 80 ps aim, and each build's setup at SS at
       sign-off stays within 20 ps of 1.4's. Leakage comes back through fewer
       hold buffers, multiplexers and tree cells.
     - setup at SS of each build's sign-off against 1.4's; leakage at SS by
       threshold voltage (make leakage-report)
   * - H4
     - With thousands of hold buffers and multiplexers gone, the utilization
       falls below the floor of the floorplan check and the own utilization
       check, and the plan had dropped the target silently.
     - medium
     - The specification (section 9.2) states how a later base in the frozen
       outline is checked: the outline against the frozen abstract, the band's
       upper bound, and the figure beside the 54% that fixed the outline. No
       cell is added to hold a figure.
     - floorplan check and utilization check of each build; make
       check-floorplan-bad-outline and the utilization check's bad input fail
       on an abstract one site wider
   * - H5
     - A chain that keeps each gate's flops together changes branch some 100 to
       130 times, so a lockup latch at each change costs about 120 latches
       against some 2,500 buffers, and order alone cannot take the skew, since
       the SS-to-FF ratio of arrival differs between branches.
     - low
     - The chains are stitched again after the tree, branch by branch and leaf
       by leaf, with a lockup latch where a chain changes branch, counted in
       the placed cells.
     - own check scan-shift through every chain; shift-mode hold at SS and FF
       at sign-off; the latch count in the run record

7 Clock structure of release 1.6
================================

The plan of the clock structure (run record runs/14_clock_structure.rst)
was reviewed before the work, and the findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 34 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - The plan counted one cell below a tap, but most registers sit behind a
       lane gate, the buffer the builder puts behind it, a bank gate and a
       leaf. The builder delays the free registers to that depth, so a trunk
       alone saves one level and leaves the release over its target.
     - high
     - The depth was measured by class and level on 1.5. Every gate now
       drives its subtree without the lone buffers behind it, early branches
       are padded to the median, and once the top is built each leaf and
       gate takes the smallest cell that holds the slew aim, since the
       builder's fast leaves cost 0.6 mW. The designed trunk was tried and
       made the mean later, so the top stays with the builder.
     - make tree-levels on 1.5 and 1.6; make check-clock-structure (depth by
       class); sign-off's mean arrival of ``clk`` at SS in each build
   * - T2
     - Free port and crossing registers sit above the gated registers of their
       region, and padding a whole tap moves the region with them, so port
       skew and the crossing's hold in shift would grow.
     - high
     - Padding is applied per bank gate or per leaf, not per region. Each
       port register's arrival at SS is held within 50 ps of the mean at the
       clock stage, and ``cfg_clk``'s delay chain follows ``clk``'s new mean.
     - make check-clock-structure (port register rule and its bad input);
       make tree-levels (port and crossing registers against the mean at SS
       and FF); sign-off's port skew; make hold-classes (crossing and
       free-to-gated classes)
   * - T3
     - The plan's SRAM lead left out the uncertainty, the margin and the
       derate after the common point, and bounded the lead by read setup,
       which an early clock gains, rather than by write setup.
     - medium
     - The lead of each macro over its writers is reported at SS and FF with
       the terms of hold at its pins. With the leaves sized by load the
       memories' buffers hang three levels above the nearest leaf (two in
       1.5), which took 289 hold buffers off the release. No own lead was
       derived term by term.
     - make memory-lead at SS and FF on 1.5 and 1.6 (estimates, typical-only
       SRAM views); setup and hold at every macro pin at sign-off
   * - T4
     - The class between gated banks was assumed to lie mostly in the lanes.
     - medium
     - Split by unit on 1.5 before the work: the rounder holds 56 to 78% of
       the class, the lanes 75 to 306 buffers. Consecutive stages' gates were
       not hung from one buffer.
     - make hold-classes with the unit column on 1.5 and 1.6; hold in both
       modes at SS and FF at sign-off
   * - T5
     - Factual errors in the plan: the accumulate's launch-late skew lies
       between leaves below the lane gate, so a trunk gives no setup gain;
       early macro clocks cost write setup; M5 and M7 are the busiest layers
       at the inner corner.
     - low
     - No setup gain is claimed from the structure. The accumulate's clock
       terms and the congestion by layer are reported before and after.
     - make accumulate-report (launch, capture and pessimism removal per
       lane) on 1.5 and 1.6; make congestion-report by layer, in the run
       record

8 Clock balance of release 1.7
==============================

The plan of the clock balance (run record runs/15_clock_balance.rst) was
reviewed before the work, and the findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 34 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - U1
     - Padding a capture bank that is early against its launcher moves the
       wrong side, since hold needs the capture bank no later than the
       launcher; delaying launchers raises the mean, which had 2.7 ps left.
     - high
     - Every bank and leaf group is moved toward the median with a chain
       rule: a capture group never later than its launcher plus 3 ps, and a
       launcher delayed up to a capture that follows it late. The mean is
       budgeted by step in the run record (section 3); the root at the pin
       pays for the balance. A shallower trunk was measured before any
       trunk padding.
     - The clock stage's capture lateness per round and the step figures;
       make chain-report before and after; make hold-classes by class and
       unit; sign-off's mean arrival and setup at SS per build
   * - U2
     - A tighter slew aim on every capturing leaf cannot pay for itself in
       power.
     - high
     - No tighter aim was given: the measurement of release 1.6 shows skew
       deciding 82 to 95 % of the class between gated banks, and the
       registers' hold time the rest, so the allowance was not spent. The
       cell power goals stay at release 1.5's figures. A first candidate
       that enlarged the leaves of late banks missed them; release 1.7
       keeps every leaf at its load size and meets them (run record,
       sections 6 to 8).
     - make chain-report (decided by skew or hold time) on 1.6 and 1.7;
       sign-off's power check per build; make idle-tree-power
   * - U3
     - A lane gate cannot drive its 29 stage gates alone.
     - high
     - Tried with four group buffers per lane gate and no buffer behind the
       gate: the lane gate took 104 ps at SS and every lane register came
       later (attempt s1, mean 334.8 against 305.6 ps). The lane subtrees
       stay with the builder.
     - The clock stage's mean and step figures of attempt s1; gate slews in
       make tree-levels; sign-off's slew check
   * - U4
     - Splitting the ingest tap by position puts consecutive stages on two
       taps, whose common point is the root.
     - medium
     - The designed trunks group taps by unit in pipeline order and never
       cut a pair of gates joined by a hold path within the margin; three
       trunks were built and none beat the builder's top, so the top stays
       with the builder and the root is fixed at the pin.
     - make hold-classes by class and unit for every trunk attempt; the tap
       membership in the clock stage log (run record, section 4.1)
   * - U5
     - The tree-cell target leaves few cells for pads, delay buffers and the
       trunk.
     - medium
     - The cells are counted by step at the clock stage. With small delay
       cells and pads taken out when they overshoot, release 1.7 has 1,098,
       1,288 and 1,495 tree cells against 1,069, 1,221 and 1,500, so the
       target is missed in the release and the grade and listed.
     - make tree-levels (cells by kind) per build; placed cells at sign-off
