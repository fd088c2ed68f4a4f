R60: stray products after an abort, by lane count
=================================================

The specification's clock limit (Clocks, resets and modes) needs the number of
core cycles from the sequencer's first abort edge to the last job that products
still in the lanes can start. A scratch copy of the testbench with
``tests/own/restart_probe.patch`` applied ran ``+test=restart_phases`` with
``+define+IFD_LANES=3``, ``4`` and ``5`` on commit 3caef31's RTL with the
``smp_ready`` fix. That test sends ``HRESETn`` 0 to 5 core cycles before the
last issue of a lag group and of a covariance row, starts the next run at once
and checks it against the model. An extra ``always`` block counted, from the
first core edge at which ``u_core.abort`` was high:

- the last edge with ``hold_ready[0]`` high, where the accumulator or the
  covariance store takes the products as a job
- the last rise of ``accumulator_busy`` or ``rmw_busy``
- the first edge with the sequencer waiting for a snapshot (WAIT_FULL)

The extra block was not committed. Every run ended BENCH PASS, so each of the
36 restarted runs matched the model and neither sequencer assertion fired.

.. list-table::
   :header-rows: 1

   * - LANES
     - Last product and job start after the abort edge, core cycles
     - Wait for the first snapshot after the abort edge, core cycles
   * - 3
     - 3 to 8
     - 10 to 11
   * - 4
     - 2 to 8
     - 10 to 11
   * - 5
     - 2 to 8
     - 10 to 11

The job starts at the edge at which its products reach the head of the holding
chain, and the latest is 8 core cycles after the abort edge at every lane
count, since every lane has the same pipeline and the chain's head is lane 0.
At the listed clock rates the wait begins 10 to 11 cycles after the abort edge,
so 2 to 3 cycles separate the last job start from it here. The specification's
bound takes the latest abort edge and the earliest wait that the phases of the
asynchronous clocks allow, which these runs do not sweep.
