R24: release run of release 1.2
===============================

``make eco-signoff ECO_SIGNOFF_ARGS=--release`` on a clean checkout of commit
0f6e5c7, with an empty build folder and 8 threads, rebuilt release 1.1's layout
from synthesis, ran the ECO on it, built release 1.2's views and ran every
check of the ECO configuration at the release bars, then the own checks. It
took 23.5 minutes, while CI ran on another clean checkout beside it. It gave
SIGNOFF PASS on 31 checks, with the record check comparing 20 figures with
R23's. The report's lines are in ``runs/excerpts/r24_release_eco.txt``::

    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS gorgona_ifd_eco: 31 passed; not applicable: rebuilt, levels, faults

The own checks passed: scan shift through all eight chains (chain 7 at 1,554
registers), four-state reset simulation, layout figures, withdrawn shape and
the register comparison of the routed netlists.

The twelve testbench runs took 55 s of CPU time, with CI's runs beside them,
against the 40 s asked. That stays open in ``signoff/pending``. No idle
measurement was made.

Release 1.2 is commit 0f6e5c7. The commits after it add records and
documents only.
