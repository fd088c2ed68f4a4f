R54: recorded sign-off of release 1.4 with the limit repair by sizing
=====================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
52102a5 (R52's downsizing stage, which repairs its last limits by sizing
drivers, and the bars of the reference R53), with an empty build folder and 8
threads. It built release 1.4 from synthesis to GDS and the hand-off views, ran
every check of ``signoff/gorgona_ifd.toml``, and then ran the own checks on the
final layout. It took 73 minutes, with the reference run R53 and the kit's
extra DRC rules (R55) running beside it. It wrote its 18 main figures to
``runs/signoff.csv``. The lines are in ``runs/excerpts/r54_signoff.txt``::

    PASS  gatesim      24 of 24 items passed, 3161 s
    PASS  mutants      2 of 2 items passed, 3603 s
    OPEN  goals        12 of 13 items passed, 0 s
            fail cell_area_um2: 8.7722e+05 (at most 8.7645e+05) [open: ...]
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

The spare report on the final layout finds the same spares as R48: 49 clusters
and 3 gates, 1,035 cells and 11,316 um2 (1.29% of the final cell area). Every
control register lies within 89.3 um of the farthest cell of its nearest
cluster.

.. list-table::
   :header-rows: 1

   * - Figure
     - Reference (R53)
     - Release 1.4 (R48)
     - Release 1.4 (R54)
   * - setup, func slow (ns)
     - +0.685
     - +0.642
     - +0.642
   * - setup, shift slow (ns)
     - +13.84
     - +13.88
     - +13.69
   * - hold, worst (ns)
     - +0.045
     - +0.065
     - +0.064
   * - power (mW) and energy (nJ)
     - 38.60, 57,342
     - 38.81, 57,656
     - 38.81, 57,656
   * - clock power (mW)
     - 6.53
     - 6.72
     - 6.72
   * - cell area (um2)
     - 865,131
     - 877,725, spares 11,316
     - 877,224, spares 11,316
   * - routed wire length (um)
     - 3,574,630
     - 3,672,624
     - 3,671,993
   * - cells after synthesis, placed
     - 36,496, 44,747
     - 36,496, 45,776
     - 36,496, 45,753
   * - IR drop
     - 0.078%
     - 0.078%
     - 0.078%
   * - coverage, lines and branches
     - 99.7%, 98.2%
     - 99.7%, 98.2%
     - 99.7%, 98.2%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - testbench time, the sign-off command's sum (s)
     - 97, beside R54 and R55
     - 93, beside R47 and the extra DRC run
     - 112, beside R53 and R55

Against the goals, these are met:

- setup +0.642 ns (at least +0.30)
- hold +0.064 ns (at least 0)
- power 38.81 mW (at most 39.0)
- 39,902, 8,383 and 4 cycles
- 36,496 cells after synthesis (at most 38,238)
- routed wire length 3,671,993 um (at most 3,681,868, the reference's plus 3%)

Cell area is 877,224 um2 against at most 876,447 (the reference's 865,131 plus
the spares' 11,316). It is missed by 777 um2 (0.09%) and stays pending; R52
gives what changed.

The worst hold is R48's path, at the fast corner in func, from
``u_core.u_accumulator.product_low[24]`` into the accumulator's ``A_DIN[24]``:
+0.064 ns. The worst shift hold is +0.076 ns.

The layout up to the routed database (``8_route.def``) is R48's byte for byte,
so the clock trees are R48's. The downsizing stage sized four drivers for the
limits in place of the design repair's 22 new buffers and 26 resized cells. The
final DEF is byte for byte that of R52's build of R48's routed layout. The
kit's extra DRC rules on this layout's GDS are in R55.
