R22: the ECO of release 1.2 on release 1.1's layout
====================================================

Release 1.1's final layout was rebuilt by ``make final`` from commit cb4eecd
(every stage from synthesis on, with the release's figures) and copied aside as
the frozen start (``make eco-start``). The ECO stages then ran on it
(``make eco``), and the sign-off command checked the result on commit dedc065
with every check that needs no testbench (``signoff run
signoff/gorgona_ifd_eco.toml --only size,equiv,rtl,structure,crossings,frozen,
placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,
electrical,sdc,constrained,exceptions,drc,lvs``). All 21 passed. The bench,
coverage, mutants, gate-level runs, power and IR drop wait for the testbench
patch and are part of the recorded run.

The patch
---------

The patched RTL was synthesized with the unchanged script into 37,337 cells,
655 more than release 1.1's 36,682, because synthesis restructures logic far
from the change. That netlist is the reference of the equivalence check. The
ECO itself copies none of it. It finds the few points of release 1.1's netlist
that the patch changes and edits only those:

- the START refusal: the NOR3 that takes ``u_ahb.run`` and the core-in-reset
  net (``_32247_``, pin C) now takes that net ORed with the CORE_RESET write
  and the request
- the store condition: the NAND3B that takes the synchronized request and
  ``u_ahb.res_ack`` (``_31093_``, pin B) takes its third term ANDed with the
  core not seen in reset
- the four reset pins of ``u_rst_core`` and ``u_rst_core_hclk``: each of the
  three branches of the ``rst_core_n`` buffer tree that reaches them gets an
  AND with the request, taken off by ``scan_mode``
- the decode of 0x01C, the request register and its two-bit count, which are
  new

Each point is found by query (the one cell that reads both named nets), and
the stage stops if that is not exactly one cell.

Placement
---------

The stage prints every new cell with its site and every touched net
(``build/eco/flow/reports/10_eco_place.rpt``). A cell that drives placed
cells is placed beside them, and any other beside the cells it reads. Fill was
taken out in 22 windows around those targets (251 fill cells), the start cells
were locked, and the detailed placer put the new cells into the gaps. Gates
landed 0 to 16 um from their targets. The three flops, which are wider than a
window, landed 2 to 22 um from theirs.

.. code-block:: text

   eco: START refusal at _32247_ pin C
   eco: store condition at _31093_ pin B
   eco: u_ahb.core_reset_req$_DFFE_PP_ on clknet_leaf_15_HCLK, 18.1 um from its driver
   eco: u_ahb.core_reset_count\[1\]$_DFFE_PP_ on clknet_leaf_15_HCLK, 40.5 um from its driver
   eco: u_ahb.core_reset_count\[0\]$_DFFE_PP_ on clknet_leaf_19_HCLK, 59.4 um from its driver
   eco: chain 7 runs u_report.rpt_data\[22\]$_DFFE_PN0P_ -> u_ahb.core_reset_req$_DFFE_PP_ ->
        u_ahb.core_reset_count\[1\]$_DFFE_PP_ -> u_ahb.core_reset_count\[0\]$_DFFE_PP_ -> u_report.rpt_data\[10\]$_DFFE_PN0P_
   cells added 22, removed 0, nets touched 45

No gate was left driving nothing, so none was removed. Each new flop is on the
nearest HCLK leaf that has room under the fanout limit of 8. Chain 7 grows from
1,551 to 1,554 flops.

.. image:: ../doc/images/eco_cells.png
   :alt: the band B corner of release 1.2, with the 22 cells of the ECO filled red

The picture (``make eco-picture``, from the ECO's GDS) shows the band B corner
south of the lower macro row, between x = 224 and 1,006 um, with the ECO's
cells filled red. ``doc/images/eco_die.png`` frames that corner on the whole
die.

Failures on the way
-------------------

- The first routing stopped at the limit check: ``rebuffer12071/X`` drove 11
  pins against a fanout limit of 8. The new flops had taken the scan enable of
  their chain neighbour, whose branch already had 8 loads. The placement stage
  now takes each flop's scan enable from the nearest branch with room. The
  stage's own repair, which ran on the touched nets only, had added three
  buffers without fixing it, because the branch's driver was not a touched net.
  With the cause removed, no repair runs.
- The first ``frozen`` check could not read the netlist: a new cell and a new
  net were both named ``eco_count0_hold``, which the command's netlist reader
  refuses. New nets are now named ``eco_net_*``.
- The second ``frozen`` check failed on the three new clock sinks, which are
  now listed under ``except``. A fourth entry, ``eco_*`` for the added gates,
  failed as a name that matches no change, since added cells move no start
  cell, so it was taken out.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Start, release 1.1 (sign-off command on commit ebccdd9)
     - Release 1.2 ECO (R22)
   * - cells added, removed, resized, moved
     - 
     - 22, 0, 0, 0
   * - nets rerouted
     - 
     - 59
   * - placed cells
     - 45,933
     - 45,955
   * - cell area (um2)
     - 870,086
     - 870,469
   * - wire length (um)
     - 3,117,486
     - 3,121,994
   * - functional setup, slow (ns)
     - +0.794
     - +0.796
   * - hold, functional slow / fast (ns)
     - +0.341 / +0.099
     - +0.341 / +0.099
   * - hold, shift fast (ns)
     - +0.070
     - +0.069
   * - router and DRC violations
     - 0
     - 0
   * - LEF abstract
     - 
     - identical (``make eco-abstract``)

The request register's path into ``u_rst_core`` has 6.8 ns of its 8.7 ns bound
at the slow corner, and its removal into ``u_rst_core_hclk`` is met by 0.54 ns
at the fast corner in the stage's own timing. The ECO's routing stage ran in
16 s and the placement stage in 12 s on 8 threads. The stage destroyed the wires
of the 45 touched nets, and the command counts 59 nets whose wires differ from
the start, since the router also moved a few neighbours.

Not run here: the testbench, coverage, mutants, gate-level runs, power and IR
drop, which follow in the recorded run.
