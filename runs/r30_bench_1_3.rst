R30: release 1.3's testbench
============================

Release 1.3's testbench (``doc/testbench.rst``) is release 1.2's with the
changes listed in the release notes. Its bench, coverage and mutant checks ran
with ``make bench SIGNOFF_JOBS=4`` on the final bench (commit 44794ff) and in
the recorded run R31.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R25)
     - Release 1.3
   * - simulated time, twelve runs
     - 39.8 ms
     - 46.1 ms (budget 36 ms)
   * - CPU time, twelve runs
     - 49.6 to 61.9 s
     - 73.1 s (make bench, machine shared), 72.1 s (R31, beside CI)
   * - coverage, lines and branches
     - 99.7%, 98.2%
     - 99.68% (1,231 of 1,235), 98.20% (545 of 555)
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20

Simulated time per run, in ms: core_reset 16.24, sweep_release 6.36, results
5.08, sample_reset 4.41, sweep_capture 3.65, reset_all 2.11, bus_reset 1.70,
config 1.68, sample_errors 1.50, workload 1.49, backpressure 0.98 and
bus_errors 0.89.

Two measurements of the bench at 42.9 ms, before the sample reset sweep was
added, with no other run of the project beside them and four one-thread jobs,
took 56.2 and 58.2 s of CPU time on a machine that other users loaded to 5 or 6.
That is 1.3 s per simulated ms, against 1.0 in R20. No measurement on an idle
machine was possible. The 40 s and the 36 ms budget are both missed, and the
miss is pending. Every result-word sweep point that aborts its run needs a
one-snapshot run of its own (20 points, 9.7 ms), and the sample reset sweep
needs a two-snapshot run a point (3.18 ms), since a snapshot captured after a
sample reset has code phase 0.

``make sweep-faults`` makes each new sweep fail once on a faulty copy of the
RTL:

.. list-table::
   :header-rows: 1

   * - Fault
     - First failure
   * - the slave sees ``rst_core_n`` at once, as release 1.2
     - START with ``rst_core_n`` early in its address phase was refused
   * - a result word stored in a core reset
     - RESULT 10 stored 2 cycles into its handshake
   * - the slave's reset register samples the view without its clear
     - START in the cycle after the core was seen to leave reset after a
       CORE_RESET write, with ``rst_core_n`` early in its address phase, was
       refused
   * - ``snap_phase`` cleared by the sample reset, as release 1.2
     - case gain64: RESULT 0 is 0x07040214, the model gives 0x07040314

``make peak-probe`` fails survivor 97 on ``lag255`` (RESULT 4) with exit status
1, ``make assert-faults`` makes 13 of 13 assertions fail, and the restart probe
finds the same 4-cycle gap as R15.

The lane-mode survivor (survivor 26 of release 1.1's draw) survives again. Its
proof by ``make mutant-equiv`` ended undecided in frame 2 after 2,400 s on a
miter of 3,030 latches.
