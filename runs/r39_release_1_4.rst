R39: release run of release 1.4
===============================

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit 0fb02a0,
with an empty build folder and 8 threads, rebuilt release 1.4 from synthesis to
GDS and the hand-off views, ran every check of ``signoff/gorgona_ifd.toml`` at
the release bars and then the own checks on the final layout. It took 5,090 s
(85 minutes), with the trials of R38 running beside it for its first hour. The
lines are in ``runs/excerpts/r39_release.txt``::

    PASS  constrained  19 of 19 items passed, 3654 s
    PASS  mutants      2 of 2 items passed, 4496 s
    FAIL  goals        12 of 13 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
            fail cell_area_um2: 8.8308e+05 (at most 8.8007e+05) [open: the pending row's text]
    SIGNOFF FAIL gorgona_ifd (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels

Release 1.4 is not signed off. The release bars admit nothing open, so the one
pending item, the cell-area goal (883,079 um2 against 880,069, run R38 for its
cause), fails the run, as the release notes of release 1.4 expected. Every other
check of the command passed: 30 in all, among them the constrained check with
the spare flops clocked, the mutant check (28 of 30 and 19 of 20 killed, as in
R35), the gate-level simulation, IR drop, LVS, DRC and routing, and the record
check, which compared 20 figures with those recorded by R35 and found them
within their bands. The own checks passed: scan shift through the eight chains
with the 49 spare flops apart, the four-state reset simulation, the layout
figures, the withdrawn shape, the endpoints in both modes with every register
counted, the spare report and the pin table against release 1.2's.

The figures equal R35's, since commits d00577d to 0fb02a0 changed only a comment
of the sign-off configuration, the pending rows' text, CI (the mutant proofs'
time limit among it) and the documents: cell area 883,079 um2, routed wire
length 3,683,662 um, workload power 38.898 mW, setup at the slow corner +0.698
ns, hold +0.093 ns, 36,496 cells after synthesis, 39,902 / 8,383 / 4 cycles. The
twelve testbench runs took 122 s in all, beside the trials (R35: 114 s beside
the extra DRC run; the pending bench-time row).

Commits after 0fb02a0 add the trial target of R38, CI's priority and timing
lines, the mutant proofs' second engine (R40; ``make mutant-equiv``, which
``make signoff`` does not run), the cause in the pending area row's text, and
the records and documents; none of them changes the RTL, the constraints, the
flow's stages, the sign-off configuration or a pending row's key, so this run
stands for them.
