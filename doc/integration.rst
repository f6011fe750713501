.. ---------------------------------------------------------------------------
.. integration.rst : placing the fpc macro on the trace chip
.. ---------------------------------------------------------------------------

==================================
fpc integration
==================================

1 Design
========

The fpc block is a hard macro in ASAP7, placed eight times on the trace chip. It
is an L-shaped block whose notch is left to the neighbouring trace compressor's
memories. Its core clock runs at 800 MHz at the SS corner (0.63 V, 100 C), and
its register port has a clock of its own. Every port is registered at the
boundary. A speed grade at 1 GHz with the same outline and pins can take the
block's place (section 11), and a four-lane derivative with a wider outline and
the same pins can be built instead of it (section 12). From release 1.3 every
build holds spare cells, and from release 1.4 CTRL bit 3 is part of every build
(section 13) and the clocks of idle registers are gated (section 14). The
views under ``handoff/`` are those of release 1.8 (section 17). The figures
below are those of the layout of release 1.0 (commit 0614789, the same layout
as run 06) unless a section names another source, and every figure that rests
on the SRAMs' typical-only views is marked as an estimate.


2 Outline
=========

The die outline is a polygon of six corners, listed counter-clockwise from the
origin in the following table. Coordinates are those of orientation R0.

======  ============  ============  ==========================================
Corner  x (um)        y (um)        Place
======  ============  ============  ==========================================
1       0             0             south-west corner
2       141.048       0             south-east corner
3       141.048       101.52        north-east corner of the south leg
4       79.974        101.52        inner corner of the notch
5       79.974        190.08        north-east corner of the west leg
6       0             190.08        north-west corner
======  ============  ============  ==========================================

The bounding box is 141.048 um by 190.08 um. The south leg is 101.52 um high
and the west leg 79.974 um wide, so the L covers 21,402 um2. The notch of
61.074 um by 88.56 um in the north-east corner belongs to the neighbouring
memories. The abstract blocks nothing in it, and no pin lies on its two edges.

No metal of the block lies outside the outline. The rows stop one row short
of the south, north and notch edges, and the supply straps and pins are cut
back to the die, which the parent check of section 7 confirms when it
compares the abstract with the routed DEF.


3 Layers
========

Signals and clocks route on M2 to M7 inside the block, with M1 for pin access,
and the supplies use M1, M2, M8 and M9. The abstract blocks every layer over the
whole L, so the parent routes nothing across the block and reaches it only
through its pins. The layers are given in the following table.

=====  ============================================  ================================
Layer  Use inside the block                          Abstract
=====  ============================================  ================================
M1     cell pins, supply rails                       blocked over the L
M2     signals, supply rails                         blocked over the L
M3     signals, via stack landings                   blocked over the L
M4     signals, signal pins (west edge), SRAM bars   blocked over the L, pins
M5     signals, signal pins (south edge)             blocked over the L, pins
M6     signals, via stack landings                   blocked over the L
M7     signals, via stack landings                   blocked over the L
M8     supply straps                                 blocked over the L
M9     supply straps                                 blocked over the L, supply pins
Pad    unused                                        blocked over the L
=====  ============================================  ================================

The kit's technology LEF has no OVERLAP layer, so the L is described only by the
obstructions and the SIZE statement gives the bounding box. A placer that checks
overlap against SIZE alone sees the notch as taken, and the neighbouring
memories must then be placed with that check relaxed for the notch.


4 Pins
======

The signal pins lie on the west edge on M4 and on the south edge on M5. Each is
0.024 um wide and reaches 0.084 um into the block. The issue, retirement,
``clk`` and ``rst_n`` pins face west, and the verdict, register port,
``cfg_clk`` and scan pins face south. The pin table below is generated from the
routed DEF by the committed script ``scripts/pin_table.py`` and is not edited by
hand.

.. include:: pin_table.rst

The M1, M2 and M8 supply shapes in the last table are the ends of the rails and
M8 straps at the west and east edges, which the routed DEF marks as pin shapes.
They lie under the abstract's obstructions, and the parent connects only to the
M9 straps.

Three groups of inputs are not read and have no timing arc in the views:
``cfg_addr[1:0]`` (byte offset), ``cfg_wdata[31:16]`` (above the widest
register) and ``ret_tdata[47:44]`` (reserved). ``scan_en`` has no arc either,
because each mode holds it by case analysis. All of them must still be driven
to a defined level.


5 Supply
========

5.1 Pins
--------

The supply pins are the M9 straps of the block's grid, which run north to south
across the die. VSS comes first in each pair, and the straps are given in the
following table.

===================================  ==================================
Figure                               Value
===================================  ==================================
Straps                               13 for VDD, 13 for VSS
Width                                1.0 um
Pitch per net                        10.8 um
First VSS strap, centre              x = 2.7 um
VDD strap, centre                    5.4 um east of its VSS strap
Straps west of x = 79.974 um         y = 0 to 190.08 um
Straps east of x = 79.974 um         y = 0 to 101.02 um
===================================  ==================================

The straps east of the west leg end 0.5 um short of the notch edge. Eight VSS and seven VDD straps run the full height, and the other
eleven end below the notch. The sign-off's drop analysis fed each net at all
13 of its straps with an ideal supply, so the parent must connect every strap.

5.2 Power and static IR drop
----------------------------

The power and the drop of release 1.4 are given in the following table. They
come from the sign-off of the release layout (commit e351fa0), at the typical
corner and 0.7 V, with the activity of the bench's sustained workload. The
cells' power is given apart from the SRAMs', which comes from their
typical-only views and from the specification's assumed macro power and is an
estimate, as is every figure that includes it. The idle figures are those of
the project's idle-power check: 2,000 cycles of ``clk`` after both resets and
one CTRL write, with no traffic, on the final netlist at TT. The leakage is
that of the project's leakage report (``make leakage-report``).

===================================  ====================================
Figure                               Value
===================================  ====================================
Cell power at the workload           14.82 mW (release 1.3: 17.52 mW)
SRAM power at the workload           38.16 mW (estimate)
Power at the workload                52.98 mW (estimate)
Cell power, idle                     2.55 mW (release 1.3: 5.81 mW)
SRAM power, idle                     17.99 mW (estimate)
Cell leakage at SS, FF and TT        102.0, 5.4 and 8.0 uW
Leakage with the SRAMs               875, 779 and 781 uW (estimate)
Static drop on VDD (estimate)        10.6 mV, 1.51 % of 0.7 V
Static drop on VSS (estimate)        12.8 mV, 1.83 % of 0.7 V
Worst place                          issue table, near (28.2, 70.6) um
Specification's limit                3 % of the supply on each rail
===================================  ====================================

The drop is the block's own share, from its M9 pins to the worst cell. The
parent's grid and package take the rest of the chip's budget.


6 Clocks
========

The block has two clocks, as the following table shows. The insertion delay is
the mean arrival of the clock at the block's registers, measured from its pin,
and the port register skew is the largest distance of a port register's clock
from that mean. The figures are those of the release's 1.5 sign-off (commit
1ea92ff). The mean arrivals of the current views, those of release 1.8, are
given in section 17.

===========  =======  ======================  =========  =========  =========  ==========
Port         Period   Pin                     Insertion  Insertion  Insertion  Port skew
                                              SS (ps)    TT (ps)    FF (ps)    SS (ps)
===========  =======  ======================  =========  =========  =========  ==========
``clk``      1.25 ns  west edge, y = 64.428   304.5      211.8      160.1      22.5
``cfg_clk``  10 ns    south edge, x = 67.404  331.0      227.3      167.3      0.5
===========  =======  ======================  =========  =========  =========  ==========

The port budgets of section 7 are counted from the clock at the block's
registers. The parent must therefore deliver ``clk`` to the block's pin earlier
than to the registers that exchange data with it, by the insertion delay of the
corner at hand. The timing views carry the insertion as clock tree path arcs.
With a BUFx2 driving the pin the 1.5 views' arcs span 218.4 to 353.0 ps at SS
and 118.5 to 183.6 ps at FF for ``clk``, and 318.9 to 341.1 ps at SS and 161.7
to 171.9 ps at FF for ``cfg_clk``. The middle of the ``clk`` range lies some 20 ps before
the registers' mean arrival at SS. The parent must balance ``clk`` against the
mean arrival of the views that it uses (section 17 for release 1.8), not
against the middle of the arcs.

``cfg_clk`` is asynchronous to ``clk`` in functional mode and need not be
balanced against it. Every path between the two clocks inside the block ends in
a two-flop synchronizer or is held stable by the register port's handshake, and
each is bounded by one period of ``clk``, which is 1.25 ns here and 1.0 ns in
the 1 GHz grade. The parent balances ``cfg_clk`` only against its own
register port logic. In shift mode both clocks come from the tester in phase
(section 9).

The views assume a clock uncertainty of 40 ps for setup and 10 ps for hold on
``clk``, and 250 ps and 10 ps on ``cfg_clk``.


7 Port budgets
==============

7.1 Functional mode
-------------------

The block's constraints split each port path between the parent and the block
as given in the following table. The external delays count from the clock at the
block's registers, so they are the parent's share when its registers are
balanced with the block's as section 6 describes. Every minimum external delay
is 0, and the block is repaired for hold against it at SS and FF.

=============  ===========================  ===========  =======  ============================
Interface      Ports                        Clock        Outside  Parent must meet
=============  ===========================  ===========  =======  ============================
issue          ``issue_*`` inputs           ``clk``      500 ps   launch to pin within 500 ps
issue          ``issue_tready``             ``clk``      500 ps   pin to capture within 500 ps
retirement     ``ret_*`` inputs             ``clk``      500 ps   launch to pin within 500 ps
retirement     ``ret_tready``               ``clk``      500 ps   pin to capture within 500 ps
verdict        ``vrd_valid``, ``vrd_data``  ``clk``      625 ps   pin to capture within 625 ps
core reset     ``rst_n``                    ``clk``      500 ps   launch to pin within 500 ps
register port  ``cfg_*`` inputs             ``cfg_clk``  4 ns     launch to pin within 4 ns
register port  ``cfg_ack``, ``cfg_rdata``   ``cfg_clk``  4 ns     pin to capture within 4 ns
scan           ``scan_in[15:1]``            ``clk``      500 ps   launch to pin within 500 ps
scan           ``scan_in[0]``               ``cfg_clk``  500 ps   launch to pin within 500 ps
scan           ``scan_out``                 ``clk``      625 ps   pin to capture within 625 ps
=============  ===========================  ===========  =======  ============================

The constraints drive every input with a BUFx2_ASAP7_75t_R and load every
output with 10 fF. The timing views leave the driver to the parent's netlist.

The margins left when the parent uses its whole share are given in the following
table. They come from the parent check (``make parent-check``), which reads the
abstract and each corner's timing view into a one-instance parent with the
block's constraints, puts the parent's registers at the block's mean register
arrival with the 5 % derates of the constraints, and drives each input with a
BUFx2. The figures are those of the parent check of the 1.8 views of commit
7e89c41 with the parent's registers at the 1.8 mean arrivals (section 17),
and the tables of this section, 11.3 and 12.4 are written from its logs by
``make port-margins``. No port path passes an SRAM, so these figures are not
estimates.

=====================  ==========  ==========  ==========  ==========
Interface              Setup, SS   Hold, SS    Setup, FF   Hold, FF
=====================  ==========  ==========  ==========  ==========
issue inputs           +441.6 ps   +81.9 ps    +581.2 ps   +24.1 ps
``issue_tready``       +469.9 ps   +156.3 ps   +600.2 ps   +67.4 ps
retirement inputs      +483.9 ps   +78.5 ps    +594.2 ps   +31.0 ps
``ret_tready``         +494.8 ps   +136.9 ps   +616.0 ps   +53.3 ps
verdict                +336.7 ps   +111.4 ps   +471.0 ps   +46.2 ps
``rst_n``              +463.9 ps   +71.3 ps    +587.0 ps   +28.8 ps
register port inputs   +5415.6 ps  +54.5 ps    +5584.4 ps  +17.3 ps
register port outputs  +5510.0 ps  +133.9 ps   +5642.5 ps  +58.5 ps
scan inputs            +445.2 ps   +24.9 ps    +580.5 ps   +13.9 ps
scan outputs           +200.1 ps   +167.5 ps   +398.8 ps   +72.2 ps
=====================  ==========  ==========  ==========  ==========

The smallest margins are those for hold at FF on the scan and register port
inputs, +13.9 ps (``scan_in[14]``) and +17.3 ps. If the parent's clock reaches
the block's pin late against the parent's own registers, these margins are the
first to go.

7.2 Shift mode
--------------

In shift mode both clocks run at 10 ns in phase and ``scan_en`` is held at 1.
Every input and output has 2.5 ns outside, counted from ``clk`` for the core
ports and ``scan_in[15:1]`` and from ``cfg_clk`` for the register port and
``scan_in[0]``, with minimum external delays of 0. The timing views cover the
functional mode only. The shift-mode constraints are delivered written out in
full (``fpc_shift.sdc``, section 10).


8 Resets
========

Both resets are active low and synchronous, ``rst_n`` to ``clk`` and
``cfg_rst_n`` to ``cfg_clk``. Each may be applied alone, and their effects are
given in the following table, after the interface document (fpc interface,
section 8).

=============  ================================================  ===============================================
Reset          While it is low                                   First transfer after release
=============  ================================================  ===============================================
``rst_n``      ``issue_tready`` and ``ret_tready`` are low       ``issue_tready`` and ``ret_tready`` rise within
               from the first clock edge at which it is low.     4 cycles of ``clk``. A beat offered in the first
               ``vrd_valid`` is low from the second such edge.   cycle after release is taken at the first edge
               Records, tables and counters are cleared, and     with ready high, and it starts a record.
               CTRL, DOT_THRESHOLD, LOG_INDEX and the log
               entries are kept. The register port keeps
               working, and an access open at the reset is
               performed once ``rst_n`` is high.
``cfg_rst_n``  ``cfg_ack`` is low from the first ``cfg_clk``     A request raised with the release of
               edge at which it is low, and an open access is    ``cfg_rst_n``, or in any later cycle, is
               abandoned. Whether an abandoned write took        performed and acknowledged once.
               effect is not specified. Core traffic
               continues. CTRL, DOT_THRESHOLD and LOG_INDEX
               return to their reset values within 4 cycles
               of ``clk`` after the reset has passed a
               two-flop synchronizer on ``clk``.
=============  ================================================  ===============================================

The two resets may be released in either order. Once both are high, every
register holds its reset value and the ports behave as after a core reset
alone. ``clk`` must run while ``cfg_rst_n`` is low, because the configuration
registers reset through a synchronizer on ``clk``. The trace streams must
restart with the core reset at a record boundary, and no retirement of a record
issued before the reset may follow it.


9 Scan
======

Every flop is a scan flop, and the flops form 16 chains, as the following table
shows. From release 1.5 the chains follow the clock tree, branch by branch and
leaf by leaf, with a lockup latch where a chain passes from one clock branch to
another. Every flop inverts and the latches do not, so a chain with an odd
number of flops ends in an inverter and each ``scan_out`` bit repeats its
``scan_in`` bit. The committed chain list gives each flop's position.

===================================  ==========================================
Figure                               Value
===================================  ==========================================
Chains                               16, ``scan_in[15:0]`` to ``scan_out[15:0]``
Flops in a chain                     571 or 572
Shift enable                         ``scan_en``, 1 in shift, 0 in functional mode
Shift clock                          ``clk`` and ``cfg_clk`` in phase, 10 ns
Head of chain 0                      67 ``cfg_clk`` flops, then a lockup latch
Lockup latch                         DLLx1_ASAP7_75t_R, transparent while
                                     ``cfg_clk`` is low
Lockup latches between branches      164 (release), 164 (grade), 195 (four
                                     lanes) in the release 1.8 layouts, DLLx1
                                     on the launching leaf
===================================  ==========================================

Chain 0 starts with the register port's flops on ``cfg_clk``, so
``scan_in[0]`` is timed on ``cfg_clk`` and the other scan inputs on ``clk``.
The chain hands over to the core flops through the lockup latch, which passes
the last ``cfg_clk`` flop's new value only when ``cfg_clk`` falls, half a shift
cycle after the edge that launched it. ``scan_en`` has no timing arc and must be
stable from before the first shift edge until after the last. The order of the
flops in each chain, the clock of each and the polarity in which each holds
its chain's bit are listed in ``fpc_scan_chains.txt`` (section 10).


10 Views
========

The hand-off views are built by ``make handoff`` into the final folder of the
build and are listed in the following table. The text views and the scan chain
list are committed under ``handoff/``, and the release note gives the
checksum of every view.

========================  ================================================================  ==================
File                      Content                                                           Corner
========================  ================================================================  ==================
``fpc.gds``               layout, with the kit's cell layouts merged, SRAM cells empty      all
``fpc.lef``               abstract, every layer blocked over the L, signal pins on M4 and   all
                          M5, supply pins on the M9 straps only
``fpc_ss.lib``            timing view from the functional constraints, no port drivers      SS, 0.63 V, 100 C
``fpc_ff.lib``            timing view from the functional constraints, no port drivers      FF, 0.77 V, 0 C
``fpc.v``                 final netlist with scan, clock tree and repair buffers            all
``fpc_ss.spef``           parasitics of the routed block                                    SS
``fpc_ff.spef``           parasitics of the routed block, the same as at SS                 FF
``fpc.def``               routed design                                                     all
``fpc_func.sdc``          functional constraints with propagated clocks, written out in     all
                          full
``fpc_shift.sdc``         shift-mode constraints, written out in full                       all
``fpc_scan_chains.txt``   scan chains: chain, position, flop, clock, stored polarity        all
``fpc_spares.txt``        spare cells: instance, cell, lower-left corner in um, group       all
========================  ================================================================  ==================

The views of the 1 GHz grade have the same names, are built by
``make GRADE=1ghz handoff`` into the final folder of ``build/fpc_1ghz``, and
are committed under ``handoff/1ghz/`` as the release's are under ``handoff/``.

The kit has one set of extraction rules, so both SPEF files hold the same
parasitics. Each timing view was written in a session with its corner alone.
The SRAM layouts are not in the kit, so the GDS holds their pins only.

The SRAMs have typical views only, and the block's constraints give them a 10 %
derate. Every figure of a path that starts or ends at an SRAM is therefore an
estimate. This covers the slack of the paths at the SRAMs (the worst, +124.9 ps
at SS, from the retirement table), the minimum period in the timing views and
the power and drop of section 5. The block's worst setup path (+119.0 ps at SS)
lies between registers. The port figures of section 7 rest on no SRAM path.


11 Speed grade at 1 GHz
=======================

The 1 GHz grade is the release's RTL laid out again in the release's outline
with the release's pins, with ``clk`` at 1.0 ns in the functional mode at the
SS corner. ``cfg_clk`` stays at 10 ns, and the shift mode keeps 10 ns on both
clocks. SLVT cells are used on the paths that were short of setup margin at
1.0 ns. The grade is built with ``make GRADE=1ghz`` and signed off with the
configuration ``signoff/fpc_1ghz.toml``. The power and leakage figures below
come from the grade's 1.4 sign-off (commit 794757e,
``runs/12_power_recovery.rst``), the clock figures of section 11.2 from its
1.5 sign-off, and the port margins of section 11.3 from the parent check of
the 1.8 views (commit 7e89c41, section 17). The release's figures repeated
here are those of the earlier sections.

11.1 Pins and abstract
----------------------

The two grades are interchangeable at the pins. The grade's abstract
(``handoff/1ghz/fpc.lef``) is byte-identical to the release's, and
``make lef-compare``, which holds the grade's abstract to the release's, finds
the outline, all 350 pins and the 40 obstruction shapes equal. The supply
pins are the same M9 straps (section 5.1), and the layers of section 3 apply
unchanged. A parent can therefore take either grade in the same place with
the same floorplan and routing.

11.2 Clocks
-----------

The insertion delays of both grades are given in the following table. The
ranges are the spans of the clock tree path arcs in the 1.5 timing views with
a BUFx2 driving the pin, as read by the parent check, and the means are the
mean arrival at the block's registers at sign-off.

===========  =======  =======  ================  ================  =======  =======  =======
Port         Grade    Period   Arcs SS (ps)      Arcs FF (ps)      Mean SS  Mean TT  Mean FF
                                                                   (ps)     (ps)     (ps)
===========  =======  =======  ================  ================  =======  =======  =======
``clk``      800 MHz  1.25 ns  218.4 to 353.0    118.5 to 183.6    304.5    211.8    160.1
``clk``      1 GHz    1.0 ns   311.7 to 401.7    166.8 to 208.2    356.7    248.5    187.7
``cfg_clk``  800 MHz  10 ns    318.9 to 341.1    161.7 to 171.9    331.0    227.3    167.3
``cfg_clk``  1 GHz    10 ns    365.6 to 388.6    185.3 to 195.6    377.1    258.8    190.3
===========  =======  =======  ================  ================  =======  =======  =======

The parent delivers ``clk`` early by the grade's mean insertion, as section 6
describes, and for the 1.8 views balances both clocks to the grade's mean
arrivals of section 17. In release 1.5 the port register skew of ``clk`` at SS
was 29.9 ps against the grade's limit of 50 ps, and 22.5 ps in the release.
The clock uncertainties are those of section 6.
Every path between ``clk`` and ``cfg_clk`` is bounded by 1.0 ns, one period
of the grade's ``clk``.

11.3 Port budgets
-----------------

The grade keeps the port budgets of section 7 in absolute time: 500 ps outside
on the issue, retirement, reset and scan inputs and on the ready outputs,
625 ps on the verdict and scan outputs, and 4 ns each way on the register
port. The parent's side of every port is therefore the same for both grades.
The block's side of each port path on ``clk`` is shorter by the 250 ps taken
from the period.

The smallest margin of each port group, over its inputs and outputs, is given
in the following table for both grades. The figures come from the parent
check of each grade's 1.8 views of commit 7e89c41 at the 1.8 insertions
(section 17), run as section 7.1 describes. No port path passes an SRAM, so
these figures are not estimates.

=============  =========  =========  =======  =======  =========  =========  =======  =======
Port group     Setup SS   Setup SS   Hold SS  Hold SS  Setup FF   Setup FF   Hold FF  Hold FF
               800 MHz    1 GHz      800 MHz  1 GHz    800 MHz    1 GHz      800 MHz  1 GHz
               (ps)       (ps)       (ps)     (ps)     (ps)       (ps)       (ps)     (ps)
=============  =========  =========  =======  =======  =========  =========  =======  =======
issue          +441.6     +190.8     +81.9    +58.1    +581.2     +325.2     +24.1    +22.3
retirement     +483.9     +178.5     +78.5    +70.3    +594.2     +325.6     +31.0    +22.2
verdict        +336.7     +87.5      +111.4   +150.2   +471.0     +212.5     +46.2    +69.9
core reset     +463.9     +188.0     +71.3    +57.4    +587.0     +331.8     +28.8    +27.5
register port  +5415.6    +5340.6    +54.5    +58.3    +5584.4    +5551.5    +17.3    +18.3
scan           +200.1     +77.7      +24.9    +42.1    +398.8     +211.4     +13.9    +21.3
=============  =========  =========  =======  =======  =========  =========  =======  =======

The smallest setup margin of the grade is +77.7 ps at SS on the scan
outputs (``scan_out[3]``). The smallest hold margins are those at FF on the
scan inputs (+13.9 ps in the release, +21.3 ps in the grade) and the register
port inputs (+17.3 ps in the release, +18.3 ps in the grade).

11.4 Changes for the parent
---------------------------

The figures that differ for the parent are given in the following table. The
power and drop are sign-off's at the typical corner and 0.7 V, with the
bench's sustained workload run at each grade's own clock, and the idle power
is that of section 5.2. Every figure that includes the SRAMs is an estimate,
because their power comes from the typical-only views and the
specification's assumed macro power.

======================================  ================================  ================================
Item                                    800 MHz                           1 GHz
======================================  ================================  ================================
``clk`` period, functional mode         1.25 ns                           1.0 ns
Bound between ``clk`` and ``cfg_clk``   1.25 ns                           1.0 ns
Timing views                            ``handoff/fpc_ss.lib``,           ``handoff/1ghz/fpc_ss.lib``,
                                        ``handoff/fpc_ff.lib``            ``handoff/1ghz/fpc_ff.lib``
Constraints                             ``handoff/fpc_func.sdc``,         ``handoff/1ghz/fpc_func.sdc``,
                                        ``handoff/fpc_shift.sdc``         ``handoff/1ghz/fpc_shift.sdc``
Scan chain list                         ``handoff/fpc_scan_chains.txt``   ``handoff/1ghz/fpc_scan_chains.txt``
Cell power at the workload              14.82 mW                          18.48 mW
SRAM power at the workload (estimate)   38.16 mW                          42.51 mW
Power at the workload (estimate)        52.98 mW                          61.00 mW
Cell power, idle                        2.55 mW                           3.24 mW
Static IR drop, worse rail (estimate)   1.83 % (12.8 mV)                  2.14 % (15.0 mV)
SLVT cells                              none                              2,026 (4.0 % of 50,103)
Leakage at TT (estimate)                0.78 mW                           0.80 mW
======================================  ================================  ================================

The grade's timing views and constraints belong to its own netlist and must
not be mixed with the release's. Its functional constraints differ in the
period of ``clk`` and the bound between the clocks, and its shift-mode
constraints are the release's, written out for the grade's netlist. Like the
release's, the timing views cover the functional mode only.

The grade's scan chain list has the same 16 chains with 571 or 572 flops
each, and chain 0 again starts with the 67 ``cfg_clk`` flops and the lockup
latch. The flops are assigned to the chains and ordered along them
differently, so the test patterns must be built from the list of the grade
that is placed.

The drop stays within the specification's limit of 3 % on each rail. Sign-off
reads power at TT only. The project's own leakage report
(``make leakage-report``) gives the grade's leakage as 1.02 mW at SS and
100 C and 0.79 mW at FF, against 0.88 and 0.78 mW for the release. The cells
take 244.8 uW of the grade's figure at SS (102.0 uW in the release), and its
SLVT cells 106.5 uW of that. The SRAMs' share, 773 uW at every corner, is an
estimate from their typical-only views.


12 Four-lane derivative
=======================

The four-lane derivative is the same RTL built with four lanes and seven
SRAMs, in an L of its own with the release's notch, height, south leg and
pins (``doc/spec.rst``, section 13). The lane count is a compile setting, so a
chip holds either the release or the derivative, never both. The design is
named ``fpc`` in both, and the derivative's views stand in
``handoff/4lane/``; the two sets must not be mixed. It is built with
``make DERIVATIVE=4lane`` and signed off with ``signoff/fpc_4lane.toml``. The
supply and power figures below come from its 1.4 sign-off (commit 794757e,
``runs/12_power_recovery.rst``), the clock figures of section 12.3 from its
1.5 sign-off, and the port margins of section 12.4 from the parent check of
the 1.8 views (commit 7e89c41, section 17).

12.1 Outline and pins
---------------------

The die outline is listed in the following table, as in section 2.

======  ============  ============  ==========================================
Corner  x (um)        y (um)        Place
======  ============  ============  ==========================================
1       0             0             south-west corner
2       165.078       0             south-east corner
3       165.078       101.52        north-east corner of the south leg
4       104.004       101.52        inner corner of the notch
5       104.004       190.08        north-east corner of the west leg
6       0             190.08        north-west corner
======  ============  ============  ==========================================

The bounding box is 165.078 um by 190.08 um, 24.03 um wider than the
release's, and the L covers 25,969 um2. The notch is the release's, 61.074 um
by 88.56 um, moved east with the west leg's edge. Every signal pin keeps the
release's edge, layer, position and rectangle: ``make DERIVATIVE=4lane
lef-compare-pins`` finds all 348 signal pins, the macro name and the height
equal to the release's abstract, and only the width, the supply straps and the
obstructions different. The trace fabric on the west edge and the aggregator
on the south edge therefore see the same pins. The layers of section 3 apply
unchanged, and the abstract blocks every layer over the L with the notch free.

12.2 Supply and power
---------------------

The supply pins are the same M9 straps at the same pitch and positions, 15 for
each net. Ten VSS and nine VDD straps run the full height, and the eleven
straps east of x = 104.004 um end 0.5 um short of the notch edge, at
y = 101.02 um. The parent must connect every strap. The power and the drop at
the workload, sign-off's at the typical corner and 0.7 V, are given in the
following table with the release's in parentheses. The SRAMs' power comes
from their typical-only views and the specification's assumed macro power of
4 mW for each 256x128 and 2 mW for each 128x64, so every figure that includes
it is an estimate. The idle power and the leakage are measured as in
section 5.2.

===================================  ====================================
Figure                               Derivative (release)
===================================  ====================================
SRAMs                                seven (six): four lane queues, the
                                     mismatch log, issue and retirement
                                     tables
Cell power at the workload           15.53 mW (14.82 mW)
SRAM power at the workload           44.42 mW (38.16 mW), estimate
Power at the workload (estimate)     59.95 mW (52.98 mW)
Cell power, idle                     2.81 mW (2.55 mW)
Static drop on VDD (estimate)        13.0 mV, 1.85 % (1.51 %)
Static drop on VSS (estimate)        10.3 mV, 1.47 % (1.83 %)
Worst place                          issue table, near (36.4, 70.9) um
Cell leakage at SS, FF and TT        137.8, 7.4 and 11.3 uW
                                     (102.0, 5.4 and 8.0 uW)
Leakage with the SRAMs (estimate)    1.04, 0.91 and 0.91 mW
                                     (0.88, 0.78 and 0.78 mW)
===================================  ====================================

The derivative's cell leakage at SS is 14.5 % above release 1.3's
(120.3 uW), while that of the release and the grade fell. With the SRAMs the
rise is 1.7 %.

12.3 Clocks
-----------

The clock pins are the release's: ``clk`` on the west edge at y = 64.428 um
and ``cfg_clk`` on the south edge at x = 67.404 um. The insertion delays are
given in the following table, as in section 11.2: the arcs of the 1.5 timing
views with a BUFx2 driving the pin, and the mean arrival at the registers at
sign-off.

===========  ================  ================  =======  =======  =======
Port         Arcs SS (ps)      Arcs FF (ps)      Mean SS  Mean TT  Mean FF
                                                 (ps)     (ps)     (ps)
===========  ================  ================  =======  =======  =======
``clk``      276.6 to 414.1    151.0 to 214.6    361.5    252.9    191.8
``cfg_clk``  368.4 to 390.3    186.8 to 196.5    379.6    260.7    191.9
===========  ================  ================  =======  =======  =======

With the 1.5 views the parent delivered ``clk`` about 57 ps earlier than for
the release at SS, and ``cfg_clk`` about 49 ps earlier, and the port register
skew of ``clk`` at SS was 45.3 ps against a limit of 62.5 ps. With the 1.8
views the derivative's mean arrival at SS is 35.4 ps after the release's for
``clk`` and 41.2 ps after it for ``cfg_clk`` (section 17). The uncertainties,
the clocks' periods and the bound of 1.25 ns between ``clk`` and ``cfg_clk``
are the release's.

12.4 Port budgets
-----------------

The derivative keeps the port budgets of section 7. The smallest margin of
each port group is given in the following table, from the parent check of the
derivative's 1.8 views of commit 7e89c41 at the 1.8 insertions (section 17).
No port path passes an SRAM, so these figures are not estimates.

=============  =========  =======  =========  =======
Port group     Setup SS   Hold SS  Setup FF   Hold FF
               (ps)       (ps)     (ps)       (ps)
=============  =========  =======  =========  =======
issue          +434.2     +82.4    +578.7     +22.4
retirement     +480.4     +79.8    +599.2     +23.3
verdict        +315.4     +145.0   +453.7     +65.6
core reset     +391.5     +60.2    +559.8     +15.9
register port  +5356.6    +46.5    +5557.9    +14.9
scan           +205.9     +22.7    +407.8     +13.3
=============  =========  =======  =========  =======

The smallest margin is +13.3 ps for hold at FF on the scan inputs
(``scan_in[6]``), then +14.9 ps on the register port inputs
(``cfg_addr[5]``), and the smallest setup margin +205.9 ps at SS on the scan
outputs.

12.5 Changes for the parent
---------------------------

Compared with the release, the parent sees the following changes.

* A wider outline, 165.078 um instead of 141.048 um, with the notch moved
  east by 24.03 um and the same height; the west and south pins are
  unchanged.
* Seven SRAMs instead of six, and 7.0 mW more power at the workload
  (estimate), 0.7 mW of it in the cells.
* Mean arrivals 35.4 ps later on ``clk`` and 41.2 ps later on ``cfg_clk``
  at SS in the 1.8 views (section 17).
* Its own timing views, constraints and scan chain list in
  ``handoff/4lane/``. The 16 chains hold 682 or 683 flops each, and chain 0
  starts with the 67 ``cfg_clk`` flops and the lockup latch as in the
  release.
* Twice the port's dot-product rate inside (eight pairs a cycle against
  four on the issue port) and 0.8 FMAs a cycle; the port still bounds
  dot-product throughput at 4,000 pairs per 1,000 cycles.


13 Spare cells and CTRL bit 3
=============================

Release 1.3 adds groups of spare cells to the release, the 1 GHz grade and the
four-lane derivative, so that a later change of function needs new metal masks
only. The counts below come from the stage reports of the 1.3 layouts, and their
sign-off figures are recorded in ``runs/11_spares_eco1.rst``.

13.1 Spare cells
----------------

A group holds twelve RVT cells (NAND2, NOR2, inverters, a buffer, an AO22, an
OA22, an XOR2 and two scan flops) and a tie cell that holds every input low,
and its outputs are open. One group stands in each 30 um square of a grid over
the die that rows cover at least half of, and one more beside each of the
register unit, the verdict register and ingest's record checks
(``doc/layout.rst``, section 10). The groups of each build and the lists that
give the place of every spare are given in the following table.

=====================  ======  ======  ==================================
Build                  Groups  Spares  Spare list
=====================  ======  ======  ==================================
800 MHz release        19      247     ``handoff/fpc_spares.txt``
1 GHz grade            19      247     ``handoff/1ghz/fpc_spares.txt``
Four-lane derivative   23      299     ``handoff/4lane/fpc_spares.txt``
=====================  ======  ======  ==================================

The abstracts of all three builds are byte-equal to release 1.2's, so the
outline, pins and supply straps of sections 2 to 5, 11.1 and 12.1 apply
unchanged.

13.2 CTRL bit 3
---------------

From release 1.4, CTRL bit 3, LOG_SKIP_UNVERIFIED, is part of the register map
of every build (``doc/interface.rst``, section 5.2). While it is 1, unverified
verdicts are not written to the mismatch log. It resets to 0, so software that
never sets it sees release 1.3's logging.

13.3 Revision eco1
------------------

Revision eco1 was the metal-only revision of the 800 MHz release's 1.3 base
that first added CTRL bit 3. Its views are not kept in ``handoff/``. They are
rebuilt and signed off from commit 61a363c, and the figures below are those of
that commit.

Nine spares of the base carried the new register bit, its read-back and the
log's new write condition. The 26 nets whose pins changed, new and base, were
routed again, and every cell and the rest of the wiring, fill included, stayed
as in the base. The new flop is clocked from the ungated leaf net of the ``clk``
tree that clocks CTRL bits 1 and 2. It joins scan chain 1 at position 215,
between two core flops, which gives chain 1 573 flops instead of 572. Chain 0
with its ``cfg_clk`` flops and lockup latch is untouched.

The revision changes M2 to M7 and V1 to V6, and needs new masks for these
twelve layers. Every base layer, M1 and the supply layers V7, M8, V8 and M9
are unchanged. Its abstract is byte-equal to the release's, and its timing
views differ from the release's by hundredths of a ps in some arcs. A parent
that takes revision eco1 must build its test patterns from the revision's own
scan chain list.


14 Clock gating in release 1.4
==============================

Release 1.4 gates the clocks of idle registers in all three builds
(``doc/spec.rst``, section 7, and ``doc/layout.rst``, section 4.2). The
outline, pins, supply straps and layers are unchanged, and the abstracts of
the three builds are byte-equal to release 1.3's. The gates and the subtrees
behind them changed the insertion delay of ``clk``, so a parent of release 1.4
had to balance ``clk`` again to the 1.4 insertion. The mean arrival at the
registers at SS is given in the following table for both releases.

=====================  =================  =================  =================  =================
Build                  ``clk`` 1.3 (ps)   ``clk`` 1.4 (ps)   ``cfg_clk`` 1.3    ``cfg_clk`` 1.4
                                                             (ps)               (ps)
=====================  =================  =================  =================  =================
800 MHz release        260.5              331.8              74.8               72.6
1 GHz grade            276.1              286.6              70.8               76.4
Four-lane derivative   308.9              374.9              88.0               125.1
=====================  =================  =================  =================  =================

The timing views, the constraints, the scan chain lists and the spare lists
of every build are new and replace release 1.3's. CTRL bit 3 is part of every
build (section 13.2). The cell power at the workload is 15.4 % lower in the
release, 16.9 % in the 1 GHz grade and 11.4 % in the derivative, and the idle
cell power 53.6 to 56.1 % lower (sections 5.2, 11.4 and 12.2).

In release 1.4 the port margins of sections 7.1, 11.3 and 12.4 came from the
parent check of the 1.4 views, with the parent's registers at the mean arrival
of the table above. The 1.4 views' clock tree paths began at the lane gates,
high in the tree (99 ps at SS in the release), so the middle of their range
lay about 95 ps before the registers' mean. A parent that balanced to that
middle failed hold at the block's inputs by up to 31 ps in the release and
9.8 ps in the grade. From release 1.4 on, the parent must balance ``clk`` to
the mean arrival of the views that it uses.


15 Release 1.5
==============

Release 1.5 is a new full-layer base of all three builds with the same
outline, pins, supply straps and layers. The abstracts are byte-equal to
release 1.4's. The data banks read only under a valid bit have no reset and are
gated, the scan chains are ordered after the clock tree with lockup latches
between clock branches, the memories are clocked two tree levels above a
register leaf, and the ``cfg_clk`` tree is brought to ``clk``'s mean arrival
by delay cells at its root (``doc/spec.rst``, sections 6.2, 7.1 and 7.4). The
mean arrivals at the registers at SS are given in the following table.

=====================  ==============  ==============  ==================  ==================
Build                  ``clk`` 1.4     ``clk`` 1.5     ``cfg_clk`` 1.4     ``cfg_clk`` 1.5
                       (ps)            (ps)            (ps)                (ps)
=====================  ==============  ==============  ==================  ==================
800 MHz release        331.8           304.5           72.6                331.0
1 GHz grade            286.6           356.7           76.4                377.1
Four-lane derivative   374.9           361.5           125.1               379.6
=====================  ==============  ==============  ==================  ==================

A parent of release 1.5 had to balance both clocks again to these figures.
``cfg_clk`` moved by some 250 to 300 ps at SS, so a parent that kept release
1.4's ``cfg_clk`` balance would have missed hold at the register port's
inputs. In release 1.5 the port margins of sections 7.1, 11.3 and 12.4 came
from the parent check of the 1.5 views, with the parent's registers at these
means (``make parent-check``, all three builds passed at SS and FF). The
timing views, the constraints, the scan chain lists and the spare lists of
every build replace release 1.4's, and ``vrd_data`` is undefined after a reset
until the first verdict (``doc/interface.rst``, section 4).


16 Views of release 1.6
=======================

From commit aaf53b7 until commit 576cae6 the views under ``handoff/`` were
those of the 1.6 layouts, which have a new clock structure
(``doc/layout.rst``, section 4.4). Those of commit 6956e25, signed off at
commit b8a73d9, are release 1.6, the previous release. The pins, abstracts and
supply straps are unchanged. The mean arrivals at the registers in the
functional mode, from the sign-off runs of commit b8a73d9, are given in the
following table.

=====================  ==============  ==============  ==================  ==================
Build                  ``clk`` SS      ``clk`` FF      ``cfg_clk`` SS      ``cfg_clk`` FF
                       (ps)            (ps)            (ps)                (ps)
=====================  ==============  ==============  ==================  ==================
800 MHz release        297.8           155.7           324.7               164.7
1 GHz grade            289.2           153.7           313.4               158.5
Four-lane derivative   292.0           155.4           301.3               153.2
=====================  ==============  ==============  ==================  ==================

A parent that uses these views must balance both clocks to these figures,
some 6 to 78 ps earlier than release 1.5's at SS. ``make parent-check``
passed at SS and FF in all three builds with its registers at these means.
The port margin tables of sections 7.1, 11.3 and 12.4 were not regenerated
for these views and have since been replaced by release 1.8's (section 17).


17 Views of release 1.8
=======================

From commit 7e89c41 the views under ``handoff/`` are those of release 1.8.
They are written from the layouts of the repaired RTL of commit 974f69f
(register port reset and ULP distance of NaN words), laid out anew with the
flow of release 1.7; the grade's routed database also takes the ECO round of
commit a51a519 (``doc/layout.rst``, section 8). The pins, abstracts and
supply straps are unchanged, and the abstracts of all three builds are
byte-equal to release 1.7's.

The mean arrivals at the registers in the functional mode are given in the
following table, from the sign-off of each build (``signoff run --record``
at commit 7e89c41, ``runs/16_rtl_repair.rst``, section 5).

=====================  ==============  ==============  ==================  ==================
Build                  ``clk`` SS      ``clk`` FF      ``cfg_clk`` SS      ``cfg_clk`` FF
                       (ps)            (ps)            (ps)                (ps)
=====================  ==============  ==============  ==================  ==================
800 MHz release        297.9           163.9           311.8               157.9
1 GHz grade            288.8           158.0           311.3               157.7
Four-lane derivative   333.3           181.8           353.0               178.1
=====================  ==============  ==============  ==================  ==================

A parent that uses these views must balance both clocks to these figures. At
SS ``clk`` arrives 11.4 ps later than in release 1.7 in the release, 4.9 ps
earlier in the grade and 38.0 ps later in the derivative, whose tree has one
level more. ``cfg_clk`` arrives 10.3 ps later in the release, 2.0 ps earlier
in the grade and 51.4 ps later in the derivative. The port
register skew of ``clk`` at SS is 22.0, 42.8 and 34.0 ps against limits of
62.5, 50 and 62.5 ps. The mean arrivals leave the SRAMs' clock pins out and
no port path passes an SRAM, so no figure of this section rests on the
SRAMs' typical-only views and none is an estimate.

``make parent-check`` was run with the parent's registers at these means
(``PARENT_INSERTION_*`` in ``scripts/handoff.mk``), on the final views of
the sign-off builds, which are byte-equal to those under ``handoff/``. Its
result at each corner, with the smallest margin over all ports, is given in
the following table.

=====================  ======  ======  ========================  =========================================
Build                  Corner  Result  Smallest setup margin     Smallest hold margin
=====================  ======  ======  ========================  =========================================
800 MHz release        SS      PASS    +200.1 ps, scan outputs   +24.9 ps, scan inputs
800 MHz release        FF      PASS    +398.8 ps, scan outputs   +13.9 ps, scan inputs
1 GHz grade            SS      PASS    +77.7 ps, scan outputs    +42.1 ps, scan inputs
1 GHz grade            FF      PASS    +211.4 ps, scan outputs   +18.3 ps, register port inputs
Four-lane derivative   SS      PASS    +205.9 ps, scan outputs   +22.7 ps, scan inputs
Four-lane derivative   FF      PASS    +407.8 ps, scan outputs   +13.3 ps, scan inputs
=====================  ======  ======  ========================  =========================================

The abstract part passed in all three builds, with the outline, the
obstructions, all 350 pins and the supply wiring matching the routed DEF. The
smallest margins are those for hold at FF on the scan inputs of the release
and the derivative, 13.9 and 13.3 ps. The port margin tables of sections
7.1, 11.3 and 12.4 are written from the logs of this run by ``make
port-margins``.
