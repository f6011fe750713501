.. ---------------------------------------------------------------------------
.. 05_rtl_freeze.rst : outline fixed at RTL freeze, whole sign-off
.. ---------------------------------------------------------------------------

=================================================
Run 05: outline fixed at RTL freeze, sign-off
=================================================

1 Design
========

The RTL was frozen at commit 2267ee3. The outline was derived from the routed
cell area of run 04 (7,407 um2), which used 56.5% of the 13,116 um2 of rows of
the 135 um outline. At 54% the rows must cover 13,716 um2. Since the upright
macros fix both legs, only the width of the south leg grows, by about 99 um2
of rows for each micrometre, so the bounding box went from 135 um to
141.048 um (2,612 sites). ``make signoff`` then rebuilt the block from an empty
build folder and ran the whole sign-off and the project's own checks.

2 Gate-level isolated run
=========================

Run 04 failed one gate-level item, on the final netlist only:

.. code-block:: text

   FAIL  gatesim      21 of 22 items passed, 1344 s
         fail final/test=isolated: fails from seed1, seed2, seed3, ones: BENCH FAIL,
         after: ERROR 38.700 ns cycle 31: cfg_ack high in register port reset

The isolated run loads the scan chains with random data before its resets.
In the final netlist the register-port flops are in chain 0, so while
``scan_en`` is high ``cfg_ack`` shows chain data, and the bench judged it as
a port in reset. The synthesized netlist has no chains, which is why only the
final netlist failed, and the equivalence checks (with ``scan_en`` held at 0)
passed. The bench now judges the port again once three ``cfg_clk`` edges of
reset have cleared the flops after a shift. The same run then passed from all
four starts.

3 Mutants
=========

The mutant check caught 24 of 30 in run 04. The pairing run now pairs all 128
tags in both orders, and the register run reads back the logged references of
records that cancel exactly to zero, whose sign no verdict can show. The check
then caught 26 of 30, at the bar. The four survivors are the queue-room check
of ingest (two mutants), which no input can reach because three lanes drain
1.5 beats a cycle against the port's one, a lane-0 reset stuck off, which
showed no difference at the ports in any run, and one bit of the subnormal
bound of the unverified mask, which no input reaches above rounding position
115.

4 Results
=========

The sign-off run ended as follows.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 320 s
   PASS  gatesim      24 of 24 items passed, 1227 s
   PASS  ir           2 of 2 items passed, 1386 s
   PASS  mutants      2 of 2 items passed, 1526 s
   PASS  rtl          7 of 7 items passed, 1721 s
           note: not a full proof: 43 of 28348 compare points rest on 20000 random cycles
   SIGNOFF PASS fpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of run 04 and of this run are given in the following table.
Slacks and power at the macros rest on the typical-only SRAM views and are
estimates.

================================  ============  ============
Figure                            run 04        run 05
================================  ============  ============
Bounding box width (um)           135           141.048
Rows (um2)                        13,116        13,728
Placed cells (sign-off count)     48,751        48,620
Cell area (um2)                   7,407         7,379
Use of rows, routed               56.5 %        53.8 %
Setup WNS at SS (ps)              +76.4         +44.9
Hold WNS at SS (ps)               +28.3         +23.9
Hold WNS at FF (ps)               +9.0          +6.8
Clock-pin slew at typical (ps)    26.0          25.6
Port register skew (ps)           7.5           11.6
Static IR drop, worst rail        1.83 %        1.83 %
Power at the workload (mW)        56.0          55.7
Sign-off verdict                  FAIL          PASS
================================  ============  ============

The project's own checks passed: scan_shift (16 chains, 571 to 572 flops),
xcheck, slvt_share (0% SLVT), utilization (54.4% of the rows with taps),
accumulate_paths (lane 0 +125.5 ps, lane 1 +87.2 ps, lane 2 +106.7 ps at SS,
no exception) and verdict_latency.

Setup lost 31 ps against run 04. The wider south leg lengthens the lane 2
and log routes across the corner, and the worst path moved from a register
counter to the lane sums. It was not chased, since every check passed. The
rtl check rests 43 multiplier compare points on random cycles rather than a
proof, as its note says.
