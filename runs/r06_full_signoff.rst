R6: full sign-off on the fixed outline
======================================

``make signoff SIGNOFF_ARGS=--record`` rebuilt the block from synthesis to GDS
on the frozen outline (commit 3fd9e1d, RTL as of commit 7f807f5) and ran
every check, then the own checks on the final netlist and layout. The verdict
was SIGNOFF FAIL with 28 checks passed::

    setup_slack_ns 1.394   hold_slack_ns 0.078   power_mw 57.0
    cell_area_um2 974,191  wire_length_um 3,478,520
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    FAIL  mutants      25 of 30 caught (at least 85%)
    FAIL  record       nothing fails under the pending row gorgona_ifd:record:run

Both failures were of the run's own making. The bench was being extended while
the run read it, so the mutants figure reflects a bench between two versions;
the finished bench catches 27 of 30 (R7). The pending row for the record was
stale once the run recorded its figures. The own checks passed: the eight scan
chains shift without error on the final netlist, no output is unknown after any
reset in the four-state simulation, and utilization (57.4% before the tree),
outline ratio (1.297) and pin sides are on target.

Not checked here: the kit's extra DRC rules, which the configuration leaves out
above 10,000 cells as a release run does, and density.
