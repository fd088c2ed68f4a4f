R31: recorded sign-off of release 1.3
=====================================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 1a971be,
with an empty build folder and 8 threads, built release 1.3 from synthesis to
GDS and the hand-off views, ran every check of ``signoff/gorgona_ifd.toml`` and
then the own checks on the final layout. It took 36 minutes, with CI on another
clean checkout beside it for the first 20. It wrote its 18 main figures to
``runs/signoff.csv``. The lines are in ``runs/excerpts/r31_signoff.txt``::

    OPEN  constrained  16 of 19 items passed, 1262 s
            fail clock/func: 49 register clock pins have no clock: spare_00_sdfrbpq_0/CLK, ... [open: tool: ...]
    OPEN  goals        11 of 12 items passed, 0 s
            fail cell_area_um2: 8.8316e+05 (at most 8.7553e+05) [open: ...]
    SIGNOFF OPEN gorgona_ifd (not signed off): 28 passed; open: constrained, goals; not applicable: frozen, rebuilt, levels, record

Every check passed except the two open ones, whose failing items are exactly
the pending rows: the three constrained items on the 49 spare flops (a tool
limit, with ``make endpoints`` standing in) and the cell-area goal. The own
checks passed: scan shift through all eight chains (chain 7 at 1,555), the
four-state reset simulation, the layout figures, the withdrawn shape, the
endpoints in both modes with the spares apart, the spare report (every control
register within 82.5 um of a cluster, every spare as placed at each stage) and
the pin table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R23)
     - Reference (R26)
     - Release 1.3 (R31)
   * - setup, func slow (ns)
     - +0.796
     - +0.396
     - +0.647
   * - setup, shift slow (ns)
     - +15.93
     - +15.88
     - +13.03
   * - hold, worst (ns)
     - +0.069
     - +0.061
     - +0.077
   * - power (mW) and energy (nJ)
     - 38.66, 57,427
     - 38.31, 56,911
     - 38.81, 57,650
   * - cell area (um2)
     - 870,469
     - 864,331
     - 883,157, spares 11,202
   * - cells after synthesis, placed
     - 37,337, 45,955
     - 36,598, 44,695
     - 36,496, 46,621 (1,029 spares)
   * - IR drop
     - 0.076%
     - 0.076%
     - 0.088%
   * - coverage, lines and branches
     - 99.7%, 98.2%
     - 
     - 99.7%, 98.2%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - testbench CPU time (s)
     - 47.9
     - 48.2
     - 72.1

The figures equal those of the layout run on main in R28 to the last digit, so
the committed files rebuild release 1.3's layout. The kit's extra DRC rules on
this GDS are in R29.
