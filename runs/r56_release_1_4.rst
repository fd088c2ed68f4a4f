R56: release run of release 1.4 with the limit repair by sizing
===============================================================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit
15eab2b, with an empty build folder and 8 threads. It rebuilt release 1.4 from
synthesis to GDS and the hand-off views, ran every check of
``signoff/gorgona_ifd.toml`` at the release bars, and then ran the own checks on
the final layout. It took 5,010 s (84 minutes), with the extra DRC run of R55
beside it for its first 67 minutes. The lines are in
``runs/excerpts/r56_release.txt``::

    FAIL  goals        12 of 13 items passed, 0 s
            fail cell_area_um2: 8.7722e+05 (at most 8.7645e+05) [open: the pending row's text]
    PASS  faults       2 of 2 items passed, 19 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL gorgona_ifd (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels

Release 1.4 is not signed off. The release bars admit nothing open, so the one
pending item fails the run: the cell-area goal, 877,224 um2 against 876,447.
Runs R52, R41 and R38 give its cause. Every other check of the command passed,
30 in all, among them:

- the constrained check, with the spare flops clocked
- the mutant check and the gate-level simulation
- IR drop, LVS, DRC and routing
- the record check, which compared 20 figures with those recorded by R54 and
  found them within their bands

The own checks passed:

- scan shift through the eight chains, with the 49 spare flops apart
- the four-state reset simulation
- the layout figures and the withdrawn shape
- the endpoints in both modes, with every register counted
- the spare report
- the pin table against release 1.2's

The final DEF is R54's byte for byte; what followed 52102a5 is records and
documents. The figures are R54's:

- cell area 877,224 um2
- routed wire length 3,671,993 um
- workload power 38.81 mW
- setup at the slow corner +0.642 ns
- hold +0.064 ns
- 36,496 cells after synthesis
- 39,902, 8,383 and 4 cycles

The twelve testbench runs took 108 s in all (R54: 112 s; the pending
bench-time row).
