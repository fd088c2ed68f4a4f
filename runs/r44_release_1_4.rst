R44: release run of release 1.4 with the spare trees of R41
===========================================================

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit 85f0cf7,
with an empty build folder and 8 threads, rebuilt release 1.4 from synthesis to
GDS and the hand-off views, ran every check of ``signoff/gorgona_ifd.toml`` at
the release bars and then the own checks on the final layout. It took 3,725 s
(62 minutes), with the extra DRC run of R43 beside it for its first 44 minutes.
The lines are in ``runs/excerpts/r44_release.txt``::

    PASS  constrained  19 of 19 items passed, 1990 s
    FAIL  goals        12 of 13 items passed, 0 s
            fail cell_area_um2: 8.8169e+05 (at most 8.8007e+05) [open: the pending row's text]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL gorgona_ifd (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels

Release 1.4 is not signed off. The release bars admit nothing open, so the one
pending item, the cell-area goal (881,695 um2 against 880,069, runs R38 and R41
for its cause), fails the run. Every other check of the command passed: 30 in
all, among them the constrained check with the spare flops clocked, the mutant
check, the gate-level simulation, IR drop, LVS, DRC and routing, and the record
check, which compared 20 figures with those recorded by R42 and found them
within their bands. The own checks passed: scan shift through the eight chains
with the 49 spare flops apart, the four-state reset simulation, the layout
figures, the withdrawn shape, the endpoints in both modes with every register
counted, the spare report and the pin table against release 1.2's.

The final DEF is R42's byte for byte, since commits ac39427 to 85f0cf7 changed
a comment of the flow, the probe target of R41, the pending rows' text and the
documents. The figures are R42's: cell area 881,695 um2, routed wire length
3,677,662 um, workload power 38.84 mW, setup at the slow corner +0.641 ns, hold
+0.107 ns, 36,496 cells after synthesis, 39,902 / 8,383 / 4 cycles. The twelve
testbench runs took 89 s in all (R42: 119 s; the pending bench-time row).
