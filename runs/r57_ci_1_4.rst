R57: CI on release 1.4 with the limit repair by sizing
======================================================

``HOME= bash .ci/run`` ran on a fresh clone of commit 15eab2b (release 1.4),
with an empty build folder, 8 threads and nothing else of the project running
on the machine. The lines are in ``runs/excerpts/r57_ci.txt``.

It passed, 4 stages of 4, in 995 s (992 s by CI's own count, on 15 cores),
against the 20 minutes that CI must keep, with 208 s to spare. The stages ended
at these times:

- the bench stage after 992 s, the long pole as in R51 (521 s there) and R45
  (927 s)
- the mutant proofs after 269 s (135 s in R51), all five with the expected
  verdicts
- the serial stages after 583 s (342 s in R51), with 27 fault cases failing as
  they must

The same stages took nearly twice R51's time; the sign-off command's sum for
the testbench runs was 95 s. Why CI's time varies so on this machine was not
looked into. No locked copy of the testbench and limits stood beside the clone,
so the sign-off command's lock check did not apply there (``N/A lock``; its
line is summarised in the excerpt). ``signoff lock`` passes on main, and the
lock check passed in R54 and R56. CI's flow runs through the spare stage only,
so the downsizing stage's change (018a48c) does not reach it. The commits after
15eab2b change records and documents only.
