=====================================
Run 03: three lanes on the designed L
=====================================

1 Design
========

The RTL was set to three lanes (commit adfbf78), so the
outline was derived again from its netlist and the block was placed on the
floorplan of the specification: queues 0 and 1 back to back at the north end of the
west leg, queue 2 and the log at the east end of the south leg, and the two
tables in the corner square. The run went on to the routed and filled
database at the SS corner, with scan, clock gates, 5 % derates and the
specification's uncertainty.

2 Outline
=========

Synthesis gave 42,426 cells (six macros included), 9,144 registers and
6,004 um2 of standard cells. Run 02 grew by a factor of 1.18 in cell area
from synthesis to placement, scan included, which gives 7,090 um2 placed and
13,130 um2 of rows at 54 %. The south leg keeps its 101.52 um and the west
leg its 80 um, and the bounding box shrank to 135 um by 190.08 um.

3 Results
=========

The figures of each stage, measured on its saved database in a session of
its own, are in the table below. Slack at placement is with ideal clocks and
estimated wires; after routing it is with extracted wires.

=============  ======  ==========  =========  ========  ========  ========
Stage          Cells   Cell area   Use of     Setup     Setup     Hold
                       (um2)       rows       WNS (ps)  TNS (ps)  WNS (ps)
=============  ======  ==========  =========  ========  ========  ========
place          48,282  7,122       53.8 %     +51.9     0         +10.7
cts            48,515  7,200       54.4 %     +49.0     0         +12.5
route, final   49,101  7,271       55.0 %     +50.3     0         +20.7
=============  ======  ==========  =========  ========  ========  ========

The worst accumulate path of each lane, the 192-bit sum register of the lane
as endpoint, is in the table below. No timing exception touches these paths.

======  ============  ============  ============
Lane    place (ps)    cts (ps)      final (ps)
======  ============  ============  ============
0       +113.0        +78.1         +131.5
1       +193.0        +72.8         +137.9
2       +188.7        +58.0         +121.8
======  ============  ============  ============

The floorplan check passed, with 16 chains of 571 or 572 flops and the cfg_clk
flops (67) at the head of chain 0. The early sign-off run passed its lock,
placement, sdc, constrained and exceptions checks, and the placed netlist was
proved equal to the RTL. The router left no violations, and global routing
no overflow. The tree of ``clk`` had 288 to 300 ps of insertion delay, and
hold repair at SS added 166 buffers. No SLVT cell was used.

4 Worst paths at placement
==========================

The worst path runs through a status counter of the register block, whose
32-bit increment synthesis built as a ripple of OR gates:

.. code-block:: text

   u_regs.counter[164]$_SDFFE_PP0P_/QN   103.9
   _72201_/Y (OR4x1_ASAP7_75t_R)         170.5
   ... eighteen OR2 and OR3 in series ...
   u_regs.counter[190]$_SDFFE_PP0P_/D   1127.0   slack +51.9

Its wires are short, so the cause is the structure of the logic, not the
placement. The compare unit's ULP distance is next: it takes the observed
result from the retirement table's read port (240 ps with the 10 % derate)
straight into a 32-bit subtraction, and meets with 70.6 ps. A register after
the table would free most of a cycle on it. The accumulate of lane 0 starts
with a full adder of 170 ps (FAx1 driving four loads) and a carry chain of
AO32 cells, again logic rather than wire.

5 Not checked
=============

The equivalence check first ran out of its search budget after 1,337 s. The
reference holds x where ``fpc_ingest`` reads past the end of arrays of three
lanes (``room_queue``, ``md_req``, ``md_tag``, ``write_count``), and the job
then asked the netlist to agree with every value of that x. With x taken as
free to match, the proof took 21 s. Hold at the FF corner, the shift mode and
static IR drop were not run.
