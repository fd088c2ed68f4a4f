R40: CI's time after the mutant proofs' second engine
=====================================================

CI's own run of the stop that landed release 1.4's work took 1,345 s, over the
20 minutes that CI must keep, where R36 had measured 1,137 s here. Two changes
followed, each measured with ``HOME= bash .ci/run`` on a fresh clone of main
with an empty build folder and 8 threads. CI now prints when each stage ended,
the total and the machine's core count. The lines are in
``runs/excerpts/r40_ci.txt``.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Bench stage ended
     - Mutant proofs ended
     - Serial stages ended
     - Total
   * - a4ac9ca
     - the serial stages (flow through the spare stage, its checks, the fault
       and probe stages) at a lower priority beside the bench stage and the
       proofs
     - 1,059 s
     - 1,166 s
     - 600 s
     - 1,171 s, passed
   * - 2767794
     - the mutant proofs run two engines side by side: PDR on the miter, and
       PDR after signal correspondence; the first verdict stands
     - 964 s
     - 250 s
     - 611 s
     - 968 s, passed

With the serial stages at lower priority the long pole became the chip-length
mutant proof, which took about 1,150 s of its 1,200 s limit (980 s in R36): PDR
alone on that miter (44 registers, 53,613 AND nodes) varies by minutes with the
machine's load. On the miters of the first CI run, measured alone, the second
engine's signal correspondence left 24 registers and 1,522 AND nodes, and the
proof took 5 s in all, against 1,003 s without it; but it took 471 s on the
accumulator's miter, which PDR alone proves in 172 s, so neither engine serves
alone. With both side by side, the five proofs, the two that must find a
difference among them, ended after 250 s, and the bench stage (the sign-off
command's simulator builds of the bench and coverage, about 15 minutes each on
one core) is CI's long pole again.

A proof ends in exit 3 when one engine proves equality and the other finds a
counterexample; it was not seen. With a limit of 2 s, the accumulator's proof
gave no answer and ``make mutant-equiv`` failed, as it must.

A longer proof of the lane-mode survivor (``make mutant-equiv
EQUAL_MUTANTS=mode_lag_in_wait MUTANT_WALL=2400``, two processes) ran beside the
second measurement; nothing else of the project did. Its miter has 3,030
registers and 104,392 AND nodes. PDR gave no answer at its 2,400 s limit, and
signal correspondence, which removed only 24 registers, had not handed its miter
to PDR after 46 minutes, when the run was stopped. The survivor stays neither
killed nor proved.
