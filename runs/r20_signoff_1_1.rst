R20: recorded sign-off of release 1.1
=====================================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 5b886c9,
with an empty build folder and 8 threads, built the block from synthesis to GDS
and the hand-off views, ran every check of the sign-off command and then the
own checks. It took 14.6 minutes and gave SIGNOFF PASS on 30 checks, with
frozen, rebuilt, levels and record not applicable (the run wrote
``runs/signoff.csv``). The layout is L3 of R19: every figure of that run's
timing and power came out the same. The report's lines are in
``runs/excerpts/r20_signoff.txt``::

    PASS  slack        42 of 42 items passed, 152 s
    PASS  power        5 of 5 items passed, 352 s
    PASS  mutants      2 of 2 items passed, 748 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS gorgona_ifd: 30 passed; not applicable: frozen, rebuilt, levels, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 target
     - Release 1.0 (R14)
     - R20
   * - power, workload, typical
     - at most 42.0 mW
     - 48.68 mW
     - 38.65 mW
   * - workload energy
     - recorded
     - 72,315 nJ
     - 57,415 nJ
   * - cell area after layout
     - at most 882,568 um2
     - 882,568 um2
     - 870,086 um2
   * - cells after synthesis
     - at most 38,238
     - 38,238
     - 36,682
   * - setup, func, slow corner
     - at least +0.30 ns
     - +1.568 ns
     - +0.794 ns
   * - setup, shift, slow corner
     - met
     - +16.61 ns
     - +17.24 ns
   * - hold, worst (shift, fast corner)
     - met
     - +0.086 ns
     - +0.070 ns
   * - snapshot, solve, read-modify-write
     - at most 39,902, 8,383, 4 cycles
     - 39,902, 8,383, 4
     - 39,902, 8,383, 4
   * - static IR drop
     - 3% per rail
     - 0.083%
     - 0.076%
   * - coverage, lines and branches
     - 90%
     - 99.2%, 98.6%
     - 99.7%, 98.2%
   * - mutants, all modules and control
     - 26 of 30, 14 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - testbench runs
     - 40 s
     - 29.0 s
     - 29.6 s
   * - registers, placed cells
     -
     - 8,037, 47,358
     - 8,050, 45,933

Hold is met in every mode at every corner: +0.341, +0.193 and +0.099 ns in
``func`` at the slow, typical and fast corners, and +0.341, +0.193 and +0.070 ns
in ``shift``. The clock gates' checks are timed with the other paths.

Own checks
----------

The own checks ran on the final netlist and layout after the command:

- the scan shift through all eight chains (1,060 or 1,061 registers on each
  ``clk_core`` chain, 136 on ``clk_sample``, 1,551 on HCLK), in which every
  register behind a gate shifts, since ``scan_en`` holds all 106 gates open::

      SCAN chain 7 length 1551 errors 0, traced 1551
      SCAN PASS

- the four-state reset simulation, six scenarios, no unknown or wrong control
  output
- the layout figures (utilization 57.0%, outline ratio 1.297, pins on their
  edges)
- the withdrawn-shape check on the synthesized, placed and final netlists and
  the DEF
- the hand-off views (``make handoff``), and ``make handoff-faults`` afterwards
  on the same views, which saw each view check fail on its bad copy

The kit's extra DRC rules, which the configuration leaves out at this size,
were run once on the same GDS (the command's ``drc`` check with
``extra_rules = true``, as ``make drc-extra`` runs it), in 21.4 minutes with
four jobs::

    PASS  drc          3 of 3 items passed, 1281 s

Not checked
-----------

Density was not checked, since the block carries no metal fill. The power
leaves out glitch power. The mutant draw's survivors are covered in R18, and
survivor 97 was killed later by ``make peak-probe``, which the draw itself does
not run.
