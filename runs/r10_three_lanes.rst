R10 and R11: three lanes
========================

The block was first closed at four lanes (R7), because the sign-off limits then
held the snapshot period at 36,864 cycles for every lane count. The
specification allows 147,456/``LANES`` cycles, and the limits now hold the
period times the lane count to 147,456, so three lanes (about 39,800 cycles
against 49,152) meet it. Three lanes come nearest the planned size of about
30,000 cells, so ``LANES`` was set to 3 (commit e80f324) and the outline was
derived again (commit 96c441e).

Outline
-------

At the floorplan stage of R10 the three-lane netlist, with every register
counted as its scan twin, holds 800,370 um2 of standard cells beside the
806,541 um2 of the macros. At 56% that needs 2,869,484 um2, which gives 393
rows (1485.54 um) and 4,025 sites (1932.00 um), a core of 2,870,063 um2 at a
width to height of 1.3005. With the 10.08 um margin the die is 1952.16 x
1505.70 um (2,939,367 um2, against 3,095,550 um2 at four lanes).

The macro rows keep their order and spacing. Band A is 577.8 um high below the
upper capture buffer and band B 346.9 um, and the free east ends of the macro
walls are 393 and 353 um wide. In the placed design 150 nets cross the wall
(152 at four lanes). Every pin keeps its edge and layer, and the floorplan and
scan check passes. Global routing left no overflow. Two gcell edges, in the
10 um gap between the lower capture buffer and the first covariance macro of
the middle row, exceed their reduced capacity by two tracks and still have free
tracks.

Setup margin
------------

R10 routed clean, and sign-off timing (``signoff run --only timing``) gave a
setup slack of +0.972 ns, against +1.394 ns at four lanes. The worst paths were
the lanes' product adders, ripple chains of about 30 ``a21o`` cells, and the
sample broadcast from the capture buffers' data-out registers to the lanes::

    u_sample_buffer.u_capbuf1.rdata_q[19]/Q (sg13g2_sdfrbpq_1)  0.636  2.823
    rebuffer7801/X (sg13g2_buf_1)         188 fF  slew 0.971  0.913  3.737
    _42084_/Y (sg13g2_nand2_2)            180 fF  slew 0.882  0.793  4.969
    u_core.g_lane[0].u_lane.b_minus_q[16]/D                        8.836

Repair had stopped once every path met its target of 0.05 ns, and left small
drivers on the long broadcast nets. With the target raised to 1.2 ns (a trial,
not committed) sign-off timing read +1.352 ns, and at 1.6 ns (R11, commit
95a65c1) +1.568 ns setup and +0.086 ns hold, for 0.1 points of utilization.
The worst path of R11 runs from the sequencer's ``vector_next`` register, whose
output carries 268 fF, to the result word register ``res_data[1]``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10, target 0.05 ns
     - trial, 1.2 ns
     - R11, 1.6 ns
   * - setup slack, flow, slow corner (ns)
     - +0.707
     - +1.388
     - +1.528
   * - setup slack, sign-off (ns)
     - +0.972
     - +1.352
     - +1.568
   * - hold slack, sign-off (ns)
     - +0.084
     - +0.087
     - +0.086
   * - utilization after routing
     - 59.2%
     - 59.2%
     - 59.3%

In R11 every layout check of the sign-off command passed, with the main DRC
rules clean and LVS clean. Only the workload failed, on the old bound of
36,864 cycles (snapshot period 39,902), before the testbench took the bound
from ``LANES``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Four lanes (R7)
     - Three lanes (R12)
   * - cells after synthesis
     - 43,811
     - 38,238
   * - placed cells, as the sign-off command counts them
     - 52,691
     - 47,358
   * - standard-cell area after routing (um2)
     - 974,191
     - 882,568
   * - die area (um2)
     - 3,095,550
     - 2,939,367
   * - snapshot period (cycles)
     - 30,017
     - 39,902
   * - eigen solve (cycles)
     - 8,383
     - 8,383
   * - covariance read-modify-write (cycles)
     - 4
     - 4
   * - setup slack (ns)
     - +1.394
     - +1.568
   * - hold slack (ns)
     - +0.078
     - +0.086
   * - power, workload at typical (mW)
     - 57.0
     - 48.7
