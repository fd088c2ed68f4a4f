R48: recorded sign-off of release 1.4 with hold buffers taken out after routing
===============================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
60a9d80 (R46's downsizing stage, which takes out hold buffers with hold slack to
spare), with an empty build folder and 8 threads. It built release 1.4 from
synthesis to GDS and the hand-off views, ran every check of
``signoff/gorgona_ifd.toml``, and then ran the own checks on the final layout.
It took 76 minutes, with the reference run R47 and the kit's extra DRC rules
(R49) running beside it. It wrote its 18 main figures to ``runs/signoff.csv``.
The lines are in ``runs/excerpts/r48_signoff.txt``::

    PASS  gatesim      24 of 24 items passed, 3487 s
    PASS  mutants      2 of 2 items passed, 3668 s
    OPEN  goals        12 of 13 items passed, 0 s
            fail cell_area_um2: 8.7773e+05 (at most 8.7674e+05) [open: ...]
    SIGNOFF OPEN gorgona_ifd (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

Every check of the command passed except the goals check. Its one failing item
is the pending cell-area row, whose reason gives this run's figure. The own
checks passed:

- scan shift through all eight chains, with the 49 spare flops apart
- the four-state reset simulation
- the layout figures
- the withdrawn-shape check
- the endpoints in both modes, with every spare flop counted
- the spare report
- the pin table (174 pins and 223 shapes as release 1.2's)

The spare report on the final layout finds the same spares as R42: 49 clusters
and 3 gates, 1,035 cells and 11,316 um2 (1.29% of the final cell area). Every
control register lies within 89.3 um of the farthest cell of its nearest
cluster.

.. list-table::
   :header-rows: 1

   * - Figure
     - Reference (R47)
     - Release 1.4 (R42)
     - Release 1.4 (R48)
   * - setup, func slow (ns)
     - see R47
     - +0.641
     - +0.642
   * - setup, shift slow (ns)
     -
     - +13.88
     - +13.88
   * - hold, worst (ns)
     - see R47
     - +0.107
     - +0.065
   * - power (mW) and energy (nJ)
     - see R47
     - 38.84, 57,693
     - 38.81, 57,656
   * - clock power (mW)
     -
     - 6.72
     - 6.72
   * - cell area (um2)
     - 865,423
     - 881,695, spares 11,316
     - 877,725, spares 11,316
   * - routed wire length (um)
     - 3,575,753
     - 3,677,662
     - 3,672,624
   * - cells after synthesis
     - 36,496
     - 36,496
     - 36,496
   * - IR drop
     -
     - 0.077%
     - 0.078%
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
     - 119, beside the extra DRC run
     - 93, beside R47 and the extra DRC run

Against the goals, these are met:

- setup +0.642 ns (at least +0.30)
- hold +0.065 ns (at least 0)
- power 38.81 mW (at most 39.0)
- 39,902, 8,383 and 4 cycles
- 36,496 cells after synthesis (at most 38,238)
- routed wire length 3,672,624 um (at most 3,683,025, the reference's plus 3%)

Cell area is 877,725 um2 against at most 876,739 (the reference's 865,423 plus
the spares' 11,316). It is missed by 986 um2 (0.11%) and stays pending; R46
gives its parts.

The worst hold is now at the fast corner in func, from
``u_core.u_accumulator.product_low[24]`` into the accumulator's
``A_DIN[24]``: +0.065 ns. The flow's extraction read +0.079 ns in func at that
corner. In R42 the worst was +0.107 ns. The worst shift hold is +0.076 ns.

The layout up to the routed database (``8_route.def``) is R42's byte for byte,
so the clock trees and their 1,719 clock buffers are R42's. The final DEF is
byte for byte that of the layout built on main at 7 threads in R46. The kit's
extra DRC rules on this layout's GDS are in R49.
