R51: CI on release 1.4 with hold buffers taken out after routing
================================================================

``HOME= bash .ci/run`` ran on a fresh clone of commit 79571e2 (release 1.4),
with an empty build folder, 8 threads and nothing else running on the machine.
The lines are in ``runs/excerpts/r51_ci.txt``.

It passed, 4 stages of 4, in 523 s (521 s by CI's own count, on 15 cores),
against the 20 minutes that CI must keep. The stages ended at these times:

- the bench stage after 521 s, the long pole as in R45 (927 s there)
- the mutant proofs after 135 s, all five with the expected verdicts
- the serial stages after 342 s, with 27 fault cases failing as they must

Why the bench stage took about half of R45's time was not looked into. No
locked copy of the testbench and limits stood beside the clone, so the sign-off
command's lock check did not apply there (``N/A lock``; its line is summarised
in the excerpt). ``signoff lock`` passes on main, and the lock check passed in
R48 and R50. CI's flow runs through the spare stage only, so the downsizing
stage's change (60a9d80) does not reach it. The commits after 79571e2 change
records and documents only.
