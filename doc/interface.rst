Gorgona-IFD interface
=====================

Gorgona-IFD has three clock domains and four interfaces: the sample bus from
the channelizer, the AHB-Lite slave and its interrupt, the report stream, and
scan. The arithmetic, the result words and the effect of each reset are given in
the Gorgona-IFD specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_sample``
     - in
     - 1
     - 
     - west
     - sample clock, 80 MHz
   * - ``rst_sample_n``
     - in
     - 1
     - async
     - west
     - sample domain reset, active low
   * - ``smp_data``
     - in
     - 24
     - ``clk_sample``
     - west
     - I in 23:12, Q in 11:0, signed
   * - ``smp_valid``
     - in
     - 1
     - ``clk_sample``
     - west
     - sample valid
   * - ``smp_start``
     - in
     - 1
     - ``clk_sample``
     - west
     - first sample of a snapshot
   * - ``smp_ready``
     - out
     - 1
     - ``clk_sample``
     - west
     - block accepts samples
   * - ``clk_core``
     - in
     - 1
     - 
     - south
     - core clock, 115 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``HCLK``
     - in
     - 1
     - 
     - south
     - fabric clock, 50 MHz
   * - ``HRESETn``
     - in
     - 1
     - ``HCLK``
     - south
     - fabric reset, active low, released on an HCLK edge
   * - ``HSEL``, ``HADDR[11:0]``, ``HTRANS[1:0]``, ``HWRITE``, ``HSIZE[2:0]``,
       ``HWDATA[31:0]``, ``HREADY``
     - in
     - 
     - ``HCLK``
     - south
     - AHB-Lite address and data phase
   * - ``HREADYOUT``, ``HRESP``, ``HRDATA[31:0]``
     - out
     - 
     - ``HCLK``
     - south
     - AHB-Lite response
   * - ``irq``
     - out
     - 1
     - ``HCLK``
     - south
     - interrupt, active high level
   * - ``rpt_data``
     - out
     - 32
     - ``HCLK``
     - south
     - report word
   * - ``rpt_valid``
     - out
     - 1
     - ``HCLK``
     - south
     - report word valid
   * - ``rpt_ready``
     - in
     - 1
     - ``HCLK``
     - south
     - receiver accepts the word
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - test mode, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - all
     - south
     - scan shift enable, holds clock gates open and macros disabled
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - per chain
     - south
     - scan chains 0 to 7

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``smp_data``, ``smp_valid``, ``smp_start``
     - ``clk_sample``
     - input delay 5.0 ns
   * - ``smp_ready``
     - ``clk_sample``
     - output delay 5.0 ns
   * - AHB inputs, ``HRESETn``
     - ``HCLK``
     - input delay 9.0 ns
   * - ``HREADYOUT``, ``HRESP``, ``HRDATA``, ``irq``
     - ``HCLK``
     - output delay 10.0 ns
   * - ``rpt_ready``
     - ``HCLK``
     - input delay 3.5 ns
   * - ``rpt_data``, ``rpt_valid``
     - ``HCLK``
     - output delay 4.0 ns
   * - every port in ``shift``
     - its clock at 40 ns
     - 10 ns in and out

Budgets count from the mean clock arrival at the port registers. Every port is
driven by ``sg13g2_buf_4`` and loads 10 fF. In ``func`` every output is driven
from a register, and in ``shift`` every output but ``HRDATA[3]``, which
``rst_core_n`` reaches through logic while ``scan_mode`` bypasses the reset
synchronizers.

Sample bus
----------

A sample is accepted at a ``clk_sample`` edge where ``smp_valid`` and
``smp_ready`` are both high. ``smp_ready`` is a registered output. It is high only
while a run is capturing, the core does not hold the buffers and no complete
snapshot waits for the core. Once 512 samples of a snapshot are accepted,
``smp_ready`` is low from the next cycle until the core has released the buffers.

.. list-table:: Sample bus cases
   :header-rows: 1

   * - Case
     - Outcome
   * - valid sample with ``smp_start`` while ``smp_ready`` is high
     - sample 0 of a new snapshot, code phase latched
   * - valid sample without ``smp_start`` before a snapshot opens
     - dropped
   * - ``smp_start`` in mid-snapshot
     - the snapshot restarts at that sample, with its code phase
   * - ``smp_valid`` low inside a snapshot
     - nothing written, the snapshot waits
   * - sample offered while ``smp_ready`` is low
     - ignored
   * - run ends or core reset while a snapshot is open
     - ``smp_ready`` falls, the partial snapshot is discarded
   * - ``rst_sample_n`` asserted
     - ``smp_ready`` low, partial snapshot discarded
   * - ``rst_sample_n`` asserted after the 512th sample of a snapshot is
       accepted
     - the snapshot is lost and captured again if the assertion comes before
       the first ``clk_core`` edge after the second ``clk_sample`` edge that
       follows the acceptance, and kept if it comes later

AHB-Lite slave
--------------

The slave decodes ``HADDR[11:0]`` when ``HSEL``, ``HTRANS[1]`` and ``HREADY`` are
high. Accesses must be 32 bits wide (``HSIZE`` = 2) and word aligned. Every
access completes with no wait state, except that an ERROR response takes two
cycles (``HREADYOUT`` low then high, ``HRESP`` high in both). While ``HRESETn``
is low, ``HREADYOUT`` is high and ``HRESP`` low. A transfer in the first cycle
after ``HRESETn`` is released is served normally.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x49464401
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x00000004
     - [1] IRQ_EN, [2] RPT_EN
   * - 0x008
     - STATUS
     - RO, W1C
     - 0x00000000
     - [0] RUN, [1] DONE (W1C), [2] ABORT (W1C), [3] CORE_RESET,
       [4] REPORTING
   * - 0x00C
     - GAIN
     - RW
     - 0x00000040
     - [11:0] G
   * - 0x010
     - RUNCFG
     - RW
     - 0x00000000
     - [2:0] NLOG, [12:8] SYMP (P = 32 + SYMP)
   * - 0x014
     - START
     - WO
     - 
     - any write starts a run, reads 0
   * - 0x01C
     - CORE_RESET
     - WO
     - 
     - from release 1.2: any write resets the core domain, reads 0
   * - 0x100 + 4 k
     - RESULT k (k = 0 to 44)
     - RO
     - 0x00000000
     - result word k

Bits outside the listed fields read 0 and ignore writes. Other addresses read 0
and ignore writes, with an OKAY response. Writes to read-only registers are
ignored. This holds for 0x018 in both releases and for 0x01C in release 1.1,
which has no CORE_RESET register. The other registers and their reset values
are the same in both releases. STATUS bits:

- RUN is set by an accepted START. It clears when the last report word is
  accepted, at DONE when RPT_EN was 0 at START, or when the run is aborted.
- DONE is set when result word 44 arrives, and cleared by writing 1 or by START.
- ABORT is set when the core is seen in reset while RUN is set and REPORTING is
  clear, and cleared by writing 1 or by START.
- CORE_RESET is 1 while the HCLK domain sees the core in reset, after
  ``rst_core_n`` (see `Core reset timing`_) or, from release 1.2, a write to
  the CORE_RESET register (see `Core reset register`_).
- REPORTING is 1 while the report stream sends the run's words.

``irq`` is high while IRQ_EN is 1 and DONE or ABORT is 1.

.. list-table:: AHB responses
   :header-rows: 1

   * - Access
     - Response
   * - ``HSIZE`` not 2, or ``HADDR[1:0]`` not 0
     - ERROR. The access has no effect, so a write is ignored, a read returns
       0, and a START behind a refused CORE_RESET or START write is decoded as
       if that write were absent
   * - write to START while RUN is 1
     - ERROR, ignored
   * - write to START while CORE_RESET is 1
     - ERROR, ignored
   * - write to START while a CORE_RESET write is in its data phase or the
       CORE_RESET request is high (from release 1.2)
     - ERROR, ignored
   * - write to CORE_RESET (from release 1.2), whatever the state of the run and
       of the core
     - OKAY
   * - every other access
     - OKAY

Core reset timing
~~~~~~~~~~~~~~~~~

The core domain enters reset as soon as ``rst_core_n`` falls. The slave
registers the assertion at the next HCLK edge and acts on it from the edge
after, at the same edge for every register, so a transfer or a result word that
completes in the HCLK cycle after the fall is still taken. In the tables, edge 1
is the first HCLK rising edge after ``rst_core_n`` falls, and edge n the nth. A
fall within the setup and hold time of that edge can make the next one edge 1,
which moves every event by one edge together. Edge r is the first HCLK rising
edge after ``rst_core_n`` rises.

.. list-table:: ``rst_core_n`` timing
   :header-rows: 1

   * - Event
     - HCLK edge
   * - core domain enters reset
     - at the fall
   * - the slave registers the assertion
     - 1
   * - start request drops. When RUN is 1 and REPORTING is 0, RUN clears and
       ABORT is set
     - 2
   * - last edge at which a result word is stored
     - 1
   * - STATUS read returns CORE_RESET = 1
     - data phase ending at edge 2 to r + 1
   * - START refused with ERROR
     - address phase ending at edge 2 to r + 1
   * - core domain leaves reset
     - second ``clk_core`` edge after the rise
   * - HCLK domain sees the core leave reset
     - r + 1
   * - first START accepted after the reset
     - address phase ending at edge r + 2

.. list-table:: Requests that complete around the fall of ``rst_core_n``
   :header-rows: 1

   * - Request
     - Outcome
   * - START, address phase ending at edge 1
     - OKAY. RUN is set at edge 2 and cleared at edge 3, where ABORT is set.
       The start request is never raised, so the core begins no run
   * - START, address phase ending at edge 0
     - OKAY. RUN is set at edge 1 and cleared at edge 2, where ABORT is set.
       The start request is never raised
   * - START, address phase ending at edge -1 or earlier
     - OKAY. The start request, raised at edge 1 at the latest, drops at
       edge 2, where RUN clears and ABORT is set. A run that the core has
       begun is reset with the core, and a request that it has not yet seen
       never reaches it
   * - result word k whose store edge is edge 1
     - stored, and it is the aborted run's correct word k, because the core
       holds the word and its index through the handshake. For k = 44, DONE is
       set at edge 1 and ABORT is not set. When RPT_EN was 1 at START the
       report starts at edge 1 and RUN stays 1 until its last word is
       accepted, and otherwise RUN clears at edge 1. For k below 44, RUN clears
       and ABORT is set at edge 2
   * - result word whose store edge is edge 2 or later
     - not stored. Every RESULT register keeps its word, and RUN clears and
       ABORT is set at edge 2

``irq`` follows DONE and ABORT as usual. Release 1.2 and earlier act on the
assertion at once. ABORT is set at edge 1, and a START whose address phase ends
at edge 1 is refused, except that a fall within the slave's setup time of edge
1 can give it OKAY without a run. In release 1.2 a word whose store edge is edge
1 is not stored, and the same late fall can close the gate of word 44 while DONE
starts a report that carries the previous run's RESULT 44. Release 1.1 stores
words as the Gorgona-IFD specification gives (Run control).

The outcomes are the same for a fall in the HCLK cycle after the slave has seen
the core leave reset, whether ``rst_core_n`` or a CORE_RESET write held it,
because the slave's register is cleared with the release.

Core reset register
~~~~~~~~~~~~~~~~~~~

Any 32-bit write to CORE_RESET, whatever its data, loads a request register
that holds the core domain in reset. The request is combined with
``rst_core_n`` ahead of both core reset synchronizers, so a write acts as a lone
``rst_core_n``. Apart from RUN and ABORT the write changes no register of the
slave. The request register is an HCLK register and enters the slave's view of
the core reset directly, without the extra register that an assertion by
``rst_core_n`` passes. Release 1.2 has the same timing.

In the table, edge 0 is the HCLK rising edge that ends the write's data phase,
and edge n the nth HCLK rising edge after it.

.. list-table:: CORE_RESET timing
   :header-rows: 1

   * - Event
     - HCLK edge
   * - the request register loads, and the core enters reset just after
     - 0
   * - the start request drops. With RUN 1 and REPORTING 0, RUN clears and
       ABORT is set. No result word is stored from this edge on
     - 1
   * - the request register falls
     - 4
   * - the core leaves reset
     - second ``clk_core`` edge after edge 4
   * - the HCLK side sees the core leave reset
     - 6
   * - a STATUS read returns CORE_RESET = 1
     - data phase ending at edges 1 to 6
   * - START is refused with ERROR
     - address phase ending at edges 0 to 6
   * - the first START is accepted
     - address phase ending at edge 7

The request register and its count have no asynchronous clear. ``HRESETn``
clears them synchronously through ``hclk_active``, the register that samples
``HRESETn`` on HCLK (see the ordering cases below). At power-up the request has
no defined value until ``HRESETn`` has cleared it, which its minimum length
covers. With ``scan_mode`` high the request does not reach the core, so the
tester alone drives the core's reset.

Ordering cases
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - GAIN or RUNCFG write during a run, including the cycle after START
     - the register changes, the run keeps the values copied at START, the new
       values apply at the next START
   * - CTRL write during a run
     - IRQ_EN applies at once, RPT_EN at the next START
   * - START while RUN is 1 (a run or its report in progress)
     - ERROR, the run in progress is unchanged
   * - START pipelined directly behind an accepted START, its address phase in
       the first START's data phase
     - ERROR, ignored. The first START runs
   * - AHB read of RESULT k while the core transfers results
     - each register changes in one HCLK edge, so the read returns either the
       previous run's word or the new one, never a mixture. Which of the two is
       returned is free. Results of a run are complete when DONE is 1
   * - report back-pressure while a new run would finish
     - cannot occur, because START is refused until the report ends
   * - write 1 to DONE or ABORT in the cycle it is set
     - the bit ends set (the set wins)
   * - START while the core is in reset
     - ERROR while CORE_RESET is 1. A START whose address phase ends at the
       first HCLK edge after ``rst_core_n`` falls is still taken and then
       aborted (see `Core reset timing`_)
   * - ``rst_core_n`` in any cycle of a START handshake, from START's address
       phase to the cycle in which the core's acknowledge is seen
     - START keeps its OKAY response, and RUN, ABORT and the start request
       follow `Core reset timing`_. A run that the core has begun is reset
       with the core, and a request that it has not yet seen never reaches it.
       The next START is accepted from edge r + 2 and runs normally
   * - ``rst_core_n`` during a result-word handshake
     - every word whose store edge is edge 1 or earlier is stored, each the
       aborted run's word for its index, and no later one. Every other RESULT
       register keeps its word. When word 44 was stored, DONE is set and the
       run ends normally without ABORT. Otherwise RUN clears and ABORT is set
       at edge 2. Release 1.2 stores no word from the fall on (release 1.1:
       Gorgona-IFD specification, Run control)
   * - read of STATUS while a report word is accepted
     - a read returns the register as it stands in its data phase. A read
       whose data phase ends on the accepting edge returns the value before
       that edge, and one whose address phase ends on it returns the value
       after it

The cases below exist from release 1.2 on. Edge numbers are those of the
CORE_RESET timing table (see `Core reset register`_).

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - CORE_RESET write in any cycle of a START handshake, from START's data
       phase (the write pipelined directly behind START) to the cycle in which
       the core's acknowledge is seen
     - the same in every cycle. START keeps its OKAY response. At edge 1 RUN
       clears, ABORT is set and the start request drops. A run that the core
       has begun is reset with the core, and a request that it has not yet
       seen never reaches it. The next START is accepted from edge 7 and runs
       normally
   * - START pipelined directly behind a CORE_RESET write, its address phase
       in the write's data phase
     - ERROR, and START has no effect. From idle, RUN stays 0 and no ABORT is
       set. START is refused in every cycle up to edge 6
   * - CORE_RESET write during a result-word handshake
     - no word is stored from edge 1 on, so every RESULT register keeps the
       word it holds. A word stored at edge 0 or earlier stays. When word 44
       was among them, DONE is set and the run ends normally without ABORT.
       Otherwise RUN clears and ABORT is set at edge 1
   * - CORE_RESET write during a report
     - the report goes on to its last word, RUN stays 1 until that word is
       accepted, DONE stays 1 and ABORT is not set. CORE_RESET reads 1 as in
       `Core reset register`_
   * - CORE_RESET write while the request is high, or while CORE_RESET is
       already 1 (data phase ending at edge 1 to 6)
     - the count restarts, and the later write becomes edge 0. After a write
       at edge 1 to 4 the core stays in reset without a break. CORE_RESET reads
       1 without a break and ABORT is set once. After a write at edge 5 or 6
       the core's own synchronizer, on the faster clock, can leave reset for a
       few core cycles between the two requests. The core is idle then, and the
       outcome is that of two lone core resets
   * - ``HRESETn`` asserted during a request
     - the request and its count are cleared at the second HCLK edge after the
       assertion, the edge after ``hclk_active`` reads ``HRESETn`` low, unless
       the count has ended first. The request lasts at least one HCLK
       period. The block ends as after ``HRESETn`` and ``rst_core_n``
       together. No request is left after ``HRESETn`` is released, and a
       CORE_RESET write in the first cycle after the release is served
       normally
   * - ``rst_core_n`` during a request, or a CORE_RESET write while
       ``rst_core_n`` is low
     - both hold the core in reset, and it leaves reset two ``clk_core`` edges
       after the later of the two ends. The HCLK domain sees it two HCLK edges
       after that end, and CORE_RESET reads 1 and START is refused until then.
       ABORT is set once. ``rst_core_n`` does not change the request or its
       count
   * - ``rst_sample_n`` together with a request
     - each has its own effect, as ``rst_core_n`` and ``rst_sample_n``
       together. The request, STATUS and the AHB responses do not depend on
       ``rst_sample_n``
   * - CORE_RESET write with ``scan_mode`` high
     - OKAY. The request register loads and counts as in
       `Core reset register`_ but is forced off at the core's reset
       synchronizers, so the core is not reset and CORE_RESET follows
       ``rst_core_n`` alone. START is refused
       while the write is in its data phase and while the request is high
       (address phase ending at edge 0 to 4), and accepted from edge 5

Report stream
-------------

When RPT_EN was 1 at START, the block sends result words 0 to 44 in order.
``rpt_valid`` and ``rpt_data`` are registered. ``rpt_valid`` rises at the HCLK
edge that stores result word 44 and sets DONE, and stays high until word 44 is
accepted. A word is accepted at an HCLK edge where ``rpt_valid`` and
``rpt_ready`` are high. Each accepting edge loads the next word, so a receiver
that holds ``rpt_ready`` high takes a word every cycle. A word holds on
``rpt_data`` until it is accepted, however long ``rpt_ready`` stays low.
``HRESETn`` drops ``rpt_valid`` and ends the report. A core reset does not
affect a report in progress.

Scan
----

In ``shift`` (``scan_mode`` and ``scan_en`` high) chain k shifts from
``scan_in[k]`` to ``scan_out[k]`` on the rising edge of its clock. Chains 0 to 5
shift on ``clk_core``, chain 6 on ``clk_sample`` and chain 7 on ``HCLK``. In
``func`` both scan inputs are 0 and ``scan_out`` is 0. With ``scan_mode`` high
and ``scan_en`` low (capture) the block works as in ``func``, except that each
reset port asserts and releases the registers it clears directly, without a
reset synchronizer, and that a CORE_RESET write does not reset the core. In
capture the bus slave takes ``rst_core_n`` directly, without its synchronizer,
and its extra register holds 1 from the first HCLK edge, so the slave acts on an
assertion one edge earlier than in the ``rst_core_n`` timing table and on the
release at once. STATUS.CORE_RESET on ``HRDATA`` then follows the port between
HCLK edges.
