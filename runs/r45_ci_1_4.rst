R45: CI on release 1.4's final commits
======================================

``HOME= bash .ci/run`` on a fresh clone of commit ce93274 (release 1.4 with the
spare trees of R41, the tree probe and the records of R41 to R43), with an empty
build folder, 8 threads and nothing else running on the machine. The lines are
in ``runs/excerpts/r45_ci.txt``.

It passed, 4 stages of 4, in 930 s (927 s by CI's own count, on 15 cores),
against the 20 minutes that CI must keep. The bench stage ended after 927 s and
is the long pole, as in R40 (964 s); the mutant proofs ended after 264 s, all
five with the expected verdicts, and the serial stages after 556 s, with 27
fault cases failing as they must. No locked copy of the testbench and limits
stood beside the clone, so the sign-off command's lock check was not applicable
there (``N/A lock``, its line summarised in the excerpt); ``signoff lock``
passes on main, and the lock check passed in R42 and R44. CI's flow runs
through the spare stage only, so the change of the spare trees (ac39427) does
not reach it.
