R42: recorded sign-off of release 1.4 with the spare trees sized to their load
==============================================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit ac39427
(the spare trees of R41), with an empty build folder and 8 threads, built
release 1.4 from synthesis to GDS and the hand-off views, ran every check of
``signoff/gorgona_ifd.toml`` and then the own checks on the final layout. It
took 76 minutes, with the kit's extra DRC rules (R43) running on main beside it
throughout. It wrote its 18 main figures to ``runs/signoff.csv``. The lines are
in ``runs/excerpts/r42_signoff.txt``::

    PASS  constrained  19 of 19 items passed, 3150 s
    PASS  clocks       19 of 19 items passed, 3150 s
    OPEN  goals        12 of 13 items passed, 0 s
            fail cell_area_um2: 8.8169e+05 (at most 8.8007e+05) [open: ...]
    SIGNOFF OPEN gorgona_ifd (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

Every check of the command passed except the goals check, whose one failing
item is the pending cell-area row. That row's reason, as committed at ac39427,
still gave R35's figure; it now gives this run's. The own checks passed: scan
shift through all eight chains (chain 7 at 1,555) with the 49 spare flops
apart, the four-state reset simulation, the layout figures, the withdrawn
shape, the endpoints in both modes with every spare flop counted, the spare
report and the pin table.

The spare report on the final layout: 49 clusters and 3 gates, 1,035 cells,
11,316 um2 (1.69% of the synthesized cell area, 1.28% of the final); every
control register within 89.3 um of the farthest cell of its nearest cluster;
clusters spread up to 18.6 um about their middles; 49 spare flops each on a
leaf of its domain's tree below the domain's gate (``clk_core`` 40, ``HCLK`` 5,
``clk_sample`` 4) and 3 gates on their ports' nets; every spare and all 248 tie
nets as placed at each stage from the spare stage to fill.

.. list-table::
   :header-rows: 1

   * - Figure
     - Reference (R33)
     - Release 1.4 (R35)
     - Release 1.4 (R42)
   * - setup, func slow (ns)
     - +0.690
     - +0.698
     - +0.641
   * - setup, shift slow (ns)
     - 
     - +13.53
     - +13.88
   * - hold, worst (ns)
     - +0.088
     - +0.093
     - +0.107
   * - power (mW) and energy (nJ)
     - 38.63
     - 38.90, 57,780
     - 38.84, 57,693
   * - clock power (mW)
     - 6.53
     - 6.76
     - 6.72
   * - cell area (um2)
     - 868,753
     - 883,079, spares 11,316
     - 881,695, spares 11,316
   * - routed wire length (um)
     - 3,578,192
     - 3,683,662
     - 3,677,662
   * - cells after synthesis, placed
     - 36,496, 45,223
     - 36,496, 46,313 (1,035 spares)
     - 36,496, 46,316 (1,035 spares)
   * - IR drop
     - 
     - 0.078%
     - 0.077%
   * - coverage, lines and branches
     - 
     - 99.7%, 98.2%
     - 99.7%, 98.2%
   * - mutants, all and control
     - 
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - testbench time, the sign-off command's sum (s)
     - 
     - 114, beside the extra DRC run
     - 119, beside the extra DRC run

Against the goals: setup +0.641 ns (at least +0.30), hold +0.107 ns (at least
0), power 38.84 mW (at most 39.0), 39,902, 8,383 and 4 cycles, 36,496 cells
after synthesis (at most 38,238), routed wire length 3,677,662 um (at most
3,685,538, R33's plus 3%), all met. Cell area 881,695 um2 against at most
880,069 (R33's 868,753 plus the spares' 11,316) is missed by 1,626 um2 (0.18%)
and pending; R41 gives its parts.

Clock trees (``make clock-records`` on this layout, slow corner, extracted):
``clk_core`` 57 gates, registers at levels 6 to 12, 1.813 to 2.066 ns, skew
0.252 ns (R35: 1.821 to 2.306 ns, skew 0.485 ns); ``HCLK`` levels 7 to 13,
2.078 to 2.267 ns, skew 0.190 ns; ``clk_sample`` 1.060 to 1.074 ns. The spare
flops are left out there by name, since that timer stops the clock at a gate
whose enable is tied low. The sign-off command's clock skew, over all sinks with
the spare flops among them, is 0.351 ns (R35: 0.665 ns). The layout holds 1,719
clock buffers, 48 of them below the spare gates (R35: 1,722 and 51).

The final DEF is byte for byte that of the layout built on main at 4 threads
and that of R41's trial build at 8, so the committed files rebuild release
1.4's layout. The kit's extra DRC rules on this GDS are in R43.
