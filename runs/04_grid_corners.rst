=========================================================
Run 04: full grid, two corners and the first sign-off
=========================================================

1 Design
========

The three-lane RTL of run 03 (commit 7dda881) was taken to GDS and the
hand-off views with the power grid of the specification, hold at SS and FF, and the
SRAM clock pins on the register tree. It was judged twice by the whole
sign-off, each time after ``make signoff`` had rebuilt it from an empty build
folder. The first of these is called run 04a below and the second run 04b.

2 Power grid
============

Run 03 had no M8. Full-length M8 straps had covered the rails of the other
net, whose via stacks to M9 could then not pass. An M8 strap centred on a
rail of its own net fails in another way: the grid generator makes no via
between the rail and the parallel strap, and check_power_grid found 15 such
rails cut off. The straps now lie between two rails, 0.128 um wide, so that
the stacks of both neighbouring rails pass beside them. Over the macros the
M8 straps lie on M4 bars of their own net.

A drop analysis of the first full grid showed bars of five macros that no
via reached: the three bars on each side of the abutting tables, and the top
VSS bar of queue 2 and of the log. The macro grid's halo cut each table's
grid back from the other table, and the M9 straps stop 0.5 um short of the
notch, below those top bars. The tables now stand one height step (2.16 um)
apart, queue 2 and the log stand one step below the notch, and the macro
grids take no halo. The drop at SS with an activity of 0.1 then fell as the
following table shows (the flow's own analysis, fed over the M9 straps).

==========  =================  =================
Net         unreached bars     every bar reached
==========  =================  =================
VDD         2.40 % (15.1 mV)   1.19 % (7.5 mV)
VSS         2.68 % (16.9 mV)   1.28 % (8.0 mV)
==========  =================  =================

Sign-off's own analysis at the typical corner with the workload's power
read 1.83 % (12.8 mV) in run 04a.

3 Corners and hold
==================

Each stage now loads the SS and FF libraries (the SRAMs' typical views at
both) and repairs hold at both. The first quick sign-off failed hold in
shift mode only:

.. code-block:: text

   fail hold/shift/SS: -0.14596 ns (at least 0),
        u_cfg_port.address[5]$_SDFF_PP0_/QN to u_regs.access_address[5]$_SDFFE_PP0P_/D;
        29 of 18933 endpoints miss, by 3.853 ns in all

The functional constraints give the crossing from ``cfg_clk`` to ``clk`` no
hold check, so the flow never padded it, but the tester drives both clocks
in phase during shift and the ``clk`` tree is about 230 ps later than the
``cfg_clk`` tree. The flow now takes that hold exception back in its own
sessions, and the next quick run passed every slack item.

The flow's FF hold slack on the final database was within 1 ps of
sign-off's (+9.1 ps against +8.2 ps in run 04a). Detailed routing took up
to 8 ps from the slack that repair had left at global route, so the hold
margin was raised from 10 ps to 15 ps for run 04b.

4 Clock slew
============

Run 04a failed the clock slew at the typical corner:

.. code-block:: text

   fail slew/func/TT: 97.143 ps (at most 60), u_compare.log_word[31]$_DFF_P_/CLK;
        34 of 9145 pins over

The SRAM clock pins had been joined to the nearest leaf nets of the
register tree. The pins over the limit belonged to registers of the compare
unit beside the log, on leaves whose edges the SRAM clock pins had slowed
(the tree reached 37.6 ps at SS without them). Each SRAM now gets
a BUFx12f of its own beside the nearest leaf buffer, driven from the same
net. The slowest register clock pin at the typical corner then read 27 ps in
the flow's own analysis.

5 Results
=========

The flow's figures of run 03 and run 04b, each on its final database in a
session of its own, are given in the following table.

================================  ============  ============
Figure                            run 03        run 04b
================================  ============  ============
Cells (no fill)                   49,101        51,841
Cell area (um2)                   7,271         7,497
Use of rows                       55.0 %        57.2 %
Setup WNS at SS (ps)              +50.3         +68.9
Hold WNS at SS (ps)               +20.7         +27.7
Hold WNS at FF (ps)               not run       +9.4
Clock sink slew at SS (ps)        74.4          37.6
Hold buffers                      166           3,187
M8 straps                         none          core and macros
================================  ============  ============

The last buffer of a hold chain drives a scan input in 885 cases, an SRAM
input in 463 and a register's data input in 478. The router left no
violations, and global routing reported no tile over capacity. The worst
accumulate path of each lane at SS, to the lane's 192-bit sum register,
had the slack in the following table, with no timing exception on it.

======  ============  ============  ============
Lane    place (ps)    cts (ps)      final (ps)
======  ============  ============  ============
0       +171.2        +93.5         +109.8
1       +188.4        +111.2        +115.0
2       +209.9        +126.4        +125.4
======  ============  ============  ============

6 Sign-off
==========

Run 04a failed structure, crossings, clocks, gatesim, mutants and record.
The structure and crossing items wanted entries in the sign-off
configuration: the scan lockup latch, the 22 inputs that the interface
leaves unread, and the schemes of the register port handshake. A run of
those two checks alone passed with the entries. The clock slew is section 4,
and record wanted a first row in ``runs/signoff.csv``, which run 04b wrote.

Run 04b ended as follows.

.. code-block:: text

   FAIL  gatesim      21 of 22 items passed, 1344 s
         fail final/test=isolated: fails from seed1, seed2, seed3, ones: BENCH FAIL,
         after: ERROR 38.700 ns cycle 31: cfg_ack high in register port reset
   PASS  ir           2 of 2 items passed, 1429 s
   PASS  drc          3 of 3 items passed, 1434 s
   FAIL  mutants      1 of 2 items passed, 1628 s
         fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   PASS  clocks       16 of 16 items passed, 1631 s
   SIGNOFF FAIL fpc (not signed off): 26 passed; failed: mutants, gatesim

Its main figures are given in the following table. Paths through the SRAMs
rest on their typical-only views, so the slacks are estimates.

================================  ============
Figure                            run 04b
================================  ============
Setup WNS, func, SS (ps)          +76.4
Hold WNS, func, SS (ps)           +28.3
Hold WNS, FF (ps)                 +9.0
Clock slew at TT (ps)             26.0
Port register skew (ps)           7.5
Static IR drop, VSS (worst)       1.83 % (12.8 mV)
Static IR drop, VDD               1.51 % (10.6 mV)
Router and DRC violations         0 and 0
Placed cells (sign-off count)     48,751
Cell area (um2)                   7,407
================================  ============

Both failures stand in ``signoff/pending``. The failing gate-level test
resets the register port alone in mid-traffic. The synthesized netlist
passes it, and the final netlist is proved equal to the synthesized one,
so the cause is not yet known. The mutant score belongs to the testbench.
No ECO was run, because no timing, electrical or layout item failed.
