R9: testbench at three lanes
============================

With ``LANES`` set to 3 (commit e80f324) the workload run prints ``FIGURE lanes``
from ``ifd_pkg::LANES`` beside ``FIGURE snapshot_cycles``, and the bench holds
the period to 147,456/``LANES`` cycles. ``make ci`` ran at commit 4c0ca5c from
an empty build folder, with ``make model-test`` and ``make bench`` among its
stages, and passed all seven stages, the mutant proofs among them, in 6
minutes. The goals were evaluated by a
run of their own on the same sources, because ``make bench`` leaves them out
(``signoff run signoff/gorgona_ifd.toml --only lock,design,bench,goals``)::

    PASS  bench        17 of 17 items passed, 53 s
    PASS  coverage     3 of 3 items passed, 50 s
    PASS  mutants      2 of 2 items passed, 248 s
    figures: bench_snapshot_cycles=39902 bench_lanes=3 bench_eigen_cycles=8383 bench_cov_rmw_cycles=4
    PASS  goals        3 of 3 items passed, 0 s
    snapshot_lane_cycles  1.1971e+05 (at most 1.4746e+05)

.. list-table::
   :header-rows: 1

   * - Figure
     - R7, four lanes
     - R9, three lanes
     - Bound
   * - snapshot period (cycles)
     - 30,017
     - 39,902
     - 147,456/``LANES`` (49,152)
   * - period times lanes
     - 120,068
     - 119,706
     - 147,456
   * - eigen solve (cycles)
     - 8,383
     - 8,383
     - below 10,000
   * - covariance read-modify-write (cycles)
     - 4
     - 4
     - at most 5
   * - coverage, lines / branches (%)
     - 98.8 / 98.0
     - 99.2 / 98.6
     - 90 / 90
   * - mutants caught, all modules / control
     - 27 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 26 / 14
   * - simulation of the twelve runs (s)
     - not recorded
     - 24.4
     - 40

The model tests also hold the three-lane phase lengths (33,067 and 5,984
cycles), and the watchdogs were raised to twice each run's simulated time at
three lanes and 1 ms more.

Mutant survivors
----------------

The first run at three lanes left four survivors, three in the all-modules
draw and one in the control draw. One is now caught and two are proved
equivalent by ``make mutant-equiv``, which applies each patch in ``tests/own/``
to a copy of the RTL and proves the copy equal to the RTL in the module the
patch names. Registers that the proof does not follow are cut into shared
inputs with compared next values, so that each proof needs only a small
invariant. The same target must find the patch of survivor 2 different, and
does. The flow's own equivalence checker gave no answer on survivor 6 (600 s on
the whole block, 300 s on the peak search alone), because the two designs agree
only under an invariant that no pairing of registers gives, so Yosys and ABC's
PDR stand in for this step.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Settled by
   * - 2, all modules
     - ``ifd_eigen.sv:86``, bit 11 of the magnitude stuck at 0 in the bit length
       of an imaginary part
     - the faint case, added to the results run: the third iteration's first
       product is (0, -4096), so its block-floating tag rests on that part. The
       mutant now fails ``test=results``.
   * - 6, all modules
     - ``ifd_peak.sv:163``, ``state == CLEAR`` read as ``state == IDLE``, so
       ``last_value`` is cleared while idle
     - proof, ``tests/own/mutant_peak_clear_in_idle.patch`` in ``ifd_peak``,
       following ``state`` and ``last_value`` (PDR, 2 s). Both clears come
       before SCAN, the only state that reads ``last_value``.
   * - 109, control
     - ``ifd_sequencer.sv:150``, ``run_nlog`` copied in every idle cycle
     - proof, ``tests/own/mutant_run_nlog_in_idle.patch`` in ``ifd_core``,
       following ten registers of the sequencer, accumulator and peak search
       (PDR, 21 s). Only a flux pass reads the count, and it ends before the
       run does.
   * - 23, all modules
     - ``ifd_sequencer.sv:161``, bit 1 of ``mode`` cleared in WAIT_FULL
     - open

Survivor 23 is not settled. The mode differs only while the first snapshot of a
run is awaited after a finished or aborted run has left it at EIGEN, and the
lanes then take no valid operand. The one path that reading the RTL finds is an
abort by ``HRESETn`` in the solve followed by START at once: the last eigen
product can leave the lanes about when the sequencer reaches WAIT_FULL, and the
mutant would hand it to the accumulator as a lag job. That job starts at the
group base that the aborted run left behind (lag 258), past lag 255, so it
writes nothing. No test was written for it, since by this reading none can show
a difference at the ports, and the reading is no proof. The proof in
``ifd_core`` came out different, which is to be expected at that scope: the
lanes' operand registers load in every cycle and take other values in
WAIT_FULL, so a proof would have to follow the lane pipelines and the length of
an abort, which is free there. A second proof in ``ifd_core`` that follows the
sequencer's mode and state and every pipeline, accumulator and holding-control
register of the three lanes (``tests/own/mutant_mode_lag_in_wait.patch``, run
by ``make mutant-equiv EQUAL_MUTANTS=mode_lag_in_wait MUTANT_WALL=900``, 2,834
registers) ended undecided after 900 s in frame 2, so it settles nothing. ABC's
``dprove`` on the same miter (``build/mutants/mutant_mode_lag_in_wait/miter.aig``)
cut it to 1,570 registers by signal correspondence and ended undecided too,
after 719 s. A
proof at the top, with the reset lengths of the specification, was not made.
The survivor stays open.

Not run here: the gate-level runs of the bench at three lanes, and the full
sign-off. ``runs/signoff.csv`` still records the four-lane snapshot period
(30,017), so the record check will fail until the next recorded run.
