R23: recorded sign-off of releases 1.1 and 1.2
==============================================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit b45d19e,
with an empty build folder and 8 threads, rebuilt release 1.1 from synthesis to
GDS and its hand-off views and signed it off with the main configuration, then
ran the ECO of release 1.2 on that layout, built its views and signed it off
with the ECO's configuration, each followed by the own checks. It took 39
minutes, while a mutant draw of 4 threads ran beside it. Both configurations
gave SIGNOFF PASS on 30 checks and wrote their figures into
``runs/signoff.csv``. The ECO's lines are in
``runs/excerpts/r23_signoff_eco.txt``::

    SIGNOFF PASS gorgona_ifd: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  bench        17 of 17 items passed, 190 s
            note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
    PASS  frozen       7 of 7 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 393 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS gorgona_ifd_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.1's figures are those of R20 and R21, to the last digit, so the
frozen scripts still rebuild release 1.1. The ECO's layout is that of R22.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 target
     - Release 1.1 (R23)
     - Release 1.2 (R23)
   * - cells added, moved
     - at most 100, 0
     -
     - 22, 0 (0 removed, 0 resized, 59 nets rerouted)
   * - setup slack, func, slow corner
     - at least +0.30 ns
     - +0.794 ns
     - +0.796 ns
   * - hold slack, every mode and corner
     - 0 ns
     - +0.070 ns
     - +0.069 ns
   * - power, workload, typical
     - at most 39.0 mW
     - 38.65 mW
     - 38.66 mW
   * - workload energy
     - recorded
     - 57,415 nJ
     - 57,427 nJ
   * - snapshot, solve, read-modify-write
     - at most 39,902, 8,383, 4 cycles
     - 39,902, 8,383, 4
     - 39,902, 8,383, 4
   * - cells after synthesis
     - at most 38,238
     - 36,682
     - 37,337
   * - cell area after layout
     - recorded
     - 870,086 um2
     - 870,469 um2
   * - static IR drop
     - 3% per rail
     - 0.076%
     - 0.076%
   * - coverage, lines and branches
     - 90%
     - 99.7%, 98.2%
     - 99.7% (1,223 of 1,227), 98.2% (536 of 546)
   * - mutants caught, all modules and control
     - 26 of 30, 14 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - testbench, CPU time of the twelve runs
     - 40 s
     - 39.4 s
     - 47.9 s

The coverage of release 1.2 counts the 11 lines and 4 branches that the patch
adds, all of them reached. The four survivors of the mutant draw are release
1.1's (21, 26, 97 and 99, ``runs/r18_mutants_1_1.rst``), so none lies in the
patched slave or top.

The bench time is the command's sum of the runs' CPU time. The draw beside the
run slowed every run: release 1.1's twelve runs read 39.4 s here against 29.6 s
in R20. The core reset run, which holds the new test, took 14.9 s against 4.3
s for release 1.1's, so release 1.2's bench is over the 40 s in this run. Its
time on an idle machine is in R24.

Own checks on release 1.2: the scan shift passed through all eight chains of
the ECO netlist with chain 7 at 1,554 registers, the four-state reset
simulation passed with the new register, the layout figures passed on release
1.1's placement and the ECO's clock tree, the withdrawn-shape check passed, and
the routed netlists of both releases differ in exactly the 1,491 registers of
``eco/registers.txt`` (``make eco-cones-routed``).

Not run: the kit's extra DRC rules on release 1.2's GDS, which the
configuration leaves out at this size.
