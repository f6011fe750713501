.. ---------------------------------------------------------------------------
.. lane_count.rst : lane count from the first synthesis
.. ---------------------------------------------------------------------------

Lane count from the first synthesis
===================================

The first synthesis of the whole block ran at ``LANES = 4`` with the flow's
constraints at the SS corner, LVT and RVT cells, and registers kept. The same
netlist was placed on the first floorplan, which gives the growth from synthesis
to placement.

The counts that set the lane count are given in the following table.

=========================================  =========
Figure                                     Cells
=========================================  =========
whole block, synthesis, four lanes         52,030
one lane, synthesis (unit run)             8,502
whole block, detailed placement            57,942
growth from synthesis to placement         11.4%
=========================================  =========

The placed count is estimated as N_synth (1 + g) plus five hold buffers for each
SRAM data, address and control input (138 for a 256x128 queue or log, 144 for a
128x64 table). Each lane removes one queue and about 8,500 synthesized cells.

The estimates for the accepted lane counts are given in the following table.

=====  ===========  ===========  ============  ===========
LANES  Synthesis    Placed       Hold buffers  Estimate
=====  ===========  ===========  ============  ===========
3      43,530       48,490       4,200         52,700
4      52,030       57,940       4,890         62,830
5      60,530       67,430       5,580         73,010
=====  ===========  ===========  ============  ===========

Three lanes come nearest 50,000 placed cells, so ``LANES`` is set to 3. The block
then has six SRAMs: three lane queues, the mismatch log and the two tables. The
throughput goals still hold at three lanes, because three lanes take six
dot-product pairs a cycle against the port's four, and the FMA goal is counted per
lane.
