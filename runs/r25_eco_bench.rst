R25: testbench of release 1.2, the CORE_RESET test
==================================================

Release 1.2 adds the write-only register CORE_RESET at 0x01C. Its test is a
patch to a copy of the locked testbench (``eco/tb.patch``), which adds lines
only. The bench already has the twelve runs that the sign-off command allows,
so the test is appended to the core reset run. The ECO's design file raises
that run's watchdog with ``+limit_us=27300``, twice its simulated 13.16 ms and
1 ms more.

The test writes CORE_RESET while idle, in the wait for the first snapshot, in
capture, in the lag and covariance phases, in the solve, in the result transfer
and in a report. Each time it reads STATUS in every cycle of the request, then
writes START two cycles before the first cycle that can take it and again in
that cycle, and checks the restarted run against the model. The checks cover
the words, the counters, the report and the result registers kept from before
the abort. The test also sweeps the write over the cycles of the START
handshake and HRESETn over the cycles of a request (DR16). It sweeps the write
and ``rst_core_n`` over the handshake of result word 10 and reads the result
registers back (DR17). START is placed directly behind the write while idle and
after a report (DR14). The remaining checks are ``rst_core_n``, HRESETn and
``rst_sample_n`` together with the write, a second write in each cycle of a
request, scan mode, refused sizes and offsets, and the unmapped word 0x018.

Cycle stamps
------------

The design's stamp count restarts when the core leaves reset by either source,
but the bench's ``core_stamp`` restarts only on the ``rst_core_n`` port, so the
locked counter check fails on every run that follows a CORE_RESET write. The
new lines keep a bus-side model of the request, loaded at the edge that ends the
write's data phase and held four cycles, and count stamps from the
``core_stamp`` at which the last request ended. With that origin held at 0, a
scratch copy failed as the locked check would::

    BENCH FAIL core_reset: RMW_ISSUE 39869 is too early for the last capture at stamp 51485 from the core's release

Two fixes to the first version
------------------------------

The first sweep of ``rst_core_n`` over the result-word handshake passed on
release 1.1 and missed the defect that DR17 describes. Word 10's synchronized
request rose 6 or 7 cycles after word 9 was seen, depending on the phase of
``clk_core`` in that run, so one offset landed on a different cycle of the
handshake in each run. The three clocks repeat their phases every 8.7 us
(435 HCLK cycles), so each sweep run now starts at the same point of that
period. The bench then checks that word 9 arrives at the same edge in every
run. Seven offsets span the longest interval between two words, so they meet
each cycle of one handshake.

Verilator inlines every task into the process that calls it. With the whole
test in the bench's one test process, that process became a single C++
function of 231,000 lines, which compiled for 22 minutes. Each part of the test
now runs in a process of its own, started by an event, and the build takes as
long as the locked bench's. A first version started the parts by waiting on a
variable, and that alone slowed every run of the bench by 40%.

Release 1.1
-----------

The patched testbench was run on a copy with release 1.1's RTL, in Verilator
and in the simulator of ``tools/gate_sim.sh``. The full run stops at the first
write, since 0x01C is unmapped there::

    BENCH FAIL core_reset: CORE_RESET in STATUS is 0 two cycles after a CORE_RESET write (at 2541413.1 ns)

The sweep of ``rst_core_n`` alone (``+register_parts=result_pin``) shows the
release 1.1 defect of DR17::

    BENCH FAIL core_reset: RESULT 0 is 0x00000000 after rst_core_n 4 cycles into the handshake of result word 10, the run's word 0x00030500 expected (at 5193693.1 ns)

On the patched RTL the whole core reset run passes in both simulators.

Faults in the new logic
-----------------------

Scratch copies of the patched RTL, each with one rule broken, were run on the
part of the test that covers the rule:

.. list-table::
   :header-rows: 1

   * - Fault
     - First failure
   * - START not refused in the write's data phase
     - START 0 cycles after the data phase of a CORE_RESET write was taken
   * - request held three cycles
     - CORE_RESET in STATUS reads 11111 after the write, 011111 after
       ``rst_core_n`` for 80 ns
   * - a second write does not restart the count
     - CORE_RESET around a second write reads 11111, 111111 expected
   * - result word stored while the core is in reset
     - RESULT 0 is 0x00000000 after ``rst_core_n`` 4 cycles into the
       handshake of result word 10
   * - request not forced off by ``scan_mode``
     - CORE_RESET in STATUS reads 1111 after a CORE_RESET write in scan mode
   * - request not cleared by HRESETn
     - START taken 4 cycles after HRESETn was released, the request is not
       cleared

Measured figures
----------------

The request shows in STATUS from the read directly behind the write and for
six reads in all. START is first taken 7 cycles after the write's data phase,
as after ``rst_core_n`` alone for the same 80 ns. The result words arrive 6 to
7 HCLK cycles apart.

``signoff run signoff/gorgona_ifd_eco.toml -j 4 --only coverage,mutants``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R20)
     - Release 1.2
   * - coverage, lines and branches
     - 99.7%, 98.2%
     - 99.67%, 98.17%, nothing uncovered in the slave or the top
   * - mutants, all modules and control
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - survivors
     - 26, 97, 99
     - 26, 97, 99, none in the changed logic

Bench time
----------

Both configurations were run by ``signoff run ... -j 4 --only design,bench``,
alternately, twice each. Times are wall seconds per run from the sign-off
command's logs:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1
     - Release 1.2
   * - core_reset
     - 3.0, 3.9
     - 19.5, 14.8
   * - results
     - 6.8, 8.8
     - 6.7, 6.9
   * - sweep_release
     - 6.7, 7.6
     - 8.3, 9.2
   * - sweep_capture
     - 5.6, 4.2
     - 7.5, 5.4
   * - reset_all
     - 3.4, 2.5
     - 4.2, 2.5
   * - the other seven
     - 12.6, 14.1
     - 15.6, 10.9
   * - all twelve, the command's sum
     - 38.1, 41.1
     - 61.9, 49.6

The core reset run grows from 2.54 to 13.16 ms of simulated time, and the
twelve runs from about 29.2 to 39.8 ms. The machine ran far slower than when
R15 and R20 were measured: release 1.1 itself took 38 to 41 s against the 19.6
and 29.6 s of those runs. Scaled by simulated time from those figures, release
1.2 would take about 27 s and 40 s. The ECO's sum therefore stays within 40 s
only on a machine as fast as R15's, and it was over 40 s in every measurement
here.

Not checked
-----------

The bench did not run on the ECO netlist (gatesim), and the fault copies are
scratch copies outside make. A core clear shorter than one HCLK period (DR16)
cannot show in a zero-delay simulation, so the HRESETn sweep only checks the
consequences at the ports.
