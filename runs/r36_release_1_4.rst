R36: CI and release run of release 1.4
======================================

CI
--

CI's time was measured with ``HOME= bash .ci/run`` on fresh clones of main,
each with an empty build folder, at 8 threads. Four layouts of the test command
were measured before one met 20 minutes:

.. list-table::
   :header-rows: 1

   * - Commit
     - What ran beside the bench stage
     - Result
   * - d00577d
     - the mutant proofs; every other stage after the bench, one by one, as in
       release 1.3
     - stopped after 28 minutes, still in the bench stage: the sign-off
       command's simulator builds of the bench and coverage took about 15
       minutes, each on one core, and the mutant check's build, which waits
       for them, 13 more; the kit's extra DRC run (R37) shared the machine
   * - 419793f
     - the mutant proofs, the sign-off command's mutant check in a run of its
       own, and the layout stages
     - passed in 1,468 s; the mutant check alone took 1,462 s (its build
       15 minutes, its runs 9), and the fault and probe stages after the
       bench ended at 21.5 minutes
   * - b8dd847
     - as before, without the mutant check, and with the four fault and probe
       stages side by side
     - failed in 1,090 s: the chip-length mutant proof, which had taken 738 s,
       was undecided at its 900 s limit on the loaded machine
   * - 36a8940
     - the mutant proofs, and the layout stages followed by the fault and
       probe stages one after the other; proofs limited to 1,200 s
     - passed in 1,137 s (18.9 minutes)

A first try of 419793f failed at once because a process of the stopped run
on d00577d was still writing into the clone's build folder; it was discarded
and the clone made again.

The last one is CI as committed. The lines are in
``runs/excerpts/r36_ci.txt``::

    PASS  bench        17 of 17 items passed, 914 s
    PASS  coverage     3 of 3 items passed, 1026 s
    mutant_equiv: mutant_eigen_chip_length_unreset, proved equal (...)
    Property proved.  Time =   979.98 sec
    ci: 4 passed, 0 failed
    rc=0 seconds=1137

The bench stage (the bench and coverage builds and runs) is the long pole at
about 17 minutes; the flow through the spare stage, its checks, equivalence and
the early run took under 4 minutes, and the fault and probe stages followed.
The chip-length proof took 980 s, within its 1,200 s. The sign-off command's
mutant check is no longer part of CI: it runs in ``make bench`` and ``make
signoff``, and passed in R35. CI counts four stages now (model, bench, the
proofs, the serial stages); a failing stage inside the serial chain prints its
own ``ci: make ... failed`` line.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit 36a8940,
with an empty build folder and 8 threads, rebuilt release 1.4 from synthesis and
ran the checks at the release bars, with nothing else of the project beside
it. It was stopped after 51 minutes, at the end of this work's session, with
the sign-off command's mutant, IR and gate-level simulation checks still
running, so it gave no verdict. The 27 checks that had ended all passed (lines
in ``runs/excerpts/r36_release.txt``), among them constrained 19 of 19, slack
42 of 42, power 5 of 5, LVS, DRC and routing; the goals and record checks had
not run.

At the release bars nothing may be open, so the pending cell-area goal alone
would make the verdict SIGNOFF FAIL. Release 1.4 is not signed off; its
release run was made again from a clean checkout of 0fb02a0 as R39, which ended
SIGNOFF FAIL on that goal alone.
