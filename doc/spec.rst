Gorgona-IFD specification
=========================

Gorgona-IFD finds direct-sequence signals hidden below a monitored transponder's
noise floor, with no knowledge of their spreading code, and estimates their
symbol period and chip rate. Over a run of N snapshots of 512 complex samples it
accumulates the lagged autocorrelation of each snapshot and the 32-by-32
covariance of 32-sample windows that follow the symbol period. The fluctuation of
the autocorrelation across snapshots peaks at multiples of the symbol period. The
dominant eigenvector of the covariance is the spreading sequence, and its sign
changes give the chip rate.

The block is one flat level, ``gorgona_ifd``, in IHP SG13G2. It holds eight SRAM
macros and about 30,000 standard cells. There is one detector per ASIC. Ports and
registers are given in the interface specification (Gorgona-IFD interface).

This specification covers releases 1.1 to 1.4. Release 1.2 adds the CORE_RESET
register, with which software resets the core domain, and stores a result word
only while the core is not seen in reset (see `Run control`_ and `Resets`_).
Release 1.3 holds the result word and its index in the core without a reset, and
the bus slave sees the assertion of a core reset only through an HCLK register
(see `Reset-domain crossings`_). Release 1.4 has release 1.3's RTL; its layout
places clocked spare cells in free sites (see `Spare cells`_). The ID register
reads 0x49464401 in every
release, because the chip's own revision register tells them apart.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Domain
   * - ``clk_core``
     - 8.70 ns (115 MHz)
     - 0.25 ns
     - operand feed, lanes, covariance store, accumulator update, eigen solver,
       peak search, sequencer
   * - ``clk_sample``
     - 12.5 ns (80 MHz)
     - 0.35 ns
     - capture stage, write ports of the capture buffers
   * - ``HCLK``
     - 20.0 ns (50 MHz)
     - 0.5 ns
     - AHB-Lite slave, register file, result registers, interrupt, report stream

The three clocks are asynchronous to each other. Hold uncertainty is 50 ps on
every clock, checked at the slow and fast corners. Timing is closed at the slow
corner (1.08 V, 125 C) with 5% on-chip variation.

In ``func`` each clock may run at or below its listed rate, provided the HCLK
period is more than 2.25 ``clk_core`` periods and the ``clk_sample`` period is
less than three HCLK periods. The listed rates give an HCLK period of 2.30
``clk_core`` periods and a ``clk_sample`` period of 0.63 HCLK periods. The limit
comes from an abort by ``HRESETn`` of the minimum length, counted from the HCLK
edge at which ``hclk_active`` first takes it (edge 0), with the crossings' wires
short against a period:

- The sequencer acts on the abort, and drops ``res_req``, at most three core
  periods after edge 0. The first core edge takes ``hclk_active`` into
  ``u_sync_hclk_active`` or misses it by its setup time, the second stage
  follows one edge later, and the sequencer one edge after that.
- Operands already issued reach the head of the lanes' holding chain, and start
  one more job, up to 8 core cycles after that edge. The operand read and each
  lane's multiply, sum and hold stages set this depth, the same for every
  accepted LANES (3, 4 and 5, run R60). That is at most 11 core periods after
  edge 0.
- ``HRESETn`` is released at edge 1 at the earliest, so the slave's
  synchronizers first sample at edge 2. A START in the first cycle after the
  release raises the start request at edge 4, and the sequencer, behind two
  synchronizer stages, begins to wait for the first snapshot no earlier than two
  core periods after that.

The request must be low when the slave first samples it, which needs three core
periods to be less than two HCLK periods. Otherwise the slave stores a word of
the aborted run into a result register that ``HRESETn`` has cleared, and a
stale word 44 sets DONE and ends the new run before it has captured a sample.
The stray job must start before the sequencer waits, which needs 11 core
periods to be less than four HCLK periods and two core periods. Otherwise it
starts in the wait (see `Sequencer`_). The second bound is the tighter one and
gives the factor of 2.25. At exactly 2.25 the last stray job and the wait can
fall on the same core edge, so the ratio must exceed it.

``cap_enable`` falls when the sequencer acts on the abort and rises when it
begins to wait, so it is low for at least four HCLK periods less one core
period, more than 3.5 HCLK periods under this limit. The capture stage must take
it low at a sample edge inside that gap, which a ``clk_sample`` period below
three HCLK periods ensures with a quarter of an HCLK period to spare at either
end for the synchronizer's setup and hold. Otherwise the capture stage does not
see the new run begin. It keeps the gain, the symbol period and the code-phase
origin of the aborted run, and does not drop ``smp_ready``.

The timing modes are ``func`` and ``shift``. In ``shift`` every clock runs at
40 ns (25 MHz), ``scan_mode`` and ``scan_en`` are 1, and every clock gate is held
open by ``scan_en``. In ``func`` both are 0.

Each domain has its own active-low reset, asserted asynchronously.
``rst_core_n`` and ``rst_sample_n`` are released through a two-stage synchronizer
in their own domain. ``HRESETn`` is released on an HCLK edge by the system, as
AHB-Lite requires, so it drives the HCLK registers directly and is timed as an
HCLK input with recovery and removal checks. The HCLK domain holds a
synchronized copy of ``rst_core_n``, asserted asynchronously, so that it sees the
core in reset. From release 1.3 the bus slave takes the assertion of that copy
through one more HCLK register, so that all its registers act on it at the same
edge (see `Reset-domain crossings`_).
The core sees the HCLK domain in reset through a register that
samples ``HRESETn`` on HCLK, followed by a two-stage synchronizer in the core
domain. The register is there because the port's 9 ns input budget leaves no
room for the one-period bound of a crossing.
``scan_mode`` bypasses every reset synchronizer. From release 1.2 the input of
both core reset synchronizers is asserted while ``rst_core_n`` is low or the
CORE_RESET request is high (see `Resets`_).

Data flow
---------

The channelizer offers 512-sample snapshots on the sample bus. The capture stage
scales each sample by the run's gain and writes it into both capture buffers.
Ownership of the buffers then passes to the core, which runs two phases over the
snapshot. The lag phase forms R(tau) for lags 0 to 255 and hands each lag to the
accumulator update. The covariance phase adds the snapshot's window covariance
into the covariance store. When the core releases the buffers the next snapshot
can be captured. After the last snapshot of the run the eigen solver runs
16 power iterations on the covariance store while the peak search scans the
accumulator words. The 45 result words then move to the HCLK domain, where they
can be read over AHB and are sent once on the report stream.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - capture
     - ``ifd_capture``
     - sample
     - snapshot handshake, gain scaling with saturation, code-phase count,
       writes both capture buffers
   * - capture buffers
     - ``ifd_sample_buffer``
     - sample / core
     - two ``RM_IHPSG13_2P_512x32`` macros written identically, port B of
       buffer 0 reads the sample, port B of buffer 1 the lagged sample
   * - core
     - ``ifd_core``
     - core
     - groups the core units below
   * - operand feed
     - ``ifd_operand_feed``
     - core
     - read sequencing of both B ports, lag delay chain, column caches
   * - lanes
     - ``ifd_lane`` (``LANES`` copies)
     - core
     - pipelined complex multiply-accumulate ``a * conj(b)``
   * - covariance store
     - ``ifd_cov_store``
     - core
     - four ``RM_IHPSG13_1P_512x32`` macros as two banks, read-modify-write
   * - accumulator update
     - ``ifd_accumulator``
     - core
     - two ``RM_IHPSG13_1P_256x64`` macros, sequential squarer
   * - eigen solver
     - ``ifd_eigen``
     - core
     - power iteration on the lanes, block-floating normalization, V0 and V1
   * - peak search
     - ``ifd_peak``
     - core
     - fluctuation statistic, eight largest local maxima, symbol period
   * - sequencer
     - ``ifd_sequencer``
     - core
     - run control, phase timing, cycle counters, result transfer
   * - bus slave
     - ``ifd_ahb_slave``
     - HCLK
     - AHB-Lite registers, run flag, result registers, interrupt, CORE_RESET
       request (from release 1.2)
   * - report
     - ``ifd_report``
     - HCLK
     - 32-bit valid/ready stream of each run's results
   * - crossings
     - ``ifd_sync``, ``ifd_reset_sync``
     - both sides
     - two-stage synchronizers
   * - clock gate
     - ``ifd_clock_gate``
     - any
     - wrapper of ``sg13g2_slgcp_1``, test enable on ``scan_en``
   * - memories
     - ``ifd_sram_2p512x32``, ``ifd_sram_1p512x32``, ``ifd_sram_1p256x64``
     - 
     - macro wrappers with the data-out register

``LANES`` (package ``ifd_pkg``) sets the number of lanes, planned 4 and accepted
3 to 5. It is 3, the count that brings the standard-cell count nearest the
planned size. The snapshot period bound is 147,456/``LANES`` core cycles (49,152
with three lanes, see `Throughput`_).

Arithmetic
----------

Every operation below is exact integer arithmetic on two's complement values.
``a >> k`` on a signed value is an arithmetic shift (rounding towards minus
infinity). ``sat_w(v)`` clamps v to the signed w-bit range. The bit length
``bl(v)`` of a signed value is the number of bits of v when v >= 0 and of -v-1
when v < 0, so a value fits a signed w-bit word exactly when bl(v) <= w-1. For an
unsigned value ``bl`` is its ordinary bit length. ``conj`` negates the imaginary
part.

Run parameters
~~~~~~~~~~~~~~

A run uses three parameters, copied at START (see `Run control`_):

.. list-table::
   :header-rows: 1

   * - Parameter
     - Range
     - Meaning
   * - G (gain)
     - 0 to 4095
     - sample scale, 64 is unity
   * - NLOG
     - 0 to 7
     - the run has N = 2^NLOG snapshots
   * - P (symbol period)
     - 32 to 63
     - window step in samples, P = 32 + SYMP

Capture
~~~~~~~

The sample bus carries I in ``smp_data[23:12]`` and Q in ``smp_data[11:0]``, both
signed 12-bit. Each part is scaled as

    part16 = sat(floor(part12 * G / 64))

where ``sat`` clamps to the symmetric range -32767 to 32767. Because -32768 never
occurs, every product of two parts is below 2^30 in magnitude. Sample n of a
snapshot (n = 0 to 511) is x[n] = I16 + j Q16. The capture buffers hold it at
address n as ``{I16, Q16}`` (I in bits 31:16).

Lag products
~~~~~~~~~~~~

For every lag tau from 0 to 255:

    R(tau) = sum over n = tau .. 511 of x[n] * conj(x[n - tau])

Products with n < tau are not formed (no wrap). Both parts of R are below 2^40 in
magnitude. The lag result handed to the accumulator update is

    Rs(tau) = (Re R >> 9) + j (Im R >> 9)

whose parts fit 32 bits without saturation.

Accumulator words
~~~~~~~~~~~~~~~~~

For every lag the accumulator keeps a complex sum S1 (32-bit parts) and an
unsigned 64-bit sum of squares S2. With q = (Re Rs)^2 + (Im Rs)^2 (below 2^63):

- first snapshot of a run: S1 = Rs, S2 = q.
- later snapshots: Re S1 = sat_32(Re S1 + Re Rs), Im S1 likewise, and
  S2 = min(S2 + q, 2^64 - 1).

``u_accmean`` holds ``{Re S1, Im S1}`` (Re in bits 63:32) and ``u_accsq`` holds S2,
both at address tau.

Covariance windows
~~~~~~~~~~~~~~~~~~

The windows follow the symbol period P and start at the same code phase in every
snapshot of a run. The capture stage counts ``clk_sample`` cycles modulo P from
the accepted ``smp_start`` sample of the run's first snapshot, whose count is 0.
The count at the accepted ``smp_start`` sample of snapshot k is its code phase
d_k (d_0 = 0). A snapshot restarted before the run's first snapshot is complete
moves the origin to the restarting sample, and after a lone ``rst_sample_n`` the
origin is set as for a run's first snapshot, by each accepted ``smp_start`` up
to the next complete snapshot. The count assumes that the
channelizer delivers one sample per ``clk_sample`` cycle while it streams, so
that cycles count sample times. The windows of snapshot k start at

    off = (P - d_k) mod P,   s_m = off + m * P,   m = 0 .. M-1,
    M = min(16, floor((480 - off) / P) + 1)

so every window of 32 samples lies inside the snapshot. M is 7 to 16. For rows i
and columns j from 0 to 31 the snapshot adds

    V(i, j) = sum over m = 0 .. M-1 of x[s_m + i] * conj(x[s_m + j])
    Cc(i, j) = (Re V >> 4) + j (Im V >> 4)

whose parts fit 32 bits.

Covariance store
~~~~~~~~~~~~~~~~

Entry C(i, j) has 32-bit parts. The first snapshot of a run writes C = Cc, and
later snapshots write sat_32(C + Cc) for each part. Entry (i, j) lives in bank
b = (i + j) mod 2 at address 16 i + floor(j / 2). Bank 0 is ``u_cov_re0`` (real
parts) and ``u_cov_im0`` (imaginary parts), bank 1 is ``u_cov_re1`` and
``u_cov_im1``.

The store exponent is tracked while the store is written. Bmax is the largest
``bl`` of every part of every value written to the store during the run, over
all snapshots, and

    eC = max(0, Bmax - 15).

Eigen solve
~~~~~~~~~~~

The solver reads the store as 16-bit mantissas Cm(i, j) = (Re C >> eC) + j
(Im C >> eC). The start vector is v[j] = (s_j * 16384, 0), where s_j is -1 when
bit j of the constant 0x6A09E667 is 1 and +1 otherwise. Each of 16 iterations
computes, for i from 0 to 31,

    y[i] = sum over j = 0 .. 31 of v[j] * conj(Cm(j, i))

exactly (parts below 2^37). It then normalizes the whole vector with one shift.
With Bv the largest ``bl`` of the 64 parts of y and sv = Bv - 15, each part of
the new v is y >> sv when sv >= 0 and y << -sv when sv < 0. Every part of v
then fits 16 bits, and the largest has a bit length of exactly 15 unless y is
zero. The result is v after the 16th iteration, with that iteration's shift sv16
(-15 to 22). Since C is Hermitian up to rounding, conj(Cm(j, i)) equals Cm(i, j)
up to rounding, and the iteration is the power iteration v <- C v.

Fluctuation and peaks
~~~~~~~~~~~~~~~~~~~~~

For every lag tau from 1 to 255 the fluctuation statistic is

    A = (Re S1)^2 + (Im S1)^2
    F(tau) = max(0, S2 - (A >> NLOG))

which is N times the variance of Rs over the run, up to rounding, and lies below
2^64. For the neighbour test only, F(0) = F(256) = 0. Lag tau is a local maximum
when F(tau) > F(tau - 1) and F(tau) >= F(tau + 1).

The peak list holds the eight local maxima with the largest F, in descending
order of F, and among equal values the smaller lag first. Slots beyond the number
of local maxima hold lag 0 and value 0. With Ftop the value in slot 0, the peak
shift is ps = max(0, bl(Ftop) - 24), and each slot reports its mantissa
F >> ps (24 bits).

The symbol period T is the smallest lag among the slots whose lag is not 0 and
whose value is at least Ftop >> 1. T is 0 when Ftop is 0.

Chip rate
~~~~~~~~~

For j from 1 to 31, d_j = Re v[j] * Re v[j-1] + Im v[j] * Im v[j-1], taken on
the final eigenvector. A sign change lies at j when d_j < 0. K is the number of
sign changes. The chip length L is the smallest distance between two consecutive
sign changes, or 0 when K < 2. The chip rate is 1/L chips per sample.

Result words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Contents
   * - 0
     - SUMMARY
     - [7:0] T, [15:8] L, [23:16] K, [31:24] ps
   * - 1 to 8
     - PEAK0 to PEAK7
     - [31:24] lag, [23:0] mantissa of the slot
   * - 9
     - EIGEXP
     - [7:0] eC, [15:8] sv16 (two's complement), [31:16] 0
   * - 10 to 41
     - EIGVEC0 to EIGVEC31
     - [31:16] Re v[j], [15:0] Im v[j]
   * - 42
     - SOLVE_CYCLES
     - core cycles of the eigen solve
   * - 43
     - RMW_ISSUE
     - core cycle stamp at which the run's last covariance read-modify-write
       loaded its address register
   * - 44
     - RMW_WRITE
     - core cycle stamp of that read-modify-write's write-back

Words 0 to 41 follow from the arithmetic above and are reproduced exactly by the
reference model. Words 42 to 44 follow from the pipeline. The cycle stamps come
from a free-running 32-bit count of ``clk_core`` cycles that every core reset
clears, by ``rst_core_n`` or, from release 1.2, by a CORE_RESET write.
RMW_WRITE - RMW_ISSUE is 4 (see `Covariance store pipeline`_). SOLVE_CYCLES
counts the core cycles from the first store read of the first iteration to the
write of the last normalized entry, and is below 10,000.

Run control
-----------

A write to the START register starts a run (see the interface specification for
when it is refused). At START the HCLK domain copies GAIN and RUNCFG into holding
registers that stay unchanged until the next START, sets the run flag and raises
the start request. The core, when idle, copies the holding registers under the
request's synchronizer, acknowledges and begins the run. A GAIN or RUNCFG write
during a run therefore takes effect at the next START, and a write in the cycle
after START cannot reach the run being started.

The core runs N snapshots, then the solve and the peak search, then sends the 45
result words in index order, 0 to 44, one at a time over a request and
acknowledge handshake, each word with its index. The HCLK domain stores word k
in result register k while the run flag is set, and sets DONE when word 44
arrives. The run flag clears when the last report word is accepted, or at DONE
when the report is disabled.

A core reset aborts the run (see `Resets`_). From release 1.2 a write to the
CORE_RESET register aborts a run exactly as ``rst_core_n`` does, because its
request joins ``rst_core_n`` ahead of the core's reset synchronizers.

The core loads a word and its index when it requests the word, and holds both
until it requests the next one. From release 1.3 they have no reset, so a core
reset leaves them as they are while the HCLK domain can still store the word. A
result word is stored only at an HCLK edge at which the HCLK domain does not see
the core in reset, whichever reset holds the core. The condition keeps a word
from being stored at the edge at which the reset clears the run flag and sets
ABORT, so a run ends with DONE or with ABORT, never both. In release 1.2 the
word and index read 0 as soon as the core was reset, and the same condition kept
0 out of RESULT 0 only because the HCLK domain saw the reset before the cleared
word reached it, an order of two reset paths that no timing check holds. Release
1.1 lacks the condition, and a lone ``rst_core_n`` in the HCLK cycle after a
word's synchronized request rises stores 0 into RESULT 0 at the next edge. This
is a known defect of release 1.1.

Sequencer
~~~~~~~~~

The sequencer in the core steps through a run. After the start request it waits
for a full buffer. Each snapshot then passes through the lag phase, the
covariance phase and the release of its buffer, and the last snapshot is followed
by the solve, the peak search and the transfer of the result words. The lanes
take the mode of a phase (lag, covariance or eigen) when the phase begins and
keep it until the next one begins, so after a solve they stay in the eigen mode
until the next run takes its first snapshot.

The accumulator and covariance macros are written by the snapshots of a run. An
abort ends the jobs of every unit at once, but products that are still in the
lanes' pipeline when it begins can arrive after it ends. They start one more job
in the unit of the aborted phase: a lag job in the accumulator, or a row of
read-modify-writes in the covariance store. The eigen solver, idle after an
abort, drops them. Within the clock limit (see `Clocks, resets and modes`_) they
arrive before a new start request can reach the core, and the job ends within a
few hundred cycles, long before a new run's first snapshot is captured. So no
job starts while the sequencer waits for the first snapshot of a run, and none
is under way when it takes that snapshot, which then writes every entry of both
macro sets without using its old value (see `Resets`_).

Capture handshake
~~~~~~~~~~~~~~~~~

Ownership of the capture buffers passes by a four-phase handshake between three
levels, each crossing through an ``ifd_sync``:

- ``cap_enable`` (core to sample) is raised when the run begins and falls when
  the core takes the run's last snapshot. ``rst_core_n`` clears it.
- ``full`` (sample to core) rises after the 512th sample of a snapshot is
  written, and falls when the sample side sees ``busy``.
- ``busy`` (core to sample) rises when the core takes a full buffer, and falls
  only after the core's last read of the buffer and after it has seen ``full``
  low.

The sample side raises ``smp_ready`` only when it sees ``cap_enable`` high,
``busy`` low at two edges in a row and ``full`` low. Its copy of ``busy`` resets
to 1, so after a lone sample reset nothing is captured until the core is seen
idle. When the sample side sees ``cap_enable`` rise it loads G and P from the
core's run copy, which is stable while ``cap_enable`` is high. When it sees
``cap_enable`` low it drops ``smp_ready`` and discards a partial snapshot. The
snapshot's code phase d_k travels with ``full`` and is held while ``full`` or
``busy`` is high, also through a lone ``rst_sample_n`` from release 1.3 (see
`Reset-domain crossings`_).

A core that is idle, aborting or outside a run takes any full buffer and releases
it without reading. The core reads a buffer only while it holds ``busy``, so no
address is read and written at once.

Snapshot sequence
~~~~~~~~~~~~~~~~~

A snapshot starts with a valid sample that carries ``smp_start`` while
``smp_ready`` is high, and ends with the 512th valid sample, after which
``smp_ready`` falls in the next cycle. A valid sample without ``smp_start`` while
no snapshot is open is dropped. ``smp_start`` on a valid sample inside an open
snapshot restarts the snapshot at that sample, with a new code phase. A cycle
without ``smp_valid`` writes nothing, so samples of a snapshot are packed.

Lag phase
~~~~~~~~~

Lags are formed in groups of ``LANES``. For group g the sample port of buffer 0
reads x[n] for n = g LANES to 511 and broadcasts it to every lane. The lagged
port of buffer 1 reads x[n - g LANES], and the lag delay chain hands lane k the
lagged sample delayed by k cycles, so lane k accumulates R(g LANES + k). The
first k cycles of lane k are masked, so stale chain values never count. Cycles in
which every lane would be masked are skipped, so group g takes 512 - g LANES
cycles and groups follow each other with no bubble. Lanes beyond lag 255 in the
last group are masked and write nothing. At the end of each group every lane's
R passes to a holding register, and the accumulator update takes the lags one at
a time, at least 51 cycles each.

Covariance phase
~~~~~~~~~~~~~~~~

Lane k owns column j = c LANES + k of column set c, and holds x[s_m + j] for the
M windows in its column cache. The caches of a set are filled between sets from
both read ports, in 32 cycles (48 with five lanes). For each row i the sample port
reads x[s_m + i] for m = 0 to 15, broadcast to every lane, and each lane
accumulates V(i, j), with the windows from M on masked, so a row takes 16 cycles
whatever M is. At the end of the row each lane passes its sum to a holding
register, and the store adds Cc(i, j) by read-modify-write during the next row.
The writes of a row issue on consecutive cycles, grouped by bank, so that on each
bank every read of a row comes before its first write-back. Lanes beyond column
31 in the last set are masked.

Covariance store pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~

The read-modify-write runs as follows: address register loaded (edge 0), macro
read (edge 1), data-out register (edge 2), bank select and the two 32-bit
saturating adds into the write register (edge 3), write-back (edge 4). Bank
select plus the 32-bit add is the only logic in its cycle, and write-back is four
cycles after the address register, within the specification's limit of five.
Each entry is written once per snapshot, so the pipeline has no read-after-write
hazard and no bypass.

Eigen schedule
~~~~~~~~~~~~~~

Each cycle v[j] is broadcast from the current eigenvector register, and two lanes
form rows i and i+1, which read C(j, i) and C(j, i+1) from the two banks at once.
An iteration takes 16 x 32 cycles plus the pipeline drain and the normalization,
and 16 iterations stay below 10,000 cycles for every ``LANES``. The peak search
runs alongside, over lags 1 to 255 from the accumulator macros.

Throughput
~~~~~~~~~~

The snapshot period is measured at the ports, between the accepted ``smp_start``
samples of consecutive snapshots of a gap-free stream, in core cycles. It is the
capture of 512 samples (about 740 core cycles with the crossings), the lag phase,
the covariance phase and the release. The limit is 147,456/``LANES`` cycles.
The figures that follow are derived from the phase schedules above. With three
lanes the lag phase takes sum over g = 0 .. 85 of (512 - 3 g) = 33,067 cycles
and the covariance phase 11 x (32 + 32 x 16) = 5,984 cycles, about 39,800 in all
against the limit of 49,152. With four lanes the figure is about 29,800 of
36,864, and with five about 24,600 of 29,491. The workload run of R12 measures
39,902 cycles at three lanes.

Resets
------

Each reset is asserted asynchronously and must be held for at least the length
below, with the clocks named running, so that every synchronizer and handshake it
touches sees it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Seen by the other domains as
   * - ``rst_sample_n``
     - 2 cycles of ``clk_sample`` (25 ns)
     - capture state, ``smp_ready``, ``full``, the partial snapshot
     - ``full`` low
   * - ``rst_core_n``
     - 2 cycles of ``HCLK`` (40 ns)
     - the run, the lanes and registers of the core, ``busy``, ``cap_enable``,
       the cycle stamp count
     - core in reset and run aborted (HCLK), ``cap_enable`` low (sample side)
   * - ``HRESETn``
     - 2 cycles of ``HCLK`` (40 ns)
     - registers, run flag, result registers, report stream, the CORE_RESET
       request (from release 1.2)
     - core: the run in progress is aborted
   * - CORE_RESET write (from release 1.2)
     - 4 cycles of ``HCLK`` (80 ns), set by the request's count, twice the
       minimum of ``rst_core_n``
     - as ``rst_core_n``
     - as ``rst_core_n``

A lone ``rst_sample_n`` during capture discards the partial snapshot. During
processing it does not disturb the core, which keeps the buffer it holds, ends
the snapshot normally and releases the buffer. The next snapshot is captured
once the sample side sees ``busy`` low after its release.

A lone ``rst_core_n`` aborts the run. The sample side sees ``cap_enable`` fall,
drops ``smp_ready`` and discards a partial snapshot. A full buffer waiting for
the core is taken and released once the core leaves reset. When the HCLK domain
sees the core in reset, it clears the run flag, sets ABORT and drops the start
request, and it refuses START with an ERROR response while the core is seen in
reset. From release 1.3 the bus slave registers the assertion at the first HCLK
edge after ``rst_core_n`` falls and acts on it from the second, so a START or a
result word that completes at the first edge is still taken, and the run is
aborted one edge later. The interface specification gives these outcomes by
HCLK edge (Gorgona-IFD interface, Core reset timing). In release 1.2 and earlier
the slave acted on the assertion at once. A report already in progress
continues, because its words are in the HCLK domain. The result registers keep
their words, since only ``HRESETn`` clears them, and a word stored at the first
edge is the aborted run's word for its index (release 1.1 has the exception
given in `Run control`_). The covariance and accumulator macros are not cleared,
and the next run overwrites them with its first snapshot.

From release 1.2 a write to the CORE_RESET register raises a request in the HCLK
domain that holds the core in reset for the length given in the table. The
request is combined with ``rst_core_n`` in front of both ``u_rst_core``
(``clk_core``) and ``u_rst_core_hclk`` (HCLK), so the core is in reset while
either one holds it, and every consequence of the write is that of a lone
``rst_core_n`` as given above. START is also refused while the write is in its
data phase and while the request is high. The request loads only at the end of
the write's data phase, and a START accepted behind the write would otherwise be
lost to the reset. The request register and its count have no asynchronous
clear. ``hclk_active`` clears them synchronously, so a request that ``HRESETn``
cuts short still lasts at least one HCLK period, and the core never sees a
shorter clear pulse. ``scan_mode`` forces the request off, so the tester alone
drives the core's reset. The interface specification gives the cycle of each
event (Gorgona-IFD interface, Core reset register).

A lone ``HRESETn`` clears the register file, the run flag and the result
registers and stops the report stream. The core sees it and aborts the run in
progress, so no results of that run reach the HCLK domain. The capture stage sees
``cap_enable`` fall as for a core reset.

The minimum lengths also cover a run request that crosses while the other side
enters reset. The bus slave drops the request at the second HCLK edge after
``rst_core_n`` falls, about 40 ns after the fall at the latest (after a
CORE_RESET write, at the first edge). The core's synchronizer is held in reset
for at least those 40 ns and two more core cycles, so it samples the request low
on release.

Reset-domain crossings
----------------------

A register that one reset clears and that a register of another reset domain
loads forms a reset-domain crossing. The source can be cleared at any point of
the destination's clock cycle. The destination can then load the cleared value,
or a mixture of old and new bits when the reset lands at its edge, and
registers that decide on the same source can take different decisions at one
edge. The sign-off command does not judge these paths, and a zero-delay
simulation cannot show a split decision. The table lists every such path of the
block, found by following each signal between units of different resets in the
RTL, with the condition under which the destination loads and the reason why
the source's reset cannot corrupt what is loaded and used. The reasons rest on
reading the RTL. Edges of a core reset are numbered as in the interface
specification (Gorgona-IFD interface, Core reset timing), where edge 1 is the
first HCLK edge after ``rst_core_n`` falls. Decisions that combine the
copies of two signals that one event changes are listed below the table.

.. list-table::
   :header-rows: 1

   * - Source and its reset
     - Destination and its reset
     - Load
     - Why the load is safe
   * - ``res_data`` and ``res_index`` of the sequencer (``clk_core``), no reset
       from release 1.3, the core reset before
     - RESULT 0 to 44 of ``u_ahb`` (HCLK, ``HRESETn``), and through
       ``res_index`` = 44 DONE and the report start
     - word k at an HCLK edge with the synchronized ``res_req`` high,
       ``res_ack`` low, RUN set, REPORTING clear, the core not seen in reset and
       ``res_index`` = k
     - Held data, fixed in release 1.3. Both are loaded with the request, at
       least two HCLK edges before the store edge, and do not change until the
       core has seen the acknowledge. A core reset leaves them as they are, so
       a word stored at edge 1 is the aborted run's word for its index. Release
       1.2 cleared both and kept 0 out of RESULT 0 only through the order of two
       reset paths (DR17).
   * - ``res_req`` (``clk_core``, core reset)
     - ``u_sync_res_req`` (HCLK, ``HRESETn``), then ``res_ack`` and the store
     - every HCLK edge
     - A core reset drops the request at once and its synchronized copy two
       HCLK edges later. A store needs the core not to be seen in reset, and
       the slave sees it from edge 2, so at most the word whose store edge is
       edge 1 is stored, and that word is held. After its reset the core asks
       for no word before the next run's solve, long after ``res_ack`` has
       followed the request low.
   * - ``res_ack`` (HCLK, ``HRESETn``)
     - ``u_sync_res_ack`` (``clk_core``, core reset), then ``res_req``,
       ``res_index`` and the state of the sequencer
     - in the states that wait for the acknowledge or for its end
     - ``HRESETn`` also aborts the core through ``hclk_active`` within two
       HCLK cycles under the clock limit (see `Clocks, resets and modes`_),
       clears the result registers and holds the
       slave's copy of the request in reset. An acknowledge lost or seen late
       only moves the index of a run whose words are no longer stored. After a
       core reset the copy restarts at 0, and the core waits for an
       acknowledge only in a later run.
   * - ``start_req`` (HCLK, ``HRESETn``, and dropped by the slave while it sees
       the core in reset)
     - ``u_sync_start_req`` (``clk_core``, core reset), then ``start_ack``,
       ``cap_enable`` and the run copy
     - in IDLE, on the synchronized request without an acknowledge
     - ``HRESETn`` clears the request while the core can still see it for two
       core edges and begin a run. The same reset aborts that run through
       ``hclk_active`` within two HCLK cycles under the clock limit (see
       `Clocks, resets and modes`_), long before a snapshot of 512
       samples can be captured. After a core reset the slave
       drops the request by edge 2, while the core's copy is still held in
       reset (see `Resets`_).
   * - ``start_ack`` (``clk_core``, core reset)
     - ``u_sync_start_ack`` (HCLK, ``HRESETn``), then ``start_pending`` and
       ``start_req``
     - every HCLK edge
     - The acknowledge only ends the request. When a core reset clears it
       before the slave has seen it, the slave clears the request itself at
       edge 2, so nothing stays pending. ``HRESETn`` clears both.
   * - ``hold_gain``, ``hold_nlog``, ``hold_symp`` (HCLK, ``HRESETn``)
     - ``run_gain``, ``run_nlog``, ``run_symp`` (``clk_core``, core reset)
     - in IDLE, on the synchronized request without an acknowledge
     - Loaded at START, at least one HCLK edge and two core edges before the
       core copies them, and held until the next START, which is refused while
       RUN is 1. ``HRESETn`` can clear them while the core still sees the
       request, so the core can copy zeros, but the same reset then aborts the
       run (``start_req`` above).
   * - ``run_gain``, ``run_symp`` (``clk_core``, core reset)
     - ``gain``, ``period_last`` of ``u_capture`` (``clk_sample``,
       ``rst_sample_n``)
     - when the sample side sees ``cap_enable`` rise
     - The run copy changes only at the core edge that raises ``cap_enable``,
       two sample edges before the load. A core reset clears it while the
       sample side can still see ``cap_enable`` high and load G = 0 and P = 32.
       The sample side then sees ``cap_enable`` fall, gives up any partial
       snapshot, and loads afresh when the next run raises ``cap_enable``.
       After a lone ``rst_sample_n`` its copy of ``cap_enable`` restarts at 0,
       so it loads the unchanged run copy again.
   * - ``snap_phase`` (``clk_sample``), no reset from release 1.3,
       ``rst_sample_n`` before
     - ``cov_offset`` of the sequencer (``clk_core``, core reset)
     - in WAIT_FULL, on the synchronized ``full`` with ``busy`` low
     - Held data, fixed in release 1.3. Loaded at the sample edge that raises
       ``full``, and not loaded again before the core has released the buffer.
       A lone ``rst_sample_n`` that clears ``full`` before the first stage of
       ``u_sync_full`` has taken it loses the snapshot, which the sample side
       captures again (with code phase 0, as after any lone sample reset). A
       later one, up to the core's take (about two core cycles), leaves the
       core's copy risen, so the core takes the complete buffer with its
       phase. Release 1.2
       cleared ``snap_phase`` too, and the core then processed snapshot k with
       code phase 0 instead of d_k, which changed the covariance, the
       eigenvector words and the chip rate of word 0. A core reset only
       restarts the core, which takes the buffer when idle and releases it
       unread.
   * - ``full`` (``clk_sample``, ``rst_sample_n``)
     - ``u_sync_full`` (``clk_core``, core reset), then ``busy`` and the
       sequencer
     - every core edge
     - After a lone ``rst_sample_n`` the core sees ``full`` low two core edges
       later. While the core holds ``busy`` that only lets it release a buffer
       that it has finished. A buffer taken in those two edges is complete,
       since its 512th sample is written at the edge that raises ``full``, and
       its code phase is held (``snap_phase`` above). After a core reset the
       copy restarts at 0 and follows ``full`` again.
   * - ``cap_enable`` (``clk_core``, core reset)
     - ``u_sync_cap_enable`` (``clk_sample``, ``rst_sample_n``), then
       ``smp_ready``, sample acceptance, ``snapshot_open`` and the load of G
       and P
     - every sample edge
     - A core reset clears it, and two sample edges later the sample side
       drops ``smp_ready`` and gives up a partial snapshot. A snapshot that
       completes in those two cycles raises ``full``, and the core takes and
       releases it unread once it leaves reset. ``smp_ready`` combines this
       copy with that of ``busy`` (see `Copies decided together`_).
   * - ``busy`` (``clk_core``, core reset)
     - ``u_sync_busy`` (``clk_sample``, ``rst_sample_n``, reset value 1), then
       ``smp_ready``, ``full`` and ``done``
     - every sample edge
     - The copy restarts at 1, so after a lone ``rst_sample_n`` nothing is
       written until the core is seen idle. A core reset clears ``busy``. If
       the sample side has seen the buffer taken, it has already dropped
       ``full``. If not, ``full`` stays high and the idle core takes and
       releases the buffer. ``smp_ready`` combines this copy with that of
       ``cap_enable`` (see `Copies decided together`_).
   * - capture buffer contents, written through ``write_en`` (``clk_sample``,
       ``rst_sample_n``), ``write_addr`` and ``write_data``
     - data-out registers of port B (``clk_core``, no reset), then the operand
       feed
     - reads only while the core holds ``busy``, after it has taken a full
       buffer
     - A sample is written only after it is accepted, which needs the sample
       side's copy of ``busy`` low, and the 512th at the edge that raises
       ``full``. The copy restarts at 1 after ``rst_sample_n`` and follows
       ``busy`` otherwise, so no write meets a read after either reset. A core
       reset stops the reads.
   * - ``hclk_active`` (HCLK, no reset, samples ``HRESETn``)
     - ``u_sync_hclk_active`` (``clk_core``, core reset), then the core's
       abort
     - every core edge
     - A level, low for at least the two HCLK cycles of ``HRESETn``. The core's
       copy restarts at the value that means the HCLK domain is in reset, so
       after a core reset the core starts nothing until it has seen the HCLK
       domain active.
   * - ``core_reset_req`` (HCLK, cleared synchronously through
       ``hclk_active``)
     - the asynchronous clear of ``u_rst_core`` (``clk_core``) and of
       ``u_rst_core_hclk`` (HCLK)
     - at once
     - The request has no asynchronous clear, so it changes only at HCLK edges
       and lasts at least one HCLK period even when ``HRESETn`` cuts it short
       (DR16). Into ``u_rst_core`` it is bounded by one core period with a hold
       false path, and the release passes the synchronizer. Into
       ``u_rst_core_hclk`` it is timed on HCLK.
   * - output of ``u_rst_core_hclk`` (HCLK, asserted at once by ``rst_core_n``
       or the request)
     - every register of ``u_ahb`` that decides on the core being in reset
       (``HREADYOUT``, ``HRESP``, ``data_start``, ``data_write``,
       ``start_pending``, ``start_req``, RUN, DONE, ABORT, ``irq``, the
       result-word gates) and ``rpt_valid`` of ``u_report`` (HCLK,
       ``HRESETn``), and the master's register that takes CORE_RESET of a
       STATUS read from ``HRDATA``
     - ``core_in_reset``: the request outside scan mode, or the output while
       ``core_reset_seen`` is set
     - Fixed in release 1.3. ``core_reset_seen`` is set at the first HCLK
       edge at which the output is high and cleared at once when it falls, so
       it falls with the release. The assertion reaches these
       registers only through ``core_reset_seen`` or the request register, so
       all of them act on it from the same edge, edge 2 for ``rst_core_n``,
       also when ``rst_core_n`` falls again in the cycle after a release. The
       release comes from the synchronizer at an HCLK edge and ends
       ``core_in_reset`` at once. Release 1.2 used the output directly
       (DR19).

``core_reset_seen`` takes 1 at each HCLK edge and is cleared asynchronously
while the output of ``u_rst_core_hclk`` is low, so its clear is released when a
reset asserts the output between edges. When it resolves that release at its
edge late, the whole slave acts one edge later, so the window moves and does not
split. It has the HCLK period less the slave's logic behind it to settle. The
synchronizer's first stage drives only its second stage. In scan mode the clear
is held off, so that the register shifts.

Copies decided together
~~~~~~~~~~~~~~~~~~~~~~~

Two synchronizers can take one change of their sources at edges one apart, so a
decision that combines their copies can see a state that never existed at the
source. The block has one such decision, in ``smp_ready``, and the other
handshakes decide on one copy at a time.

- ``smp_ready`` needs the copy of ``cap_enable`` high and that of ``busy`` low,
  and a core reset while the core processes a snapshot other than the run's
  last clears both at one edge. When ``u_sync_busy`` takes the fall one sample
  edge before ``u_sync_cap_enable``, the copies show the core idle in a run for
  one cycle. ``smp_ready`` therefore rises only after ``busy`` has been seen
  low at two edges in a row (``busy_before`` of ``u_capture``), which a
  one-edge split cannot give, and a buffer release takes one sample cycle more.
  Without that register the port showed ``smp_ready`` high for one sample
  cycle after the abort, and a sample offered then was accepted and dropped
  (``make ready-probe``).
- The last snapshot's take raises ``busy`` and clears ``cap_enable`` at one
  edge. ``smp_ready`` is already low on ``done`` until the sample side has
  seen ``busy``, so either order of the two copies keeps it low.
- An abort by ``HRESETn`` clears ``cap_enable`` one core cycle before ``busy``,
  and the sample side's copies follow in that order or together.
- On the core side ``full``, ``start_req``, ``res_ack`` and ``hclk_active``
  each drive their own decisions. ``HRESETn`` clears ``start_req`` and
  ``res_ack`` at once and ``hclk_active`` at the next HCLK edge, so the core
  can see the request or the acknowledge low before the abort. A run it then
  begins, or a word it then requests, is aborted and dropped within the clock
  limit (see `Clocks, resets and modes`_).
- On the HCLK side ``start_ack`` and ``res_req`` are decided together with the
  slave's view of the core reset, which reaches the slave first, at edge 1, and
  holds every decision from edge 2 (``core_reset_seen`` above).

Floorplan
---------

The outline is a rectangle of width to height 1.3, sized so that standard cells
and macros fill 56% of the core, counted after scan insertion and before the
clock tree. The figures below were derived from the three-lane netlist at the
floorplan stage of run R10, with every register counted as its scan twin, and
are fixed in the flow's settings at RTL freeze. The floorplan stage stops if a
later netlist would fill more than 60% of the fixed core.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - macro area (2 x 150,649, 4 x 79,720, 2 x 93,181 um2)
     - 806,541 um2
   * - standard-cell area after scan insertion
     - 800,370 um2
   * - core area, (800,370 + 806,541) / 0.56
     - 2,869,484 um2
   * - core, 393 rows of 3.78 um by 1932.00 um
     - 1932.00 x 1485.54 um (2,870,063 um2, width to height 1.3005)
   * - core margin
     - 10.08 um
   * - die
     - 1952.16 x 1505.70 um (2,939,367 um2)

The macros stand in three rows. Every macro carries its signal pins on the edge
at y = 0 of its LEF, so R0 faces them south and MX north, and the floorplan
script takes each orientation from the LEF's pin edge.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros, west to east
     - Orientation
     - Faces
   * - upper
     - ``u_capbuf1``, ``u_cov_re0``, ``u_cov_im0``
     - R0, pins south
     - band A
   * - middle
     - ``u_capbuf0``, ``u_cov_re1``, ``u_cov_im1``
     - MX, pins north
     - band A
   * - accumulator
     - ``u_accmean``, ``u_accsq``
     - R0, pins south
     - band B

Band A, between the upper and middle rows, holds the capture stage at its west
end, the operand feed, the lanes, the covariance read-modify-write path and the
eigenvector registers, so every lane reads both capture buffers and both banks
within the band. The middle row is aligned on its pin faces, and the 28.43 um
pocket behind the shorter covariance macros holds a hard placement blockage.
The middle and accumulator rows, with the 3.78 um gap between their back faces,
form a wall of 342.3 um. Band B, below it, holds the accumulator update, the
peak search, the sequencer, the crossings, the AHB slave and the report stream,
next to the south pins. In the three-lane outline band A is 577.8 um high below
the upper capture buffer and band B 346.9 um, each before the 40 um halos.

The upper and middle rows end 1,539 um from the west core edge and the
accumulator row at 1,579 um, leaving free east ends of about 393 and 353 um.
Signals between the bands pass there. Results move one 32-bit word at a time
and lane results one lag at a time, so few wires cross. In the placed design of
run R10, 150 nets have pins on both sides of the wall. Facing pin edges keep a
40 um hard halo, and soft blockages cap the 10.08 um gaps between the macros of
a row.

Pins are placed by interface. The sample bus is on the west edge, facing the
channelizer. The AHB-Lite slave, interrupt, report stream, core clock and reset,
and scan are on the south edge.

Signals route on Metal2 to Metal5. The power grid has Metal1 rails, Metal5
straps of 2.2 um at a 20 um pitch over the macros, joined to their vertical
Metal4 supply pins, and vertical TopMetal1 straps of 2.2 um at a 75.6 um pitch,
which carry the block's supply pins. TopMetal2 belongs to the chip grid and is
not drawn. The block is one level, so no flat timing across a hierarchy is
needed.

Spare cells
-----------

From release 1.3 the layout carries spare cells for metal-only fixes in later
tape-outs; from release 1.4 they are placed in free sites of the legal placement
and their flops are clocked. The RTL does not name them. Each spare of a cluster
is named ``spare_NN_CELL_K``, where NN is its cluster and CELL the cell's
function, and each domain's spare clock gate ``spare_gate_CLOCK``. A metal-only
fix can only rewire cells that are already there, and the fixes that such a
block needs are almost all in control logic: a changed condition, a term added
to an enable or a clear, a held value, a missing or late register. Each cluster
therefore holds the same mix.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
     - Width (um)
   * - ``sg13g2_inv_1``
     - 4
     - polarity, a condition negated
     - 4 x 1.44
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - a term added to a condition
     - 4 x 1.92
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2 each
     - a term added to an enable, clear or select in one stage
     - 4 x 2.40
   * - ``sg13g2_mux2_1``
     - 1
     - a select, or a register that holds its value
     - 4.80
   * - ``sg13g2_xor2_1``
     - 1
     - a compare or a toggle
     - 3.84
   * - ``sg13g2_buf_2``
     - 1
     - a long or heavily loaded wire
     - 2.40
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a missing register, with reset, on its domain's clock
     - 16.80
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 2, 3
     - hold every input
     - 5 x 1.92

The flop is the reset scan flop of the chains, so a spare register joins a reset
domain as the others do. Its data, scan input and scan enable are tied low and
its reset is tied asserted, so its output is 0, and it is on no chain. The
gates' 30 inputs are tied high and low in turn. With the flop's four, the
library's fanout of 8 gives two tie-high and three tie-low cells. A cluster of
21 cells is 60.48 um of row and 228.6 um2.

Clocking. Each spare flop is clocked by the domain of the registers that its
cluster serves, so that a fix that needs a register finds one on the right
clock: a cluster at the control registers takes the clock of most of the
control registers that have it as their nearest cluster, and the grid's clusters
take ``clk_core``. In release 1.4's layout that gives 40 flops on
``clk_core``, 5 on ``HCLK`` and 4 on ``clk_sample``. In each domain the spare
flops hang below one spare clock gate (``sg13g2_slgcp_1``, 8.16 um, with its
own tie-low cell). The gate stands beside the domain's clock port and takes the
port's net, ahead of the domain's own gates; its enable is tied low and its test
enable is on ``scan_en``. In the workload the gate is closed, so the spare flops
and their tree draw no clock power; in shift it is open and they take the shift
clock like every register. A metal-only fix that uses a spare flop either ties
its domain's gate enable high, a change of one tie connection, or moves the
flop's clock pin onto a leaf of the domain's tree beside it, as the
``smp_ready`` fix does (below).

The sign-off command's timer, like OpenSTA, propagates the clock through the
closed gate, so every spare flop's clock pin is clocked in both modes and the
command's constrained check judges them like any register. The layout tool's own
timer stops the clock at a gate whose enable and test enable are both constant
0, as the spare gates' are in the workload mode. The flow's endpoint check
therefore runs in OpenSTA, and the flow's clock records, tree figures and
hand-off clock arrival leave the spare flops out in that mode, by name, and fail
on any other register without a clock.

The domains' clock trees are built with the spare gates' and flops' clock pins
off their nets, so the spares are not their sinks. They still shape them: the
tree builder puts its cells in legal places clear of placed cells, and the
spares occupy free sites (run R41). Each gate then gets a tree of its own to its
flops, which is not balanced against the domain's registers, since no data path
reaches a spare flop; a fix that puts a spare flop on a data path times it where
it stands. A spare tree only has to meet the slew and capacitance limits, so it
is built from buffers up to ``sg13g2_buf_4``, and a spare flop far from its leaf
gets an ``sg13g2_buf_2`` beside it. In release 1.4's layout these trees hold 48
buffers (631 um2); built like the domains' trees, with cells up to
``sg13g2_buf_16`` and ``sg13g2_buf_8`` far-sink buffers, they held 51 (1,591
um2, runs R35 and R41). The first layout with clocked spares let the tree take
each gate as a sink: the gate landed on a leaf, the tree balanced every
``clk_core`` register against its branch to flops across the die, and that cost
two tree levels, 0.6 ns of insertion and 5,400 um2 of clock buffers.

Placement. The spare stage runs after detailed placement and before the clock
tree. Every placed cell is held in place; each cluster's cells start on its
planned centre and the legalizer takes each, the largest first, to the nearest
free legal sites, with the cluster's tie cells among them. The stage fails if
any cell other than a spare has moved, or if a cell of a cluster lies more than
20 um (the spread) from its centre. Each gate and its tie cell go into free
sites beside the clock port in the same way.

Centres. Clusters are placed where the control and state registers of the
sequencer (``u_core.u_sequencer``), the AHB slave (``u_ahb``), the capture
control (``u_capture``) and the report logic (``u_report``) have landed. The
data words among them (the result words ``u_ahb.g_result``, ``res_data``, the
capture port and write data, ``rpt_data``) are left out, which leaves 242
registers. Reach is measured from each such register to the farthest cell of
its nearest cluster and must be at most 100 um, so that a fix needs no long new
wire. A cluster spread over free sites on one side moves its cells' middle by
about 8 um, so the centres are planned to 100 um less the spread (20 um) and
less the most that a control register moved after the spare stage in release
1.3's runs (2.2 um, legalization and repair): 77.8 um. Each centre goes on the
register with the most uncovered registers within that radius, until every
register is covered. The lanes and the accumulator update get a sparse grid
over the area that their cells span; a grid point with a cluster within half a
pitch gets none, and so does a grid square that holds none of their cells, such
as one over a macro. The cluster count stays release 1.3's 49: the grid takes
the clusters that the control registers leave, at the pitch nearest to 150 um
that gives their number. A grid centre goes on the served cell nearest to its
square's middle that has three times a cluster's area free within 15 um, or
else on the one of the 40 nearest with the most room, so that the cluster fits
within its spread among dense lane logic. Release 1.4's layout gives these
figures (``make spare-report``, runs R42, R48 and R54).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - clusters at the control registers
     - 18, every register within 89.3 um of the farthest cell of its nearest
       cluster
   * - clusters on the grid
     - 31, at a pitch of 153 um
   * - cluster spread
     - every cell within 19.6 um of its cluster's centre
   * - spare cells
     - 49 x 21 = 1,029 in clusters, of them 49 flops, and 3 gates with 3 tie
       cells: 1,035
   * - spare cell area
     - 49 x 228.6 + 3 x 38.1 = 11,316 um2
   * - taken by the ``smp_ready`` fix
     - the flop, an inverter and a NOR2 of cluster 01 (76 um2), which leaves
       1,032 spares and 48 spare flops (40 on ``clk_core``, 5 on ``HCLK``, 3 on
       ``clk_sample``)
   * - share of the synthesized cell area (670,941 um2)
     - 1.69%
   * - share of the final cell area (877,224 um2, spares included)
     - 1.29%

Holds. The spare stage fixes the spares in place and marks the logic cells, tie
cells and tie nets as not to be touched. The flops and the gates are marked only
after the clock trees are built, once each flop's clock pin is seen on a leaf
below its domain's gate and each gate's clock pin on its port's net, since the
tree stage takes their clock pins off the nets and puts them back (DR23).
Repair, resizing and routing then never resize, buffer or remove a spare.
``make spare-report`` lists every spare with its master, place, cluster and the
cluster's spread, clock domain (flops and gates) and nearest control register;
it checks each spare flop's clock pin below its domain's gate with a tree cell
between, each gate on its clock port's net, and the reach; and it fails if the
count, masters, places or tie nets of the spares differ at any stage from the
spare stage to fill. The spares' area is counted apart from the synthesized
cells. The spare flops belong to no chain, so the floorplan and scan check and
the scan shift check count ``spare_*`` apart as unchained by name, and fail on
any other unchained flop; the endpoint check counts the spare flops like every
register.

Fix in metal. The ``smp_ready`` fix (see `Copies decided together`_) is made
on release 1.4's filled layout by the ECO stage (``flow/eco.tcl``), with spare
cells and new wires only. The layout's netlist comes from the RTL without the
fix (``eco/smp_ready.patch`` taken out), so the base layers are release 1.4's.
The stage takes the ``clk_sample`` spare flop nearest to
``u_capture.smp_ready`` as ``busy_before``, and an inverter and a NOR2 of the
same cluster for the new term:

.. list-table::
   :header-rows: 1

   * - Spare
     - Pin
     - Net after the fix
   * - flop
     - D, RESET_B, CLK
     - the copy of ``busy`` (``u_sync_busy``), the nearest branch of
       ``smp_ready``'s reset tree with a load to spare, the clock leaf net of
       ``smp_ready``
   * - inverter
     - A
     - the old next state of ``smp_ready``
   * - NOR2
     - A, B, Y
     - the inverter's output, the flop's output, the data input of
       ``smp_ready``

The flop's clock pin leaves the spare tree for the leaf that clocks
``smp_ready``, so both new paths run between registers of one leaf, and the
spare gate keeps its enable tied low. Tying the gate high would have taken a
wire of about 300 um from the nearest tie-high cell to the gate, and left the
new paths between an unbalanced spare tree and the domain's tree. The stage
fails if a net that it touches would drive more than the libraries' 8 pins, if a
new path misses setup or hold on extracted wires, or if a routed net breaks an
antenna rule, since a metal-only change cannot add diodes. In release 1.4's
layout it takes cluster 01, 4.0 um from ``smp_ready``, and routes 12 nets again;
the new paths keep hold slack of 0.211 ns into the flop and 0.195 ns into
``smp_ready`` and setup slack of 5.4 ns and more (run R61). The sign-off
command's frozen check compares the final layout with the filled one, and ``make
spare-report`` lists the taken cells and checks the others as before.

Clock gates and holds
---------------------

A register group that loads in a small share of its clock's cycles is clocked
through ``ifd_clock_gate``. The gate's enable is the group's load condition,
formed in the group's own clock domain, and includes any synchronous clear or
abort that must reach the group. In ``shift`` every gate is held open by
``scan_en``. Nothing that the ports or registers show depends on the gates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Gated registers
   * - lanes
     - 15
     - holding register; operand, partial-product, product and part stages
   * - operand feed
     - 7
     - V0, V1 and their tags; group base; covariance issue state; lag chain
   * - eigen solver
     - 5
     - stored entry, broadcast and previous entry, solve counter, chip-rate
       state, column pipeline
   * - sequencer
     - 1
     - snapshot count
   * - covariance store
     - 12
     - write data, bank addresses, cycle stamps, store magnitude, mantissas,
       stage addresses, data-out registers of the four banks
   * - accumulator
     - 10
     - square datapath, job and group bases, lag, macro address, data-out
       registers of both macros
   * - peak search
     - 6
     - slot ring, last and candidate values, candidate lag, lag, period
   * - capture
     - 2
     - sample index, write address and sample
   * - bus slave
     - 48
     - result words (45 gates), GAIN, RUNCFG, data-phase address

Synchronizers, reset synchronizers, the sources of every crossing and the port
registers are clocked directly. The result words are the one kind of crossing
destination behind a gate. Their gate is enabled by the synchronized result
request and by the word index that the same handshake holds, and that path is
bounded by one core period. The free-running cycle counter, the lane
accumulators and the capture buffers' data-out registers load in most cycles and
stay ungated.

Some datapath registers hold their value in cycles in which nothing downstream
samples it:

- Lane operands load when the lane is valid. Lane 0 also loads in
  ``MODE_CHIP``, because the eigen solver samples its ``product_negative`` while
  it is invalid (see `Chip rate`_). Each later lane stage follows one cycle
  behind.
- The lag chain loads in the lag phase only.
- A macro's data-out register loads in the cycle after a read of that macro.
- The capture buffers' write address and sample load with an accepted sample,
  and the bus slave's data-phase address with a transfer.

Each hold has an assertion in the RTL that no held register is consumed. A
macro's chip, read and write enables are active only in cycles that read or
write it, and its address and write data hold while it is idle. The accumulator
macros' write data is the exception: it comes straight from the square
datapath, which moves while the macros are idle.

Scan
----

The block has full scan with eight chains. Chains 0 to 5 hold ``clk_core``
registers, chain 6 ``clk_sample`` registers and chain 7 ``HCLK`` registers, so
no chain mixes clocks and none needs a lock-up latch. Registers are swapped to
scan registers after the floorplan and stitched by location after the first
global placement. No chain ends on a synchronizer's first stage. The macros are
not in the chains, and their enables are held off while ``scan_en`` is 1.
``scan_out`` is driven low in the RTL and rewired by the flow.
