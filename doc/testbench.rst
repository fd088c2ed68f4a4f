Gorgona-IFD testbench
=====================

The testbench ``tb/gorgona_ifd_tb.sv`` checks the block at its ports against
the Gorgona-IFD interface and specification and against the reference model. It
instantiates ``gorgona_ifd`` once, as ``dut``, and runs in Verilator, which the
sign-off command builds it with, and in the simulator of ``tools/gate_sim.sh``,
which the own checks use. Each of its twelve runs is one test, chosen by the
plusarg ``+test=NAME``, and the sign-off command runs the twelve that the
design file lists.

Structure
---------

The three clocks run at their specified periods (8.7, 12.5 and 20.0 ns) with
start offsets that keep edges of different clocks from ever meeting. The three
clocks come back to the same phases every 8.7 us, which is 435 HCLK cycles.

A bus master issues AHB-Lite transfers back to back, each address phase in the
data phase of the one before, and records the response, the read data, ``irq``
and ``smp_ready`` of each. A sample source sends the snapshots of a case at the
code phase that the case gives, with gaps, junk samples and false starts where
a test asks for them. A report receiver takes words always, at random or not
at all.

Monitors run in every test once the first reset has ended:

- ``smp_ready`` is low in reset, falls in the cycle after the 512th sample and
  stays low while no snapshot of a run is due.
- ``HREADYOUT`` and ``HRESP`` follow the two-cycle ERROR response, no control
  output is unknown, ``irq`` stays low while IRQ_EN is 0, and a report word
  holds until it is accepted.
- ``core_stamp`` counts ``clk_core`` cycles from the last release of the
  core's reset input, which is ``rst_core_n`` low or the CORE_RESET request
  high. The bench keeps the request as the bus sets it, from the edge that ends
  a write's data phase for four HCLK cycles, cleared through HRESETn and kept
  off in scan mode. RMW_ISSUE and RMW_WRITE (result words 43 and 44) and the
  stamps of the last capture and of DONE are counted from that origin, so the
  counters of every run are checked whichever reset came before it.

A failure prints ``BENCH FAIL test: message`` and ends the run with exit status
1, in both simulators. ``+keep_going`` lets the run go on to its end, where it
still exits with status 1. A run that passes prints ``BENCH PASS`` as its last
line and exits with status 0. A watchdog ends each run at twice its simulated
time and 1 ms more.

Cases
-----

The cases in ``tests/cases`` are written by ``model/gen_cases.py`` from the
reference model and hold G, NLOG, SYMP, the snapshots with their code phases,
and result words 0 to 41. ``tests/cases/index.txt`` says what each exercises.
``make model-test`` runs the model's tests and checks that every case file is
current. The case ``lag255`` has a fluctuation that still rises at lag 255, so
lag 255 is a maximum and ranks fourth of the eight peaks. The model's tests
check that, and that a peak search without lag 255 gives other peak words.

Runs
----

Simulated times are those of the sign-off command's bench check on commit 44794ff.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Simulated time (ms)
   * - ``results``
     - six cases against the model, with random report ready, junk samples and
       result registers read while the words arrive
     - 5.08
   * - ``workload``
     - four snapshots without gaps, the snapshot period, solve and
       read-modify-write cycle counts (FIGURE lines), and the activity for
       power
     - 1.49
   * - ``sample_reset``
     - ``rst_sample_n`` in capture and in processing, with an access and a
       sample in the first cycle after it, and before the core takes a full
       buffer, described below
     - 4.41
   * - ``core_reset``
     - ``rst_core_n`` and the CORE_RESET register, described below
     - 16.24
   * - ``bus_reset``
     - HRESETn in the solve with START as the first transfer after it, in
       capture and in a report
     - 1.70
   * - ``reset_all``
     - every reset at its minimum length from a random start and from a random
       point of a run, reset values, and scan capture
     - 2.11
   * - ``sweep_capture``
     - each reset in each cycle from the 512th sample to the fall of ``full``
     - 3.65
   * - ``sweep_release``
     - each reset in each cycle of the buffer's release
     - 6.36
   * - ``config``
     - GAIN, RUNCFG and CTRL written after START, during a run and between
       runs
     - 1.68
   * - ``sample_errors``
     - junk samples, gaps in ``smp_valid`` and false starts
     - 1.50
   * - ``bus_errors``
     - sizes, alignment, unmapped addresses, read-only registers, START while
       RUN and while the core is in reset
     - 0.89
   * - ``backpressure``
     - a report held for thousands of cycles, STATUS reads around the last
       accepted word
     - 0.98

Sample reset run
----------------

The run first sends ``rst_sample_n`` in the capture of a one-snapshot run and
in the processing of the first snapshot of ``sample_restart``. It then sweeps
the reset across the core's take of a full buffer, where the code phase must
travel with ``full``. The case ``gain64`` has two snapshots, the second with
code phase 1. ``full`` rises at the second sample edge after the one that takes
the 512th sample, the core's synchronizer sees it at its next two edges, and
the sequencer takes the buffer at the third. Each run starts at the alignment
point, so every run meets the same edges after ``full`` rises on the second
snapshot:

.. list-table::
   :header-rows: 1

   * - Edge
     - Time after ``full`` rises (ns)
   * - ``full`` rises (``clk_sample``)
     - 0
   * - first stage of the core's synchronizer (``clk_core``)
     - 6.27
   * - ``clk_sample``
     - 12.50
   * - second stage (``clk_core``)
     - 14.97
   * - the take (``clk_core``)
     - 23.67

``rst_sample_n`` falls halfway through each of the four gaps and is held for
two sample cycles. Each point is a run of its own, checked against the model
with its counters and its report:

.. list-table::
   :header-rows: 1

   * - Fall (ns after ``full`` rises)
     - Outcome
   * - 3.14, before the core's first edge
     - The core never sees ``full``, so the snapshot is lost. ``smp_ready``
       rises again, and the snapshot sent again is the first after the reset,
       with code phase 0. The words are those of ``sample_restart``
   * - 9.38, 13.74 and 19.32
     - The core takes the buffer with its code phase, ``smp_ready`` stays
       low, and the words are those of ``gain64``

A point needs a snapshot k of 1 or more, because the first snapshot of a run
always has code phase 0. A longer case would not carry more points per
snapshot, since the snapshot after each reset is again the first with code
phase 0. The four runs of two snapshots take 3.18 ms.

Core reset run
--------------

The run first covers ``rst_core_n`` in a report, after a run, in the second of
sixteen snapshots, in capture, in the lag phase and in the solve, each followed
by a run checked in full. It then covers the CORE_RESET register: reads and
refused sizes, the request as STATUS shows it after a write and after
``rst_core_n`` alone, START at each cycle after either source and with
``rst_core_n`` asserted again just ahead of the first START taken, a second write
in each cycle of a request, ``rst_core_n``, HRESETn and ``rst_sample_n``
together with a write, and scan mode.

A write while idle, in the wait for the first snapshot, in capture, in the lag
phase, in the covariance phase and in the solve is each followed by START in
the first cycle that takes it, and the restarted run of one snapshot is
checked against the model with its counters and its report. The write is
placed so that this START ends its address phase at the same point of the
clocks' 435-cycle period (the alignment point). A run started there repeats
cycle for cycle, so its result words are stored at the same HCLK edges after
START. The restart after the write while idle follows HRESETn, so its result
registers read 0 and the words can be seen to arrive, and it gives the
reference of the result sweeps: the store edges of words 9 to 13, 43 and 44.
The restart after the write in the wait runs the case ``lag255``, and the four
later restarts each carry one point of the word-44 sweep at which the word is
still stored.

Reset sweeps
~~~~~~~~~~~~

Each sweep point is a core reset at one HCLK cycle of a transfer between the
slave and the core. ``rst_core_n`` falls 1 ns after an HCLK edge, and a
CORE_RESET write ends its data phase at that edge. STATUS is read in every
cycle of the transfer and checked at each edge, and the result registers are
read back afterwards.

.. list-table::
   :header-rows: 1

   * - Path
     - Source
     - Cycles swept
     - Points
   * - START write into RUN and the start request
     - CORE_RESET write
     - START 0 to 8 cycles after the write's data phase, and the write 0 to
       11 cycles behind START
     - 21
   * - START write into RUN and the start request
     - ``rst_core_n``, 1 ns after an edge and 1 ns before the next
     - START 0 to 8 cycles after the fall, so that the fall meets START's data
       phase, its address phase and each earlier cycle until START is taken,
       and the fall 0 to 11 cycles behind START
     - 30
   * - START write into RUN and the start request
     - ``rst_core_n`` again, 1 ns after an edge and 1 ns before the next, in
       the cycle after the slave has seen the core leave a CORE_RESET write or
       ``rst_core_n`` (either placement)
     - the first START that the slave takes after the first reset, whose
       address phase then ends at the first edge after the new fall
     - 6
   * - result word 10 into RESULT 10
     - both
     - every cycle of one handshake, the longest interval between two words
       (7 cycles)
     - 14
   * - result word 44 into RESULT 44, DONE, ABORT and the report start
     - ``rst_core_n``
     - every cycle of one handshake (7 cycles)
     - 7
   * - result word 44 into RESULT 44, DONE, ABORT and the report start
     - CORE_RESET write
     - the two edges before the store edge and the two from it
     - 4

The result-word sweeps run at the alignment point, each from HRESETn so that
the word before the swept one is seen to arrive at its reference edge. The
write halfway through the handshake of word 10 restarts the run at once, and a
second write then meets that run's report.

Outcomes checked
~~~~~~~~~~~~~~~~

The slave sees a CORE_RESET write at the edge that ends its data phase (edge 0
of the interface's CORE_RESET timing) and ``rst_core_n`` at the first HCLK edge
after it falls. The outcome of every point follows from the edge at which the
slave sees the reset, and nothing else is accepted:

.. list-table::
   :header-rows: 1

   * - Point
     - Outcome
   * - ``rst_core_n`` falls in START's address phase or data phase, also
       when it falls again in the cycle after the slave has seen the core
       leave reset
     - START is taken with OKAY. RUN is set at the edge that ends the data
       phase and cleared with ABORT set at the next edge. The core never sees
       the request, and ``smp_ready`` stays low
   * - ``rst_core_n`` falls later in the START handshake
     - START keeps its OKAY, RUN is set at the edge that ends its data phase,
       and RUN clears with ABORT set at the second edge after the fall
   * - ``rst_core_n`` falls earlier, so that the slave sees the core in reset
       in START's address phase
     - ERROR, START has no effect, RUN stays 0 and ABORT is not set
   * - a result word's store edge is no later than the edge at which the
       slave sees the reset
     - the word is stored, with the aborted run's correct value
   * - a result word's store edge is later
     - the word is not stored, and RESULT keeps its earlier word
   * - word 44 stored
     - DONE is set at its store edge and ABORT is never set. With RPT_EN 1 the
       report starts at that edge and RUN stays 1 until its last word
   * - any other point in a run
     - RUN clears and ABORT is set at the edge after the one at which the
       slave sees the reset, and ``irq`` rises with IRQ_EN 1

Faults
~~~~~~

``make sweep-faults`` runs parts of the core reset run on three faulty copies of
the slave, and the sample reset run on one of the capture stage, and passes
only when each fails with the expected message. A slave
that sees ``rst_core_n`` at once, as release 1.2 did, refuses a START whose
address phase holds the fall. A slave that stores a result word while it sees
the core in reset stores word 10 after ``rst_core_n`` two cycles into its
handshake, where the word must not be stored. A slave whose reset register
samples the core reset view on HCLK without the asynchronous clear, as release
1.3 first had it, still reads 1 in the cycle after a release and refuses the
START behind a new fall. A capture stage whose snapshot phase ``rst_sample_n``
clears, as in release 1.2, fails the sample reset run on a word of ``gain64``
at the second point before the take.

``make peak-probe`` runs the core reset run on survivor 97 of the
mutant draw, which never takes lag 255 as a maximum, and passes only when the
run fails on the peak words of ``lag255`` with exit status 1.

``make ready-probe`` runs a probe on a copy of the testbench
(``tests/own/ready_split_probe.patch``) that aborts a run of ``gain64`` while
the core processes snapshot 0, once by ``rst_core_n`` and once by a CORE_RESET
write, with a valid sample offered in every sample cycle. A simulation without
delays takes the reset into the sample side's copies of ``busy`` and
``cap_enable`` at the same edge. The probe therefore forces the first stage of
``u_sync_cap_enable`` to 1 from just after the edge at which that of
``u_sync_busy`` first takes 0 until half a cycle later, as a first stage that
resolved late would hold it, and fails unless the busy copy is 0 with the
cap_enable copy 1 in exactly one cycle. ``smp_ready`` must then stay low, with
no sample accepted, for 20 sample cycles, and the sample bus monitor checks it
from there until the next START. A third run must capture again. The target
passes when the design passes, the RTL of the base layers, whose ``smp_ready``
does not wait for ``busy`` to be seen low at two edges (``rtl/`` with
``eco/smp_ready.patch`` taken out), fails with ``smp_ready rose 3 sample cycles
after the core reset`` for both sources, and a copy of the probe without the
hold fails its split check. The probe simulates 15.6 us.

Simulated-time budget
---------------------

Bench time follows simulated time. In R20 the twelve runs simulated 29.2 ms in
29.6 s of CPU time, about 1.0 s per ms, so the sign-off command's 40 s allow
39.5 ms. Repeated runs of one bench on this machine differ by about a tenth
(38.1 and 41.1 s for release 1.1's bench in R25), so the budget keeps a tenth
back: 36 ms of simulated time for the twelve runs.

Release 1.2's bench simulated 39.8 ms. This bench simulates 46.1 ms, of which
the core reset run takes 16.2 ms and the sample reset run 4.4 ms. The sweep
before the take adds 3.18 ms to the sample reset run, and the START behind a
reset asserted again adds 3 us to the core reset run. The bench check of commit
44794ff took 73 s of CPU time, 1.6 s per ms, on a machine shared with other
runs. The core reset run's parts are:

.. list-table::
   :header-rows: 1

   * - Part of the core reset run
     - Simulated time (ms)
   * - ``rst_core_n`` cases of release 1.1
     - 2.54
   * - register reads, request timing, START offsets with the reset asserted
       again, scan mode
     - 0.02
   * - phase restarts, with the reference, ``lag255`` and four word-44 points
     - 3.77
   * - core resets behind START, HRESETn and ``rst_sample_n`` with a write
     - 0.23
   * - word-10 sweep, with the restart in the transfer and its report
     - 7.01
   * - word-44 points at which the word is not stored
     - 2.66

A one-snapshot run takes 0.44 ms from START to its result words. Every sweep
point at which the swept word is not stored, and every point on word 10, ends
its run with ABORT, so it cannot ride in a restart that must be checked in full
and takes a run of its own. The 20 such points take 9.7 ms, with the restart in
the transfer and its report. The bench is therefore 10.1 ms over its budget
without a weaker check.

Own targets
-----------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make bench``
     - the sign-off command's lock, design, bench, coverage and mutants checks
   * - ``make assert-faults``
     - one bench run on each faulty RTL copy of ``tests/own/assert_faults.txt``,
       which must fail with the RTL assertion's message
   * - ``make sweep-faults``
     - the faults of the reset sweeps (``tests/own/sweep_faults.txt``)
   * - ``make peak-probe``
     - the core reset run on survivor 97, which must fail
   * - ``make restart-probe``
     - a probe on a copy of the testbench that aborts runs in the solve, the
       lag phase and the covariance phase by HRESETn, for the design and for
       survivor 26
   * - ``make ready-probe``
     - a probe on a copy of the testbench that splits the sample side's copies
       of ``busy`` and ``cap_enable`` by one edge after a core reset during
       processing, for the design, the base layers' RTL and the probe
       without its hold
   * - ``make duty``
     - the workload run on the routed netlist, for the enable duty of each
       register group

Each takes the exit status of the simulator as the verdict of a run.

Open points
-----------

The bench is over its simulated-time budget, as given above.

A lone ``rst_sample_n`` before the core's first edge after the rise of
``full`` clears ``full`` before the synchronizer has seen it, so the snapshot
is lost and is captured again with code phase 0, as the specification's
crossing table states. The window of the sweep follows from the two
synchronizer stages and the sequencer's take in the RTL, since the bench sees
no internal signal. A later take would leave the points beyond the fourth
unswept.

Survivor 26 of the mutant draw clears bit 1 of the lane mode while a run waits
for its first snapshot, so a run that follows a solve leaves the eigen mode
before its first snapshot instead of with it. No test kills it. At the
specified clocks the lanes' last product of a solve aborted by HRESETn is gone
at least 4 core cycles before the next run begins to wait (``make
restart-probe``), and a core reset clears the mode in both copies. Only with
HCLK far above its 50 MHz does a lag job start in the wait, and it starts past
lag 255 and writes nothing. The proof of ``make mutant-equiv`` in ``ifd_core``,
on a miter of 3,030 latches, ended undecided in frame 2 after 2,400 s, as the
proofs of release 1.0 did after 900 s.
