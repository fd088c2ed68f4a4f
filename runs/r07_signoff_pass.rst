R7: sign-off
============

``make signoff SIGNOFF_ARGS=--record`` rebuilt the block from synthesis to GDS
and the hand-off views at commit 2e244ab (RTL frozen as of commit 7f807f5),
ran every check of the sign-off command, then the own checks on the final
netlist and layout. The verdict was SIGNOFF PASS with 30 checks passed, and
every own check passed (the excerpt is in ``excerpts/r07_signoff.txt``)::

    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    SIGNOFF PASS gorgona_ifd: 30 passed; not applicable: frozen, rebuilt, levels, record
    SCAN PASS
    RESET PASS
    layout_figures: pass
    check_withdrawn: pass, 3 inputs name no withdrawn shape

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R7
   * - setup slack, worst mode and corner (ns)
     - +1.394
     - +1.394
   * - hold slack, worst mode and corner (ns)
     - +0.078
     - +0.078
   * - clock skew at port registers (ns)
     - 
     - 0.279
   * - power, workload at typical (mW)
     - 57.0
     - 57.0
   * - static IR drop (%)
     - 
     - 0.085
   * - mutants caught, all modules / control
     - 25 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - coverage, lines / branches (%)
     - 98.8 / 97.8
     - 98.8 / 98.0
   * - verdict
     - FAIL (mutants, record)
     - PASS

The layout is the same as in R6, since the flow repeats exactly; only the bench
changed. Left out by this run: the kit's extra DRC rules above 10,000 cells,
as at a release, and the density rules. The IR-drop figure rests on the chip
feeding the block every 120 um on TopMetal2, as the integration notes require.
