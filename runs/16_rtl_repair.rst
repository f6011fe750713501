.. ---------------------------------------------------------------------------
.. 16_rtl_repair.rst : register port reset and NaN distance, release 1.8
.. ---------------------------------------------------------------------------

==================================================
Run 16: register port reset and NaN distance, 1.8
==================================================

1 Design
========

Release 1.8 repairs two faults of the RTL and changes nothing else in the
design. Both broke rules of the interface document.

* The register port's flops on ``cfg_clk`` (port register, handshake state,
  request, ``cfg_ack``, ``cfg_rdata`` and the acknowledge synchronizer)
  reset only from the registered copy of ``cfg_rst_n``, so they ran one more
  edge after ``cfg_rst_n`` was first sampled low. ``cfg_ack`` stayed high for
  that edge, and a requester that lowered ``cfg_req`` on it after a write,
  with a new write raised together with a one-cycle reset's release, saw the
  new write acknowledged and never performed (CTRL read back 0x00000005).
  They now reset from ``cfg_rst_n`` as well (``rtl/fpc_cfg_port.sv``); the
  registered copy still feeds the reset synchronizer on ``clk``.
* The verdict tested "both NaN" before the upper result bits and a single
  NaN, so a NaN observed with a bit set above BF16, E4M3 or E5M2 got ULP
  distance 0 (verdict 0x00000502 for a CVT_BF16 observed as 0x00017FC0). The
  order now follows spec 3.9 (``rtl/fpc_compare.sv``), and d is 65,535. The
  code was right before and is unchanged.

The testbench is the locked copy: run ``specials`` ends with NaN
observations above the three narrow formats, run ``cfg_reset`` with eight
one-cycle port resets taken while ``cfg_ack`` is still high from a write,
and every run requires ``cfg_ack`` low after the first edge with
``cfg_rst_n`` low.

2 Tests before and after the repair
===================================

Both runs were made with the locked testbench on the RTL of commit 026782b
(release 1.7) before the repair and of commit 974f69f after it, in the
simulator, from the repository root.

================  =====  ======  ==========================================  ===========
Run               Lanes  Period  Before                                      After
================  =====  ======  ==========================================  ===========
specials          3      1.25    BENCH FAIL, ULP 0 where 65,535 is expected  BENCH PASS
specials          4      1.25    BENCH FAIL, the same                        BENCH PASS
cfg_reset         3      1.25    BENCH FAIL, cfg_ack high after the first    BENCH PASS
                                 edge with cfg_rst_n low, CTRL read
                                 0x00000005 for 0x00000004
cfg_reset         4      1.25    BENCH FAIL, the same                        BENCH PASS
specials          3, 4   1.0     -                                           BENCH PASS
cfg_reset         3, 4   1.0     -                                           BENCH PASS
================  =====  ======  ==========================================  ===========

Sign-off's lock, design and bench checks then passed for the release and the
derivative (bench 16 of 16 each). The run ``isolated`` prints 23 cycles from
the last beat plus the accumulate cycles at three and four lanes, the
figure of spec 5.3.

3 Layouts and the first sign-off
================================

The three builds were laid out anew from empty build folders at commit
974f69f, with ``make signoff``, ``make signoff-1ghz`` and ``make
signoff-4lane`` (``THREADS=5``, ``SIGNOFF_JOBS=4``, ``--record``) from clean
checkouts. The release and the derivative failed only the rebuilt check,
since their committed views were still 1.7's (SIGNOFF FAIL, 28 passed). The
grade failed two more items:

* hold in both modes at SS, TT and FF: ``scan_in[9]`` to
  ``u_ingest.skid[1][132]`` (SI), -16.7, -7.1 and -2.0 ps, one endpoint;
* port skew of ``clk`` at SS: the rounder input registers at the end of
  chain 13 (``u_round.in_res[150]``, driving ``scan_out[13]``) and the head
  of chain 14 (``u_round.in_res[159]``) were clocked 50.5 ps after the
  mean, against a limit of 5% of the 1 ns period.

The route stage had reported +3.9 ps of hold at SS. It reads the
constraints before the parasitics, so the register to which the port
budgets refer is measured on the estimate's arrivals. Read again after the
routed parasitics, the same session gave -6.9 ps on the path, and sign-off's
own extraction the rest. Both rounder registers hang on one leaf
(``clkbuf_leaf_3__09858_``, BUFx4, 11 pins) behind a delay buffer of the
balance.

4 ECO round of the grade
========================

The grade's routed database takes an ECO round (``flow/eco.tcl``, turned
on by ``ECO := 1`` in ``flow/grade_1ghz.mk``), whose output the final stage
reads. Two forms were tried on the routed database of commit 974f69f.

==========  ==================================================  ===============================================
Form        Content                                             Result
==========  ==================================================  ===============================================
e1          constraints read again after the parasitics, then   1,011 hold buffers and 228 resized cells for
            the repairer's design, setup and hold rounds        20 endpoints under the 15 ps margin; dropped
            (margin 15 ps)                                      before the final stage
e2          constraints read again; the leaf of each port       one leaf BUFx4 to BUFx6f; 14 BUFx2 on
            register within 5 ps of the 50 ps spread one size   ``scan_in`` and ``cfg_addr`` paths; 16 nets
            up; a BUFx2 in front of each flop pin whose hold    routed again; sign-off slack 36 of 36 and
            path starts at an input port with under 15 ps, one  clocks 16 of 16 (run q_g1)
            a step
==========  ==================================================  ===============================================

Form e2 is committed (a51a519). The release and the derivative do not take
the round.

5 Sign-off of release 1.8
=========================

The views of the three builds were committed (7e89c41), and ``signoff run
signoff/NAME.toml -j 4 --record`` ran on each build at that commit: the
release's and the derivative's builds of section 3, and the grade's with
the ECO round of section 4. All three ended SIGNOFF PASS with 29 passed
(frozen, antenna, levels, faults and record not applicable); the record is
``runs/signoff.csv`` at commit fd418cc. The abstracts are byte-equal to
1.7's. The own checks (``make checks``) passed but idle power in the
release and the derivative (1.774 and 2.057 mW against 1.74 and 1.99 mW)
and the clock structure check's chain rule in all three (6, 4 and 12 bank
pairs over 15 ps at FF, worst +22.9, +36.2 and +25.9 ps). The mutant draw
gave the same survivors as on release 1.7's RTL (26 of 30, control 19 of 20,
18 of 20 in the derivative).
The release bars of the 800 MHz block then ran on the same build at commit
89b3577, which holds the record (``signoff run signoff/fpc.toml -j 5
--release``): SIGNOFF PASS, 30 passed, the record 20 of 20.

The figures of release 1.8 against release 1.7 are given in the following
table. Sign-off gives the timing, clock, power and placement figures; the
project's own reports on the same layouts give the rest.

==================================  =========  =========  =========  =========  =========  =========
Figure                              800 MHz    800 MHz    1 GHz      1 GHz      4 lanes    4 lanes
                                    1.7        1.8        1.7        1.8        1.7        1.8
==================================  =========  =========  =========  =========  =========  =========
Mean arrival of clk, SS (ps)        286.5      297.9      293.7      288.8      295.3      333.3
Mean arrival of clk, FF (ps)        155.1      163.9      158.2      158.0      158.8      181.8
Mean arrival of cfg_clk, SS (ps)    301.5      311.8      313.3      311.3      301.6      353.0
Clock skew of clk (ps)              87.3       86.6       110.5      110.6      109.9      101.7
Port skew (ps)                      42.2       22.0       46.4       42.8       36.2       34.0
Setup at SS (ps)                    +127.2     +122.6     +101.3     +87.6      +108.5     +125.1
Hold at SS / FF (ps)                +35.2 /    +11.1 /    +33.1 /    +18.7 /    +29.0 /    +11.5 /
                                    +14.1      +6.5       +12.3      +13.2      +12.4      +7.5
Accumulate, worst lane (ps)         +120.8     +119.7     +120.0     +101.1     +120.3     +120.3
Placed cells                        42,096     42,483     44,089     43,323     50,964     51,702
Hold buffers (FF)                   1,945      2,557      2,590      1,775      2,620      2,982
Between gated banks (4d)            1,001      1,287      1,234      969        1,520      1,943
SRAM pin (8m)                       333        520        626        17         321        340
Port (8p)                           479        624        641        660        607        479
Tree cells of clk                   1,098      1,079      1,288      1,207      1,495      1,744
Tree levels of clk                  -          8          -          8          -          9
SLVT cells                          0          0          2,060      2          0          0
Cell leakage at SS (uW)             86.5       86.1       194.4      117.0      104.8      107.7
Clock power, workload (mW)          2.97       2.92       3.76       3.64       3.25       3.43
Cell power, workload (mW)           11.95      11.93      15.29      14.92      13.10      13.22
Cell power, idle (mW)               1.800      1.774      2.230      2.190      1.951      2.057
==================================  =========  =========  =========  =========  =========  =========

Each build is a new layout of a netlist that differs by a few gates, so
the figures move as between two placements of one netlist. The grade
gained most: its SLVT round left two SLVT cells instead of 2,060, so its
leakage falls to 117.0 uW and meets the target of 123.2 uW, and its SRAM pin
class fell from 626 hold buffers to 17.
The derivative's tree gained a level (mean +38.0 ps at SS, still under its
target of 348.9 ps) and 249 tree cells. The release's SRAM pin and port
classes rose by 187 and 145 buffers.

The parent check passed at SS and FF and on the abstract in all three builds
at the 1.8 insertions (``doc/integration.rst``, section 17), and ``make
port-margins`` wrote the margin tables from its logs; the smallest margin is
+13.3 ps for hold at FF on the derivative's scan inputs.

6 Not done or not checked
=========================

* The grade's setup at SS (+87.6 ps, 1.0 ps short of 1.5's less 20 ps)
  had no attempt. Its worst path ends at ``scan_out[3]`` (from lane 1's
  ``res_valid``, timed in the functional mode), and the next, +92.0 ps, is a
  lane 2 multiply path.
* The own report ``make tree-levels`` fails its agreement with sign-off's
  ``clock_skew_ns`` in all three builds (2.57, 2.59 and 0.91 ps against a
  tolerance of 0.2 ps); the latest sink of the release is a lockup latch,
  and the cause of the difference was not found.
* No attempt was made on the misses carried over from release 1.7 (clock
  skew, hold buffers, placed and tree cells, idle power, chain rule).
* Form e2 of the ECO round was judged on the grade alone; the release and
  the derivative did not need it and were not run with it.
* The spec 5.1 figure for dot products of one full beat (4,000 pairs per
  1,000 cycles) was not measured again here; the workload run uses records
  of 128 beats.
