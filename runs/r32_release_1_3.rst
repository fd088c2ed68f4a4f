R32: release run of release 1.3
===============================

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit 78fc647,
with an empty build folder and 8 threads, rebuilt release 1.3 from synthesis,
built the views and ran every check at the release bars, then the own checks.
It took 32 minutes with nothing else of the project beside it. The lines are in
``runs/excerpts/r32_release.txt``::

    FAIL  constrained  16 of 19 items passed, 1137 s
    FAIL  goals        11 of 12 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL gorgona_ifd (not signed off): 29 passed; failed: constrained, goals; not applicable: frozen, rebuilt, levels

At the release bars nothing may be open, so the items that R31 left open on the
pending list fail here: the three constrained items on the 49 spare flops,
which the command cannot be told are unclocked by design, and the cell-area
goal (883,157 um2 against 875,533). Every other check passed, and the record
check found all 20 figures equal to R31's. The own checks passed: scan shift
through all eight chains (chain 7 at 1,555), the four-state reset simulation,
the layout figures, the withdrawn shape, the endpoints in both modes with the
spares apart, the spare report and the pin table.

Release 1.3 is commit 78fc647. It is not signed off: the cell area stays a miss
and the constrained items a tool limit, both in ``signoff/pending``. The
commits after it add records and documents only.
