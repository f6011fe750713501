==============================
Run 02: four lanes to routing
==============================

1 Design
========

The RTL at four lanes (sources hashed 38ebe7bbc362) was taken through the
whole flow on the 170 um by 205.2 um L, with scan, clock gates, 5 % derates
and the specification's uncertainty, at the SS corner alone. It showed that
the floorplan, the grid and the chains carry through the clock tree and the
router, and it gave the placed cell count from which the lane count was set.

2 Results
=========

The figures of each stage, measured on its saved database, are in the table
below. Slack at placement is with ideal clocks and estimated wires; after
routing it is with extracted wires.

=============  ======  ==========  =========  ========  ========  ========
Stage          Cells   Cell area   Use of     Setup     Setup     Hold
                       (um2)       rows       WNS (ps)  TNS (ps)  WNS (ps)
=============  ======  ==========  =========  ========  ========  ========
place          58,717  8,621       53.4 %     -4.5      -4.5      +20.9
cts            58,951  8,724       54.0 %     +42.4     0         +13.2
route, final   59,470  8,764       54.2 %     +52.2     0         +17.4
=============  ======  ==========  =========  ========  ========  ========

The router left no violations, and global routing no overflow. The clock
tree of ``clk`` had 308 to 327 ps of insertion delay, and hold repair at SS
added 218 buffers.

3 Worst path at placement
=========================

The only path that missed at placement ran through one of the status
counters of the register block, whose increment synthesis had built as a
ripple of OR gates:

.. code-block:: text

   u_regs.counter[128]$_SDFFE_PP0P_/QN   102.4
   _072223_/Y (OR3x1_ASAP7_75t_R)        398.0
   ... six OR3x1 in series ...
   _072297_/Y (AO32x1_ASAP7_75t_R)      1181.6
   u_regs.counter[159]$_SDFFE_PP0P_/D   slack -4.5

The cause lies in synthesis, not in placement: the wires on the path are
short. Timing repair after the clock tree closed it with the rest.
The lanes' accumulate paths had 134 to 174 ps of slack.

4 Not checked
=============

Hold at the FF corner, the shift mode and static IR drop were not run.
