R64: CI on release 1.4 with the smp_ready fix in metal
======================================================

``HOME= bash .ci/run`` ran on a fresh clone of commit 6699c38 (release 1.4),
with an empty build folder, 8 threads and nothing else of the project running
on the machine. The lines are in ``runs/excerpts/r64_ci.txt``.

It passed, 4 stages of 4, in 413 s (409 s by CI's own count, on 15 cores),
against the 20 minutes that CI must keep. The stages ended at these times:

- the bench stage after 409 s, the long pole as before (992 s in R57, 521 s in
  R51), with the sign-off command's sum for the testbench runs at 55 s
- the mutant proofs after 112 s (269 s in R57), all five with the expected
  verdicts
- the serial stages after 261 s (583 s in R57), with 29 fault and probe cases
  failing as they must, among them the ``smp_ready`` split probe on the RTL
  without the fix and the probe without its hold

The serial stages now build the base layers' netlist from ``rtl/`` with the fix
taken out, run the equivalence check of the placed netlist against that RTL,
and run ``make ready-probe``, whose design copy passed with ``smp_ready`` low
through the split and no sample accepted. CI's flow runs through the spare stage
only, so the ECO stage does not reach it; ``make signoff`` runs it (R61). No
locked copy of the testbench and limits stood beside the clone, so the sign-off
command's lock check did not apply there (``N/A lock``; its line is summarised
in the excerpt). ``signoff lock`` passes on main.
