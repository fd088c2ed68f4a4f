R35: recorded sign-off of release 1.4
=====================================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit d00577d,
with an empty build folder and 8 threads, built release 1.4 from synthesis to
GDS and the hand-off views, ran every check of ``signoff/gorgona_ifd.toml`` and
then the own checks on the final layout. It took 73 minutes, with the kit's
extra DRC rules (R37) running on main beside it throughout. It wrote its 18
main figures to ``runs/signoff.csv``. The lines are in
``runs/excerpts/r35_signoff.txt``::

    PASS  constrained  19 of 19 items passed, 1762 s
    PASS  clocks       19 of 19 items passed, 1762 s
    OPEN  goals        12 of 13 items passed, 0 s
            fail cell_area_um2: 8.8308e+05 (at most 8.8007e+05) [open: ...]
    SIGNOFF OPEN gorgona_ifd (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

Every check of the command passed except the goals check, whose one failing
item is the pending cell-area row. The constrained check, which release 1.3
failed on its unclocked spare flops, passed 19 of 19 with the 49 spare flops
clocked below their gates, and the structure check passed 7 of 7 with no entry
for the spares. The own checks passed: scan shift through all eight chains
(chain 7 at 1,555) with the 49 spare flops apart, the four-state reset
simulation, the layout figures, the withdrawn shape, the endpoints in both
modes with every spare flop counted, the spare report and the pin table.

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
     - Release 1.3 (R31)
     - Reference (R33)
     - Release 1.4 (R35)
   * - setup, func slow (ns)
     - +0.647
     - +0.690
     - +0.698
   * - setup, shift slow (ns)
     - +13.03
     - 
     - +13.53
   * - hold, worst (ns)
     - +0.077
     - +0.088
     - +0.093
   * - power (mW) and energy (nJ)
     - 38.81, 57,650
     - 38.63
     - 38.90, 57,780
   * - clock power (mW)
     - 6.49
     - 6.53
     - 6.76
   * - cell area (um2)
     - 883,157, spares 11,202
     - 868,753
     - 883,079, spares 11,316
   * - routed wire length (um)
     - 3,675,500 (rounded)
     - 3,578,192
     - 3,683,662
   * - cells after synthesis, placed
     - 36,496, 46,621 (1,029 spares)
     - 36,496, 45,223
     - 36,496, 46,313 (1,035 spares)
   * - IR drop
     - 0.088%
     - 
     - 0.078%
   * - coverage, lines and branches
     - 99.7%, 98.2%
     - 
     - 99.7%, 98.2%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 
     - 28 of 30, 19 of 20
   * - testbench time, the sign-off command's sum (s)
     - 72.1
     - 
     - 114, beside the extra DRC run

Against the goals: setup +0.698 ns (at least +0.30), hold +0.093 ns (at least
0), power 38.90 mW (at most 39.0), 39,902, 8,383 and 4 cycles, 36,496 cells
after synthesis (at most 38,238), routed wire length 3,683,662 um (at most
3,685,538, R33's plus 3%), all met. Cell area 883,079 um2 against at most
880,069 (R33's 868,753 plus the spares' 11,316) is missed by 0.34% and pending
(R34 gives its parts).

Clock trees (``make clock-records`` on this layout, slow corner, extracted),
against R33's: ``clk_core`` 57 gates, registers at levels 6 to 12, 1.821 to
2.306 ns, skew 0.485 ns (R33: levels 7 to 12, 2.018 to 2.372 ns, skew
0.354 ns); ``HCLK`` levels 6 to 13, 2.080 to 2.267 ns, skew 0.188 ns (R33:
levels 9 to 14, 1.964 to 2.163 ns); ``clk_sample`` 1.069 to 1.097 ns (R33:
1.065 to 1.080 ns). The sign-off command's clock skew, over all sinks with the
spare flops among them, is 0.665 ns against R33's 0.398 ns, since the spare
trees are not balanced against the domains'. The layout holds 1,722 clock
buffers, 51 of them in the spare trees (R33: 1,670).

The figures equal those of the layout run on main in R34 to the last digit, so
the committed files rebuild release 1.4's layout. The kit's extra DRC rules on
this GDS are in R37.
