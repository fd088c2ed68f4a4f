R63: release run of release 1.4 with the smp_ready fix in metal
===============================================================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit
6699c38 (release 1.4: the records of R61 and the documents on commit 9f9b0ca's
design and flow), with an empty build folder and 8 threads and nothing else of
the project running. It took 2,499 s. Its final DEF equals R61's byte for byte.
The lines are in ``runs/excerpts/r63_release.txt``::

    PASS  frozen       5 of 5 items passed, 172 s
    PASS  crossings    11 of 11 items passed, 498 s
    PASS  equiv        6 of 6 items passed, 517 s
    FAIL  goals        12 of 13 items passed, 0 s
            fail cell_area_um2: 8.7722e+05 (at most 8.7645e+05) [open: ...]
    PASS  faults       3 of 3 items passed, 38 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL gorgona_ifd (not signed off): 31 passed; failed: goals; not applicable: rebuilt, levels

The release bars admit nothing open, so the pending cell-area goal, 877,224
um2 against 876,447 as in R61, fails the goals check, and that is the one
failed item. Every other check passed, the record check among them with all
20 of R61's figures repeated. The own checks passed as in R61: scan shift, the
four-state reset simulation, the layout figures, the withdrawn-shape check,
the endpoints in both modes, the spare report with the three taken cells and
its fault, and the pin table. The twelve testbench runs took 83 s by the
sign-off command's sum (55 s in R61), against the pending 40 s. Release 1.4 is
not signed off.
