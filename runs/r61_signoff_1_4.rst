R61: recorded sign-off of release 1.4 with the smp_ready fix in metal
=====================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
9f9b0ca, whose ECO stage takes the taken flop's reset from a branch with a
load to spare (R59), with an empty build folder and 8 threads, beside the kit's
extra DRC rules on another clone (R62). It took 2,128 s and wrote its 18 main
figures to ``runs/signoff.csv``. The lines are in
``runs/excerpts/r61_signoff.txt``::

    PASS  frozen       5 of 5 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 940 s
    PASS  electrical   19 of 19 items passed, 988 s
    PASS  crossings    11 of 11 items passed, 1026 s
    PASS  rtl          7 of 7 items passed, 1525 s
    OPEN  goals        12 of 13 items passed, 0 s
    PASS  faults       3 of 3 items passed, 29 s
    SIGNOFF OPEN gorgona_ifd (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, record

Every check of the command passed except the goals check, whose one failing
item is the pending cell-area row: the fix adds no cell, so the area is R54's
877,224 um2 against 876,447. The frozen check found the ports, the cells and
fill of the base layers, the pins, the pin order and the outline of the filled
layout unchanged (no cell added, removed, resized or moved) and 12 nets routed
again. equiv and rtl compared the fixed layout with the fixed RTL. The
crossings check passed with ``hclk_active`` under the synchronizer scheme, and
the faults check saw its new fault fail it. The mutant draw left R54's
survivors (21, 27 and 99). The base layers' synthesis and the filled layout
equal release 1.4's (R54, R56).

The ECO stage's report gives the new paths on the flow's extracted wires:

::

    eco: cluster spare_01, 4.0 um from smp_ready, 12 nets routed again
    eco: spare_01_sdfrbpq_0/D             setup 11.191 ns hold 0.211 ns
    eco: spare_01_sdfrbpq_0/RESET_B       setup 8.644 ns hold 1.165 ns
    eco: u_capture.smp_ready$_DFF_PP0_/D  setup 5.366 ns hold 0.195 ns

The own checks passed: scan shift through all eight chains with the spare
flops apart, the four-state reset simulation, the layout figures, the
withdrawn-shape check, the endpoints in both modes, the spare report (1,032
spares left, the three taken cells listed, and its fault with one of them left
off the list) and the pin table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 before the fix (R54)
     - Release 1.4 (R61)
   * - setup, func slow and shift slow (ns)
     - +0.642, +13.69
     - +0.642, +13.69
   * - hold, worst (ns)
     - +0.064 (func, fast corner)
     - +0.064 (func, fast corner)
   * - power (mW) and energy (nJ)
     - 38.81, 57,656
     - 38.82, 57,662
   * - clock power (mW)
     - 6.72
     - 6.72
   * - cell area (um2)
     - 877,224
     - 877,224
   * - routed wire length (um)
     - 3,671,993
     - 3,672,037
   * - cells after synthesis
     - 36,496
     - 36,550 for the fixed RTL, 36,496 for the base layers
   * - IR drop
     - 0.078%
     - 0.078%
   * - coverage, lines and branches
     - 99.7%, 98.2%
     - 99.7%, 98.2%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - testbench time, the sign-off command's sum (s)
     - 112, beside R53 and R55
     - 55, beside R62

Against the goals, setup (+0.642 ns, at least +0.30), hold, power (38.82 mW,
at most 39.0), the cycle counts, the cells after synthesis (36,550, at most
38,238) and the routed wire length (3,672,037 um, at most 3,681,868) are met;
the cell area stays pending. The twelve testbench runs took 55 s, still over
the 40 s of the pending bench row.
