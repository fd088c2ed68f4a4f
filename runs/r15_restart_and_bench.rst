R15: restart after an abort in the solve, and a shorter testbench
================================================================

Survivor 23 of the mutant draw (``ifd_sequencer.sv:161``, bit 1 of ``mode``
stuck at 0 in WAIT_FULL) moves the lanes from the eigen mode to the lag mode as
soon as a run begins to wait for its first snapshot, where the design waits for
the snapshot itself. The one path on which that can matter is an abort by
``HRESETn`` in the solve followed at once by START: the last eigen products
could leave the lanes after the sequencer had switched the mode, and reach the
accumulator as a lag job. The testbench had no test of that path.

Test and assertions
-------------------

The bus reset and core reset runs now abort a run in its eigen solve and start
the next run as early as the bus allows. After ``HRESETn``, a quarter of the
way into the solve, START is the first transfer, since the faint case has the
reset values of GAIN and RUNCFG, and a CTRL write right behind it sets IRQ_EN.
After ``rst_core_n``, three quarters of the way in, START is repeated from the
release on until it is accepted (it was refused once). Each restarted run is
checked in full against the reference model, with the counters, the interrupt
and the 45 report words. During its lag phase the bench also reads STATUS and
all result registers, which must be cleared after ``HRESETn`` and keep the
previous run's words after ``rst_core_n``.

The specification gained a Sequencer section under Run control, with the rule
behind the test. Products that are still in the lanes when an abort begins can
start one more job in the unit of the aborted phase after the abort ends, a lag
job or a row of read-modify-writes, and that job writes the macros. The
specification allows it, since the next run's first snapshot overwrites every
entry (Resets), so the narrower rule is asserted in the sequencer:

- ``no_job_starts``: no accumulator or covariance job starts while the
  sequencer waits for the first snapshot of a run
- ``no_job_at_first``: no such job is under way when it takes that snapshot

Synthesis drops both, and the synthesized netlist is byte-identical to the one
before them, so the layout of R14 stands. ``make assert-faults``, now in CI,
sees each fail one run on a faulty copy of the RTL. A peak search started with
the run fails ``no_job_starts`` in the backpressure run. A peak search kept
running through an abort fails ``no_job_at_first`` in the bus reset run, which
the bench passed before its restart was made immediate.

Reading of survivor 23
----------------------

``make restart-probe`` adds a probe to a copy of the testbench, since it
reaches inside the block, and aborts a one-snapshot run by ``HRESETn`` at each
of 40 core cycles of the solve, with START as the first transfer after the
reset. The gap is counted in core cycles from the lanes' last product to the
first cycle of the wait for the first snapshot:

.. list-table::
   :header-rows: 1

   * - Copy and HCLK
     - Smallest gap
     - Lag jobs in the wait
     - Accumulator writes in the wait
   * - design, 20 ns
     - 4
     - 0
     - 0
   * - survivor 23, 20 ns
     - 4
     - 0
     - 0
   * - survivor 23, 3 ns
     - -4
     - 3
     - 0

At the specified clocks the abort lasts 4 to 5 core cycles and the run starts 5
cycles after it ends, so the last product is always gone before the mode
changes, and the mutant behaves as the design does. Only with HCLK far above
its 50 MHz does the window open. The mutant's lag job then starts in the wait,
and ``no_job_starts`` fails on it, but the job starts at the group base that
the aborted run's last lag phase left (258), past lag 255, so it only shifts
the holding chain and writes nothing. Both reasons keep the mutant invisible at
the ports, so survivor 23 still survives the draw. The three proof attempts of
R9 stand as recorded, and the RTL and the draw are unchanged.

Aborts in the lag and covariance phases
---------------------------------------

The same probe showed the stray job that the Sequencer section now describes.
When ``HRESETn`` arrives within a few cycles after the last issue of a lag group
or of a covariance row, the group's or row's sums leave the lanes after the
abort has ended, in the mode of the aborted phase, and the accumulator or the
covariance store takes them as one more job before the next run starts. That
job can still be under way while the next run waits for its first snapshot
(up to 112 cycles in the accumulator), and it ends long before that snapshot.
The testbench cannot aim an abort at those cycles from the ports, so
``make restart-probe``, which runs in CI, also sends ``HRESETn`` from 0 to 5
cycles before the last issue of a lag group and of a covariance row, starts the
next run at once and checks it in full against the model::

    PROBE 12 restarts after HRESETn in the lag and covariance phases checked against the model, 9 after a stray job

All twelve runs matched the model, and neither assertion failed. The check is
the testbench's own comparison of results, report and interrupt; no fault was
made for this part of the probe alone.

Bench time
----------

The runs were shortened where they waited or repeated more than a check needs.
The sweep points of the capture and release sweeps were read from a scratch
copy that printed the handshake: after capture, ``full`` falls 6 sample cycles
after the 512th sample (offset 4), and at the release ``smp_ready`` rises at
offset -2. The points beyond these found the same settled state, so the sweeps
now stop at offsets 4 and -1. Times are simulated milliseconds, and wall
seconds of each run alone on an idle machine:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
     - Shortened
     - Still checks
   * - results
     - 5.08 ms, 3.56 s
     - 5.08 ms, 3.30 s
     - nothing
     - all six cases against the model, with random ready, junk samples and
       reads during the transfer
   * - sweep_release
     - 9.93 ms, 6.18 s
     - 6.35 ms, 3.98 s
     - offsets -5 to 2 cut to -5 to -1 (24 points to 15), and the reference
       run measures the release on a run that a core reset then ends
     - each reset at each synchronizer step of the release, and the zero case
       in full
   * - sweep_capture
     - 5.47 ms, 3.80 s
     - 3.65 ms, 2.46 s
     - offsets -2 to 8 cut to -2 to 4 (33 points to 21)
     - each reset from the 512th sample to the fall of ``full``, each sample
       reset point with a full run and its report
   * - bus_reset
     - 2.27 ms, 1.45 s
     - 1.70 ms, 1.05 s
     - the wait of a solve and 2,000 cycles after the abort in the solve, and
       one run, since the reset in a report now meets the run resumed after
       the abort in capture
     - the new restart, the abort in capture with accesses in its first cycle,
       the resumed run, and the report stopped by ``HRESETn``
   * - config
     - 2.03 ms, 1.32 s
     - 1.68 ms, 1.08 s
     - one run of two snapshots, by taking the single case first
     - writes after START and during a run, IRQ_EN at once, RPT_EN 0, a
       snapshot across START, values written between runs
   * - core_reset
     - 3.02 ms, 1.91 s
     - 2.54 ms, 1.58 s
     - the reference run, whose lengths now come from the run with the held
       report, and the wait into the lag phase (5,000 to 1,000 cycles)
     - the new restart, and the resets after a run, in the second of 16
       snapshots, in capture, in the lag phase and in a report
   * - reset_all
     - 2.90 ms, 1.93 s
     - 2.11 ms, 1.32 s
     - the single case in place of the zero case after the resets, and the
       plain run ahead of the sample reset in scan mode
     - every reset at its minimum length from a random start, the first access,
       the reset values, a full run, and scan capture with both resets
   * - the other five
     - 6.09 ms, 4.05 s
     - 6.09 ms, 3.93 s
     - nothing
     - unchanged, with the workload figures measured as before
   * - all twelve
     - 36.77 ms, 24.2 s
     - 29.19 ms, 18.7 s
     -
     -

The sign-off command's own sum of the runs, taken with its other jobs running,
was 29.0 s in R14 and 41 s in a clean-checkout run of commit fa5ad5c. The
watchdogs are again twice each run's simulated time, and 1 ms more.

Recorded run
------------

``make signoff SIGNOFF_ARGS=--record`` rebuilt the block in a clean checkout of
commit 610525e with an empty build folder, ran the sign-off command and then
the own checks, in 14.5 minutes on 8 threads beside a CI run (excerpt in
``excerpts/r15_signoff.txt``)::

    PASS  gatesim      24 of 24 items passed, 590 s
    PASS  rtl          7 of 7 items passed, 738 s
    PASS  mutants      2 of 2 items passed, 745 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 5 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gorgona_ifd: 30 passed; not applicable: frozen, rebuilt, levels, record

The 18 recorded figures are those of R12 and R14 to the last digit, so
``runs/signoff.csv`` is unchanged: the layout, timing, power and IR figures did
not move. The goals check now holds the die area of 2,939,367 um2 to the locked
2,939,400. The own checks passed on the final netlist and layout (scan shift,
reset simulation, layout figures, withdrawn shape, hand-off views).

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - R15
   * - testbench runs, the command's sum (s)
     - 29.0
     - 21.4
   * - gatesim, mutants, coverage checks (s)
     - 761, 922, 632
     - 590, 745, 310
   * - coverage, lines / branches (%)
     - 99.2 / 98.6
     - 99.2 / 98.6
   * - mutants caught, all modules / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - survivors
     - 6, 23, 109
     - 6, 23, 109
   * - workload figures (snapshot, eigen, RMW cycles)
     - 39,902, 8,383, 4
     - 39,902, 8,383, 4

The CI run of the same commit failed one stage: the mutant proofs' RTL reader
stopped on the sequencer's concurrent assertions. Commit 8501748 makes it leave
assertions out, as the mutant draw does, and both proofs pass again. The check
times of R14 and R15 were taken with a CI run beside each, so they compare only
roughly.
