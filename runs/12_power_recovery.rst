.. ---------------------------------------------------------------------------
.. 12_power_recovery.rst : clock gating of idle registers, release 1.4
.. ---------------------------------------------------------------------------

=================================================
Run 12: power recovery and release 1.4
=================================================

1 Design
========

Release 1.4 is a new full-layer base of the 800 MHz release, the 1 GHz grade
and the four-lane derivative, with the same ports, pins, outline and limits as
release 1.3. Its RTL is release 1.3's with CTRL bit 3 (LOG_SKIP_UNVERIFIED)
folded in from revision eco1, in every build, plus load enables on the data
registers (``doc/spec.rst``, section 7). Synthesis turns the enables of banks
of 8 bits or more on ``clk`` into integrated clock gates. The testbench is the
locked one with eco1's checks, and it did not change during the work.

With the fold alone, before any power change, ``signoff run --only
design,bench`` passed 16 of 16 bench runs on all three configurations
(commit 578cd0c).

2 Release 1.3 measured
======================

The 1.3 databases (commit 8ff4825) were measured before any change. The
sustained figures are sign-off's own power runs at the workload, at TT with
extracted parasitics, split by ``make power-units``, whose class sums equal
sign-off's clock, sequential and combinational power to 0.00%. The idle figure
is the own check ``idle-power``: 2,000 cycles of ``clk`` after both resets and
one CTRL write, no traffic, on the final netlist, at TT with the extracted
parasitics, every cell pin annotated. The SRAM shares are estimates from the
typical-only views. The cell power of the 800 MHz release by unit is given in
the following table, in mW.

================  =========  ==========  =====  ======
Unit              Registers  Clock tree  Logic  Total
================  =========  ==========  =====  ======
ingest            1.871      0.680       0.548  3.099
lane 0            1.786      0.690       1.124  3.600
lane 1            1.766      0.720       0.871  3.357
lane 2            1.768      0.694       0.768  3.231
rounder           0.941      0.370       0.374  1.685
retirement        0.640      0.295       0.114  1.050
compare           0.535      0.220       0.170  0.925
registers         0.294      0.124       0.008  0.426
top level         0.001      0.000       0.018  0.020
shared tree       0.000      0.122       0.000  0.122
total             9.603      3.916       3.996  17.515
================  =========  ==========  =====  ======

The lanes take 10.2 mW of the 17.5, and their registers are already behind the
lane gates, which stay open through most of the workload. The rounder,
retirement, compare and register units take 4.1 mW and the ingest unit 3.1 mW,
almost all of it flop clock power on every edge. The 1 GHz grade and the
four-lane derivative split alike (grade 22.242 mW, derivative 17.514 mW, each
unit at about 1.27 times and 1.0 times the release's).

The figures of all three 1.3 builds are given in the following table, with
the cell leakage from ``make leakage-report`` (cells only, in uW; the SRAMs
add an estimated 773 uW, 902 uW at four lanes, at every corner).

=====================  =========  =========  ========  ========  ========
Figure                 Unit       800 MHz    1 GHz     4 lanes   Source
=====================  =========  =========  ========  ========  ========
Cell power, workload   mW         17.515     22.242    17.514    sign-off
  clock                mW         3.916      4.937     3.878     sign-off
  sequential           mW         9.603      11.889    9.361     sign-off
  combinational        mW         3.996      5.417     4.276     sign-off
SRAMs, workload        mW         38.16      42.52     44.42     estimate
Cell power, idle       mW         5.810      7.328     6.043     idle-power
  clock                mW         1.934      2.445     2.090     idle-power
  sequential           mW         3.860      4.834     3.938     idle-power
  combinational        mW         0.015      0.049     0.015     idle-power
Cell leakage, SS       uW         113.38     259.58    120.34    report
Cell leakage, FF       uW         6.02       19.66     6.42      report
Cell leakage, TT       uW         9.38       31.50     9.58      report
=====================  =========  =========  ========  ========  ========

The targets follow from these: cell power at the workload at most 15.76,
20.01 and 15.76 mW (a ``[[goal]]`` in each configuration), idle cell power at
most 2.905, 3.664 and 3.021 mW (the bound of ``idle-power``), and cell leakage
at SS at most 119.0, 272.6 and 126.4 uW.

3 RTL and the comparison with 1.3
=================================

Every data register that need not change on a cycle gained a load enable
(``doc/spec.rst``, section 7.1): the pipeline stages of the rounder, compare
unit and ingest load when the stage before holds a valid record, the lanes'
first beat register and term stage load once a beat, and record fields, table
entries, the log word and the counters load on their own strobes. The ingest
skid buffer now moves an entry only when the entry above holds a beat. Valid
bits, state machines, synchronizers, lane gate controls and the port registers
on both clocks keep the free clock. Bits on ``clk`` that load on every edge
fell from 1,938 to 365.

``make rtl-compare`` runs the 1.4 RTL and the reference RTL of commit 578cd0c
(release 1.3 with CTRL bit 3) side by side, at three and four lanes, under the
locked testbench's 12 runs and six random runs of 50,000 cycles with random
traffic, backpressure, register accesses and resets. It compares every ready,
valid and scan output at every edge of its clock, ``vrd_data`` while
``vrd_valid`` is high and ``cfg_rdata`` while ``cfg_ack`` is high. On the
RTL of commit badb6a9 (run at commit 12627ad, with ``rtl/`` clean) it gave:

.. code-block:: text

   Reference commit   578cd0c1df8be9eeb1428084f2ee729785855fc0
   Current commit     12627ad455300c2c3e43a752d2384f6f4aed9a35
   rtl/ working tree  clean
   rtl-compare: 36 of 36 runs equal

The RTL did not change after that commit. ``make rtl-compare-bad`` delays the
ULP field of ``vrd_data`` by one cycle in a copy of the RTL, and the
comparison fails as planned:

.. code-block:: text

   ok   rtl-compare fails on its bad input in 10 runs: rtl-compare: different 3lane bench
        +test=specials: 3910 differences, first at clk cycle 258: vrd_data current 40e reference 2040e

Between verdicts ``vrd_data`` now holds the last verdict's word instead of the
compare stage's idle word, which no reader takes.

4 Clock gating in synthesis
===========================

Synthesis frees the one gate cell, ICGx1, from the flow's do-not-use list for
its own gating, and leaves the port registers and the ``cfg_clk`` domain out
by name. The first gated layout of the release, with gates sized by the gate's
own drive, gave the figures in the first row of the following table: 476
gates of 8 to 15 flops each, and only 8.5% off the cell power. The clock tree
power had risen by 1.0 mW. ``make tree-power`` showed the reason: the free
tree fed 476 gate pins spread over the block, and the tree had grown from 421
to 981 buffers, most of them in the two lowest levels. Capping a gate's bank by
a setting (``GATE_MAX_BITS``) instead lets each gate take a whole bank and the
tree builder build the buffers behind it, where they stop with the gate. The
runs below are layouts of the same RTL, with sign-off's power check at the
workload.

==============================  =====  =======  ==========  =====  =============  =========
Gating                          Gates  Buffers  Clock (mW)  Seq.   Comb.          Cells
==============================  =====  =======  ==========  =====  =============  =========
release 1.3, lane gates only    3      421      3.916       9.603  3.996          17.515
1.3 RTL, synthesis gating       349    843      4.816       8.387  3.867          17.070
by drive, 8 to 15 flops         479    981      4.912       7.352  3.763          16.027
at most 64 bits                 98     925      4.193       7.343  3.717          15.252
at most 128 bits                82     915      3.977       7.339  3.660          14.975
at most 256 bits                75     807      4.048       7.331  3.841          15.220
==============================  =====  =======  ==========  =====  =============  =========

The gate counts include the three lane gates. 128 bits were taken
(``flow/config.mk``). With 256 the gates stand further up the tree, and the
enable of the ingest skid buffer became the latest path of synthesis's
estimate. Synthesis gates 7,585 of the release's 9,145 flops (82.9%), the
lane gates included; the gate report by unit is in section 6.

Synthesis takes no enable of some wide banks (the rounder's input and
reference output, the compare stage, the rounded result, each lane's prefetch
data, align terms, sum, result and tag list), about 560 bits outside the lanes
and 1,300 in each lane. Named alone to the gating step they get no gate either
("no enable can be taken"), and their enables are not reported as late. They
include the launch points of the longest paths that synthesis reports. They
keep their multiplexers, and the lane banks sit behind the lane gates. This is
left as it is and listed in section 9.

5 Scan, pins and the clock tree
===============================

Synthesis ties each inferred gate's test enable low. The scan stage joins it
to ``scan_en`` before stitching (``scan: 79 clock gate test enables joined to
scan_en`` in the release's floorplan log), and files each flop under the clock
port that its clock pin reaches through buffers and gates. The 67 ``cfg_clk``
flops stay one segment at the head of chain 0, behind which the lockup latch
hands over to the core flops, and the 16 chains stay within one flop of each
other (571 to 572 flops in the release and the grade, 682 to 683 at four
lanes).

The first gated layouts moved 226 of the release's 350 signal pins, because
the pin placer picks positions from the netlist. Every build now takes its
signal pins from release 1.3's committed abstract, as the grade and the
derivative already did, and the three abstracts are byte-equal to 1.3's.

The tree is built through the gates as through buffers. Global placement puts
each gate between its enable logic and its bank: by the placement's gate
report the mean distance from a gate to the centre of its flops is 8 to 35 um
by unit (up to 102 um for a lane gate), the median 19 um, while the flops of a
bank lie 13 um from their centre at the median. A typical gate so stands at
the edge of its bank or just outside it, and the tree builder buffers each
bank from its gate (``doc/layout.rst``, section 4.2). The trees of
the three builds are compared with 1.3's in the following table, from the
final netlists of the flow (``clk`` only; buffers free of any gate and behind
one, flops free and behind one or two gates).

=================  ===========  =============  ===================  ==============  ============
Build              Latency, SS  Buffers free   Flops free / one /   Gates,          Hold buffers
                   (ps)         / behind       two gates            inferred, lane
=================  ===========  =============  ===================  ==============  ============
800 MHz, 1.3       280 to 291   238 / 176      3,971 / 5,106 / 0    0 + 3           2,360
800 MHz, 1.4       309 to 332   143 / 694      1,493 / 6,469 /      79 + 3          4,855
                                               1,116
1 GHz, 1.3         296 to 307   253 / 219      3,971 / 5,106 / 0    0 + 3           2,931
1 GHz, 1.4         296 to 326   150 / 600      1,493 / 6,469 /      79 + 3          4,419
                                               1,116
four lanes, 1.3    282 to 299   171 / 233      4,048 / 6,808 / 0    0 + 4           2,921
four lanes, 1.4    393 to 414   170 / 955      1,545 / 7,824 /      91 + 4          5,471
                                               1,488
=================  ===========  =============  ===================  ==============  ============

The gates add a level and the subtrees behind them, so the insertion grew by
20 to 40 ps in the release and the grade and by about 110 ps at four lanes,
whose tree is the widest. The valid
bits and port registers stay on the free tree while their data registers sit
behind gates, and the scan chains, stitched by location, run between free and
gated branches. Hold repair at FF covers both, and the hold buffers nearly
doubled. They are the main cost of the gating in cells (about 2,500 a
build).

6 Sign-off of the three builds
==============================

Each build was signed off from a clean checkout with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record`` at commit e351fa0 for the 800 MHz
block, and ``make signoff-1ghz`` and ``make signoff-4lane`` with the same flag
at commit 794757e (the grade's and the derivative's views committed). Each
ended SIGNOFF PASS with 29 passed (frozen, antenna, levels, faults and record
not applicable) and nothing pending, and the eight own checks passed, the new
``idle-power`` among them. The figures before and after are given in the
following table; power is at the workload at TT with extracted parasitics.

==============================  ===============  ===============  ===============
Figure                          800 MHz          1 GHz            four lanes
                                1.3 / 1.4        1.3 / 1.4        1.3 / 1.4
==============================  ===============  ===============  ===============
Cell power, workload (mW)       17.515 / 14.824  22.242 / 18.482  17.514 / 15.525
  change                        -15.4 %          -16.9 %          -11.4 %
  clock                         3.916 / 3.736    4.937 / 4.489    3.878 / 3.995
  sequential                    9.603 / 7.337    11.889 / 9.056   9.361 / 7.302
  combinational                 3.996 / 3.751    5.417 / 4.937    4.276 / 4.229
SRAMs, workload (mW, estimate)  38.16 / 38.16    42.52 / 42.51    44.42 / 44.42
Cell power, idle (mW)           5.810 / 2.550    7.328 / 3.240    6.043 / 2.805
  change                        -56.1 %          -55.8 %          -53.6 %
  clock                         1.934 / 1.075    2.445 / 1.362    2.090 / 1.271
  sequential                    3.860 / 1.463    4.834 / 1.833    3.938 / 1.516
Cell leakage SS (uW)            113.4 / 102.0    259.6 / 244.8    120.3 / 137.8
Cell leakage FF (uW)            6.0 / 5.4        19.7 / 18.3      6.4 / 7.4
Cell leakage TT (uW)            9.4 / 8.0        31.5 / 29.1      9.6 / 11.3
Leakage SS with SRAMs (uW)      886.8 / 875.4    1,033 / 1,018    1,022.6 / 1,040.1
Setup at SS (ps)                +154.4 / +107.8  +117.4 / +68.4   +123.0 / +125.7
Hold at SS / FF (ps)            +25.4 / +27.1,   +36.9 / +23.0,   +33.2 / +22.9,
                                +11.8 / +11.9    +12.6 / +6.6     +8.9 / +11.9
Placed cells                    48,683 / 49,581  50,605 / 50,103  58,907 / 60,683
Clock gates, inferred + lane    0 + 3 / 79 + 3   0 + 3 / 79 + 3   0 + 4 / 91 + 4
Gated flops (share)             5,106 / 7,585    5,106 / 7,585    6,808 / 9,312
                                (56 / 83 %)      (56 / 83 %)      (62 / 85 %)
Clock tree buffers              414 / 837        472 / 750        404 / 1,125
Hold buffers                    2,360 / 4,855    2,931 / 4,419    2,921 / 5,471
SLVT cells                      0 / 0            2,300 / 2,026    0 / 0
Static IR drop (estimate)       1.83 / 1.83 %    2.14 / 2.14 %    1.85 / 1.85 %
==============================  ===============  ===============  ===============

Every build meets its sustained goal (``cell_power_mw`` in the goals check)
and its idle bound. The grade's and the derivative's sustained figures come
from their sign-off runs; the 800 MHz figures from its sign-off run, which
its release run repeated on the same build to the last digit. The 1.3 leakage comes from the
1.3 databases with the same report.

The release's saving by unit is given in the following table, in mW at the
workload (``make power-units`` on both sign-off runs; registers, clock tree
and the unit's total with its logic).

================  =======================  =======================  =======
Unit              1.3: regs / tree / all   1.4: regs / tree / all   Saved
================  =======================  =======================  =======
ingest            1.871 / 0.680 / 3.099    1.255 / 0.609 / 2.370    0.729
lanes (3)         5.320 / 2.104 / 10.188   4.787 / 2.333 / 9.931    0.257
rounder           0.941 / 0.370 / 1.685    0.532 / 0.287 / 1.006    0.679
retirement        0.640 / 0.295 / 1.050    0.388 / 0.202 / 0.693    0.357
compare           0.535 / 0.220 / 0.925    0.272 / 0.139 / 0.547    0.378
registers         0.294 / 0.124 / 0.426    0.101 / 0.065 / 0.170    0.256
shared tree       0 / 0.122 / 0.122        0 / 0.101 / 0.101        0.021
total             9.603 / 3.916 / 17.515   7.337 / 3.736 / 14.824   2.691
================  =======================  =======================  =======

The units around the lanes saved 2.4 mW, a third of the 7.2 mW they drew. The
lanes saved 0.26 mW only: their registers already sat behind the lane gates,
which stay open through most of the workload, and the subtrees behind their
new inner gates cost clock power back. By level, the tree behind gates draws
2.65 mW and the free tree 1.08 mW, against 2.02 and 1.89 mW in 1.3 (``make
tree-power``).

Setup lost 47 to 49 ps in the release and the grade. The gates add a level to
the tree, and the free registers that feed gated ones, the valid bits and
port registers, now launch from a tree built to the gated branches' latency.
The grade's worst path is the core reset copy into the register unit's
access registers (``rst_n_q`` to ``u_regs.access_address``, +68.4 ps). The
derivative gained 2.7 ps. The gates' enables meet their gating checks with
274.6 ps of setup and 200.1 ps of hold at SS in the release (``make
path-report``, class ``clock gate enables``, flow parasitics).

7 Mutants
=========

Sign-off drew the mutants anew on the changed RTL in each build. The release
and the grade caught 26 of 30 in the draw and 19 of 20 in control logic, the
same survivors as in 1.3 (``doc/release.rst``, section 7). Three more mutants
of the 800 MHz draw were proved equivalent by sign-off, two of them enables of
the new banks held at 1 (``u_round.mag_negative`` under ``in_valid`` and
``u_ingest.top_key`` under ``pair_valid``): such a register then loads on
every cycle as in 1.3, and its readers take it only under the valid bit.

The derivative caught 26 of 30 and 18 of 20. Its new control survivor, 107,
sets a constant in the prefetch buffer of lane 3, so that a shift of the
buffer also enables the write of the first entry from the read register
``r1_beat``. It is equivalent at every port. A queue read is issued only
while the buffer and the read register together hold at most one beat, or
while one leaves with two held, so with two beats in the buffer no read is
in flight. ``r1_beat`` loads only on an issued read (one of the new enables),
so it then holds the beat of the second entry, and the first entry gets that
beat either way. Sign-off's bounded proof did not decide it. The bench's
random runs with seeds 1 to 8, gaps of 0, 5 and 35 and 4, 12 and 64 tags did
not tell it apart, as expected. The same edit applied to every lane's shift
read (the second entry's beat replaced by the first's own) stopped the
workload run with 48 records outstanding, so the bench does read the
buffer's beats. No extra bench was added, because no port can show it.

8 Leakage of the derivative
===========================

The derivative's cell leakage at SS rose from 120.3 to 137.8 uW (+14.5 %),
while its whole leakage with the SRAMs' estimate rose 1.7 % (1,022.6 to
1,040.1 uW), the figure that every earlier release reported. The growth is
LVT cells (27.3 to 42.0 uW): setup repair after the deeper gated tree put
more of them on the lanes' paths (496 LVT rebuffer cells against 223), and
the hold buffers nearly doubled. Four attempts were made on the derivative's
layout, judged by the leakage report and the flow's timing:

==============================================  ==============  ================
Attempt                                         Cell leakage    Worst flow setup
                                                SS (uW)         slack (ps)
==============================================  ==============  ================
as signed off (setup repair 80 ps past zero)    137.8           +115.3
setup repair 50 ps past zero                    135.8           +113.3
power recovery after the global-route repair,   137.5 / 137.5   +102.2 / +92.0
keeping 40 ps, or at 60 ps more uncertainty
power recovery spending all slack               121.8           +13.6
==============================================  ==============  ================

Only the last brings the cells within 5 % of 1.3 (126.4 uW), at the cost of
nearly all the setup margin, and it was not taken. The derivative therefore
misses its cell leakage target after four attempts. It stands in
``signoff/pending`` under the project's own key ``leakage-ss-4lane`` with the
signed-off 137.8 uW and the best attempt that keeps the setup margin,
135.8 uW. With the SRAMs' estimated leakage the derivative's rise is 1.7 %,
and the release's and the grade's leakage fell on both counts.

9 Release run and CI
====================

With the 800 MHz record committed (commit 753e009),
``signoff run signoff/fpc.toml --release`` on the same build ended:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fpc: 30 passed; not applicable: frozen, antenna, levels, faults

``.ci/run`` on a fresh clone of commit a4e22cf, with an empty ``HOME`` and a
bare ``PATH``, passed in 12 min 39 s (``exit=0``) while two sign-offs and the
release run shared the machine, and on a fresh clone of commit 95b0ede in
9 min 47 s; the later commits change documents, the parent check's bad-input
target and the README. The metal-only revision's bench left CI; the
flow through placement with the equivalence check, now with the gating hints,
runs for all three builds.

10 What failed or went unchecked
================================

* The first gated layouts (gates sized by their own drive) met timing in the
  release and the derivative but saved only 8.5 % in the release, and the
  grade's flow ended at -23.6 ps on a path from ``scan_en`` to the
  ``cfg_clk`` flops, which the flow times at the core clock and sign-off does
  not time in either mode. Those layouts were not signed off.
* Synthesis gives no reason for the banks it leaves as multiplexers
  (section 4); that was not taken further.
* The first release views were built with the pin placer, which moved 226
  pins, and the grade's and derivative's first views then took their pins
  from that abstract. ``git diff`` on the abstracts caught both before any
  commit; all three were rebuilt with the pins of 1.3's abstract.
* The flow's own setup figure of the grade, +12.1 ps, is the ``scan_en`` path
  named above; its register paths are judged by sign-off.
* The idle check simulates without cell delays, so glitch power is left out,
  as in sign-off's power check, and its SRAM figure (typical view, power on
  every clock edge) is an estimate that the cell figure leaves out.
* The comparison with 1.3 judges the ports only; state inside the block that
  differs shows only once a port reads it.
* Mutant 107 of the derivative was judged equivalent by reasoning and by the
  random runs above; sign-off's bounded proof did not decide it.
* The release's sign-off report was replaced by its release run on the same
  build (the folders are shared); the figures above were read before that and
  the record holds them.
