R21: release run of release 1.1
===============================

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit 543f8dc,
with an empty build folder and 8 threads, rebuilt the block from synthesis to
GDS and the hand-off views and ran every check of the sign-off command at the
release bars, then the own checks. It took 17.8 minutes and gave SIGNOFF PASS
on 31 checks with nothing open, frozen, rebuilt and levels not applicable. The
record check held all 20 recorded figures to ``runs/signoff.csv`` of R20, and
every figure came out the same as in R20 (power 38.65 mW, setup +0.794 ns, hold
+0.070 ns, cell area 870,086 um2, 36,682 cells). The testbench's runs took
30.0 s. The report's lines are in ``runs/excerpts/r21_release.txt``::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS gorgona_ifd: 31 passed; not applicable: frozen, rebuilt, levels
    signoff: command and own checks done, status 0

The own checks passed on the final netlist and layout: the scan shift through
the eight chains, the four-state reset simulation, the layout figures, the
withdrawn-shape check and the hand-off views. The kit's extra DRC rules were not
run again: the layout is that of R20, on which they are clean.

CI (``.ci/run`` with an empty HOME, on a clean clone of the same commit, while
this run was going) passed all 10 stages in 8.5 minutes.
