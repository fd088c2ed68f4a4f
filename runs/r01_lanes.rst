R1: lane count from the first synthesis
=======================================

The whole block was synthesized at the slow corner with 3, 4 and 5 lanes
(``make synth LANES=N``, commit 80a9efd). The RTL already saves cells as the
plan asks: a three-multiplier complex product, V0 and V1 as shift registers
without a read multiplexer that also serve as column caches, and clock gates on
the large register groups.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Without buffers and ties
     - Flops
     - Cell area (um2)
     - Snapshot processing (cycles)
   * - 3
     - 38,024
     - 36,528
     - 8,037
     - 682,347
     - 39,106
   * - 4
     - 43,534
     - 41,886
     - 8,660
     - 761,132
     - 29,221
   * - 5
     - 50,014
     - 48,097
     - 9,797
     - 868,569
     - 23,973

Three lanes come nearest to the planned 30,000 cells, but their snapshot
period (processing plus about 740 cycles of capture, about 39,800) misses the
specification's bound of 36,864 cycles. Four lanes are therefore the smallest
count that meets the throughput target, and ``LANES`` stays at 4. The block is
then about 45% above the planned size and within the specification's bar of
60,000 cells. A lane costs about 5,100 cells, most of it in its three
multipliers of about 1,000 cells each.

Not done: no cell was removed to approach 30,000, because every unit is at the
size its function needs. The report stream's 45-to-1 word multiplexer (about
1,400 cells) could share the AHB read multiplexer, at the cost of report words
waiting through AHB read data phases; that would change the interface and was
not taken.
