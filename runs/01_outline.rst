======================================
Run 01: outline from the first netlist
======================================

1 Design
========

The first synthesis of the complete RTL, at four lanes, was placed on an
outline re-derived from its cell count. The first-estimate L (150 um by
190 um, legs 95 um) was too small once the macros, their halos and the
routing channels were cut out of the rows, so the bounding box was widened
before anything was placed on it.

2 Derivation
============

The figures below come from the synthesis report and from the rows of the
floorplan with the seven macros placed.

========================================  ===========
Figure                                    Value
========================================  ===========
Cells after synthesis, macros included    52,357
Registers                                 10,777
Standard cell area after synthesis        7,330 um2
Scan flop growth (0.073 um2 a flop)       786 um2
Expected placed cell area                 8,600 um2
Rows needed at 54 %                       15,930 um2
Rows of the 150 x 190 um L                12,927 um2
========================================  ===========

The rows of the first estimate would have been filled to about 66 %. The
south leg cannot grow in height, because the upright macros stand flush with
the notch and need 14 um of rows below them, so the width and the height of
the bounding box grew to 170 um and 205.2 um.

3 Result
========

The placement of that netlist gave the figures in the table below, measured
in a session of its own on the saved database.

==========================  ============  ==============
Figure                      150 x 190 um  170 x 205.2 um
==========================  ============  ==============
Rows                        12,927 um2    16,159 um2
Placed cell area            (not placed)  8,624 um2
Utilization of the rows     66 % (est.)   53.4 %
Setup WNS, ideal clocks     (not placed)  +11.1 ps
==========================  ============  ==============

The lane count was then set to three by the RTL, from this placed count of
about 59,000 cells, and the outline was derived again in run 03.

4 Power grid
============

The grid was first drawn with full-length straps on M8 and M9. The grid
builder then reported the rails under each M8 strap as cut off from the M9
straps, because an M8 strap of one net stands in the way of the other net's
via stacks:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (0.0000, 1.8810) - (150.0120, 3.2490) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The M8 straps were dropped, and M8 carries only the stacks from the rails
and the SRAM bars to the M9 straps, which are the block's supply pins. Static
IR drop was not yet computed.
