Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
worked from the requirements and the plan alone. Each row is a fault shown by a
concrete case, the change made in the plan or the specification, and the test or
run that covers it. Every test and run named below passes on the three-lane
design of run R12, and on release 1.1 in run R20. The crossing count of DR2 is 150 nets in the placed design
of run R10 (152 at four lanes, run R3), and global routing has shown no
overflow from run R4 on.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Every macro has its signal pins on the edge at y = 0 of its LEF. The plan
       turned the upper capture buffer to put its pins north and the lower one
       south, so both read ports faced the die edge or the back of the
       accumulator row. The lower row mixed heights of 219.77 um and 191.34 um,
       leaving a 28 um pocket for the placer to fill.
     - high
     - R0 faces the pins south and MX north for every macro, and the floorplan
       script takes the orientation from the LEF's pin edge. The lower row is
       aligned on its pin faces and the pocket holds a hard blockage.
     - floorplan check in CI (orientation from the LEF pin edge, seen to fail
       on a flipped macro) and the placed layout picture
   * - DR2
     - The plan moved the results from band A to band B in parallel (about
       1,430 wires for the eigenvector and lane results) through the only
       passage at the east end, which has about 600 usable tracks. Global
       routing overflows by construction.
     - high
     - Results move as one 32-bit word at a time over a request and
       acknowledge handshake, lane results one lag at a time. About 200 wires
       cross.
     - crossing wire count in the floorplan section of the specification, and
       global-route overflow of the first routed run
   * - DR3
     - The next capture starts only when the buffers are released, so the
       sustained period was 36,864 cycles plus the capture, while a lane-busy
       counter would have reported 36,864.
     - medium
     - All-masked cycles are skipped (lag phase 24,704 cycles with four lanes),
       and the period is measured at the ports between the first samples of a
       gap-free stream.
     - workload run, goal ``snapshot_lane_cycles`` (snapshot period times
       ``LANES``) against 147,456
   * - DR4
     - Snapshot-done and buffer-release were toggles with each end on its own
       reset. A lone sample reset raised ``smp_ready`` while the core still read
       the buffer, and a lone core reset during an odd snapshot left
       ``smp_ready`` low for good.
     - high
     - Four-phase level handshake between ``full`` and ``busy``, the sample
       side's copy of ``busy`` resetting to 1, and an idle core releasing any
       full buffer.
     - testbench runs with each reset alone in mid-traffic and swept over the
       handshake cycles, from a random start state
   * - DR5
     - The gain lived on HCLK but was loaded in the sample domain on a
       core-domain toggle. A GAIN write near the load edge could tear, and the
       first snapshot of a run used the old gain.
     - high
     - The core copies the run parameters at START, and the sample side loads
       the gain from the core's copy when it sees the capture enable rise. A
       write during a run applies at the next START.
     - sign-off crossings check, and a testbench run with GAIN written during a
       run and between runs
   * - DR6
     - With ``HRESETn`` behind a synchronizer the slave stays in reset for two
       HCLK edges after release, and the first two transfers complete OKAY and
       are lost.
     - high
     - ``HRESETn`` drives the HCLK registers directly and is timed as an HCLK
       input with recovery and removal checks.
     - testbench run with an AHB write and read in the first cycle after
       ``HRESETn``, and sign-off recovery and removal slack
   * - DR7
     - With three or five lanes the lock-step schedule missed its period,
       lanes past lag 255 or column 31 aliased onto other lags and entries, and
       two read-modify-writes could meet on one bank's port.
     - high
     - All-masked cycles are skipped at every lane count, lanes past lag 255 or
       column 31 are masked, and the writes of a row issue grouped by bank.
     - first synthesis cell count at 3, 4 and 5 lanes, and the testbench and
       model at the chosen count
   * - DR8
     - The sign-off limits held the snapshot period at 36,864 cycles for every
       lane count, while the requirement is 147,456/``LANES``. Three lanes
       (about 39,700 cycles against their bound of 49,152) come nearest the
       planned 30,000 cells, but were rejected against 36,864, so the block was
       closed at four lanes with 43,811 cells and a 3.10 mm2 die (run R7).
     - medium
     - The limit is a goal on the snapshot period times the lane count, at
       most 147,456, from the testbench's figures ``snapshot_cycles`` and
       ``lanes``. ``LANES`` is 3, the outline is derived again at 56%, and the
       block is closed again at 38,238 cells and a 2.94 mm2 die.
     - sign-off goal ``snapshot_lane_cycles`` on the workload run, the outline
       in the floorplan section of the specification, and the sign-off run R11

Second review
-------------

A second reading of the plan found five further cases. The specification was
written after it, so each is settled there and in the reference model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR1
     - Fixed 32-sample windows do not follow the symbol period. With a
       40-sample code the windows of one snapshot start at five code phases, and
       the code phase also moves between snapshots, so the dominant eigenvector
       is not the code and the chip rate is wrong. A model with the same rule
       agrees bit for bit and hides it.
     - high
     - Windows step by the run's symbol period P (32 to 63) and start at the
       same code phase in every snapshot, from a sample-time count kept from
       the run's first snapshot.
     - reference-model test that a 40-sample code gives T = 40 and its chip
       length, and testbench results on cases with P above 32 and nonzero code
       phases
   * - SR2
     - A register write right after START could be copied into the run being
       started, or torn, because the core copied the live registers two or
       three core edges later.
     - high
     - START copies GAIN and RUNCFG into HCLK holding registers that stay
       unchanged until the next START. The core reads only those.
     - testbench run writing GAIN and RUNCFG in the cycle after START
   * - SR3
     - With full and busy in a two-phase order, a core discarding a buffer
       could raise busy for one core cycle, shorter than a sample clock
       period, and the handshake hung.
     - high
     - True four-phase order. The sample side drops ``full`` when it sees
       ``busy``, and the core drops ``busy`` only after its last read and after
       it has seen ``full`` low.
     - testbench runs with the core reset swept over the handshake cycles
   * - SR4
     - A snapshot begun during the solve of one run could be completed after
       the next START and counted in the new run with two gains.
     - high
     - A capture enable replaces the run-active level. It falls when the core
       takes the run's last snapshot, and the sample side then drops
       ``smp_ready`` and discards any partial snapshot.
     - testbench run with a partial snapshot at the end of a run and a new
       START
   * - SR5
     - A new run could overwrite results that the report stream had not yet
       sent, mixing two runs in one report.
     - high
     - The HCLK run flag stays set from START until the last report word is
       accepted. START is answered with ERROR and ignored while it is set.
     - testbench run with long report back-pressure and START during the
       report

Review of the release 1.1 plan
------------------------------

The plan's section on power recovery was reviewed before its RTL was written,
against the requirements, the plan and the released RTL and constraints, for
faults that the power work could bring in at mode changes, resets, aborts,
crossings and scan, and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR9
     - Lane operands held whenever the lane's valid flag is low freeze lane 0
       in the chip-rate pass, where lane 0 is invalid for all 32 columns while
       the eigen solver samples its ``product_negative`` five cycles after each
       rotation. ``chip_changes`` then reads 0 or 31 and report word 0 is
       wrong.
     - high
     - A register holds only in cycles in which nothing downstream samples its
       result, and lane operands load in ``MODE_CHIP``. Each hold has an RTL
       assertion that no held register is consumed while held.
     - chip rate against the model in the testbench's results and workload
       runs; the hold assertions, each failing once on a faulty copy in
       ``make assert-faults`` (``lane_load_without_chip`` is this case)
   * - DR10
     - The plan counted most enabled registers as clocked every cycle, while
       4,676 of the 8,037 flops already sat behind gates, the lanes load by need,
       and about 1,400 flops were left to gate. Gating and holds alone were
       estimated at 39 to 43 mW, no margin on 40 mW.
     - medium
     - A budget by unit and register group, with each measure's saving, comes
       first. The bar is 42.0 mW, aimed at 40. Structural measures follow only
       if the budget shows the bar out of reach, and only within the
       cell-area bar.
     - budget record R16; the power figure of each layout (R17 to R19)
   * - DR11
     - The gating rule (enables from the gated register's own domain, crossing
       destinations never gated) forbids 45 of release 1.0's 53 gates, whose
       result-word enables decode the core's word index on HCLK registers.
       Obeying it adds about 1,440 hold multiplexers.
     - medium
     - The result-word gate is stated as the one allowed gate on a crossing
       destination: enabled by the synchronized request and an index that the
       same handshake holds, on a path bounded by one core period.
     - sign-off crossings and timing checks; the result registers against the
       model in the testbench
   * - DR12
     - A proof of the 1.1 RTL against the 1.0 RTL cannot cover the data holds,
       whose registers differ from 1.0's in idle cycles by design, so those
       changes would rest on the report words alone.
     - medium
     - Two steps. The clock gates come first and are proved equal to release
       1.0, each enable being the old multiplexer's select. The data and macro
       holds follow and rest on their assertions and the testbench.
     - ``make equiv-release`` on the gating step; the assertion faults in CI
   * - DR13
     - With the testbench locked, a mutant that undoes a power measure (an
       enable or hold stuck open) gives release 1.0's function and cannot be
       killed. Three such survivors put the all-modules draw under its bar.
     - medium
     - The draw runs on the 1.1 RTL before the layout. Such a survivor is
       proved equal by ``make mutant-equiv`` and, if the bar then falls short,
       listed as open with that proof.
     - mutant draw on the 1.1 RTL; ``make mutant-equiv``

Review of the release 1.2 plan
------------------------------

The plan's section on the software core reset was reviewed before the patch was
written, against the requirements, the plan and release 1.1's RTL, constraints
and testbench, for faults at the new register's meeting points with START, the
result-word handshake, the other resets, the constraints and the locked bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR14
     - A CORE_RESET write followed at once by START while RUN is 0. START's
       address phase is the write's data phase, so the refusal still sees the
       core out of reset. START gets OKAY and sets RUN, the reset then drops the
       start request, ABORT is set, ``irq`` rises, and no run starts.
     - high
     - START is also refused while a CORE_RESET write is in its data phase and
       while the request is held. An ordering row states it.
     - core_reset run of release 1.2's testbench: START pipelined directly
       behind a CORE_RESET write, idle (``register_start_offsets``) and after a
       report (``register_phases``)
   * - DR15
     - The request register (HCLK) clears ``u_rst_core`` (``clk_core``). With
       no clock groups the path is timed on the nearest HCLK and ``clk_core``
       edges, 0.1 ns apart, and fails recovery. A bound in release 1.1's
       constraints would match nothing there and fail that configuration.
     - high
     - The ECO's modes read their own constraints, which source release 1.1's
       and add a one-period bound and a hold false path from the request
       register to ``u_rst_core``. The register is listed as a reset crossing.
     - ECO sign-off slack, exceptions and crossings checks (R22); release
       1.1's configuration passing on its layout
   * - DR16
     - ``HRESETn`` asserted just after the request rises would clear an
       asynchronously reset request at once, so ``u_rst_core`` would see a
       clear pulse of a fraction of a nanosecond and the core might reset in
       part. No check of the sign-off command or zero-delay simulation shows
       it.
     - medium
     - The request and its count have no asynchronous clear. ``hclk_active``
       clears them synchronously, so every request lasts at least one HCLK
       period.
     - the patch's request register (``eco/rtl.patch``); core_reset run:
       ``HRESETn`` in each HCLK cycle of a request
       (``register_with_bus_reset``); four-state reset simulation of the ECO
       netlist (R23). A clear pulse shorter than one HCLK period cannot show
       in a simulation without delays
   * - DR17
     - A core reset in the HCLK cycle after a result word's synchronized
       request rises. The word and its index read 0 at once while RUN falls
       only at the next edge, so 0 is stored into RESULT 0. The same race is in
       release 1.1 for a lone ``rst_core_n``.
     - medium, a release 1.1 defect
     - A word is stored only while the HCLK side does not see the core in
       reset, for both reset sources.
     - core_reset run: CORE_RESET and ``rst_core_n`` in each HCLK cycle of a
       result-word handshake, with the result registers read back
       (``register_result_sweep``), which fails on release 1.1's RTL (R25)
   * - DR18
     - The bench already has twelve runs, the sign-off command's maximum. The
       bench's cycle stamp restarts only on the ``rst_core_n`` port while the
       design's also restarts on CORE_RESET, and the added cases put the bench
       near its 40 s.
     - high
     - The new cases go into the existing core_reset run, with its time limit
       raised in the ECO's design file. New checks take their own stamp origin
       at each CORE_RESET release, and only the phase cases restart a run in
       full.
     - ECO design and bench checks in CI; the bench time in R23 and R25,
       which is over 40 s on this machine

Review of the release 1.3 plan
------------------------------

The plan for release 1.3 was reviewed before its RTL, flow and testbench
changes. Each row names the change made and what covers it on release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR19
     - ``core_in_reset``, asserted asynchronously by ``rst_core_n`` through
       ``u_rst_core_hclk``, fed the START refusal, ``HREADYOUT``, ``HRESP``,
       the start request, ABORT, ``irq``, the store, DONE, the report start
       and the result-word gates directly. A fall just before the edge that
       ends a START's address phase gives OKAY while RUN stays 0 and neither
       DONE nor ABORT is set. On word 44's store edge the word's gate can close
       while DONE and the report start take 1, so the report sends the
       previous run's RESULT 44.
     - high, in releases 1.0 to 1.2
     - The slave sees the assertion only through ``core_reset_seen``, set at
       the first HCLK edge of the reset and cleared with the release, or
       through the CORE_RESET request. The interface states the one-cycle
       window and its outcomes, and the reset-domain crossing table lists the
       path. The same reading closed two more paths: the snapshot phase and a
       reset asserted again in the cycle after a release.
     - RTL reading against the table (specification, Reset-domain crossings);
       core_reset run: ``rst_core_n`` in the address and data phase of a
       START, in each of 12 cycles behind it and over each result-word
       handshake with word 44, outcomes as stated; ``make sweep-faults``;
       ``make equiv-release`` and ``equiv-release-differences``
   * - DR20
     - A spare scan flop with its inputs tied and no chain fails the floorplan
       and scan check, the scan shift check and the flow's endpoint check, so
       the first landing with spares fails.
     - medium
     - The three checks and the chain listing count ``spare_*`` apart by name
       with the reason and still fail on any other unclocked or unchained flop.
       The sign-off command's constrained check cannot list them, so its items
       are pending as a tool limit and ``make endpoints`` stands in.
     - ``make spare-faults`` in CI, each check failing on a spare flop renamed
       as a design flop; the placed layout through the early run and the
       equivalence, rtl and structure checks (R27)
   * - DR21
     - Bench time follows simulated time (29.6 s for 29.2 ms in R20). Release
       1.2's bench simulates 39.8 ms, and the peak case and new sweeps would
       bring it to about 43 ms, so 40 s cannot be met.
     - high
     - A budget of about 36 ms of simulated time, derived in the testbench
       notes. The CORE_RESET phase cases restart into one-snapshot runs
       checked against the model, and the peak case and the new sweeps ride
       inside them.
     - bench time and simulated time measured idle with pinned threads
       (R30): 42.9 ms and 56 to 58 s, missed and pending
   * - DR22
     - The cell-area bar of release 1.2 (870,469 um2) is release 1.1's layout
       plus the ECO's 22 cells. Resynthesis of the same RTL gives another
       netlist, so the bar can fail before any spare is added.
     - medium
     - Release 1.2's RTL is taken through the full flow without spares first,
       and its cell area and power are the reference. The bar is that area plus
       the spares' area.
     - reference run R26 (864,331 um2, 38.31 mW); release 1.3's cell area in
       R31, which misses the bar by 0.9% and is pending

Review of the release 1.4 plan
------------------------------

The plan for release 1.4 was reviewed before its flow and check changes. Each
row names the change made and what covers it on release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR23
     - The spare stage connects each spare flop's clock pin and marks the whole
       cluster against change, as release 1.3's stage does. The tree must then
       move those pins onto leaves, which the layout tool refuses on a marked
       cell, so the run stops at the tree or the far-sink buffering, or leaves
       the flops on an unbuffered net across the die.
     - high
     - The spare stage marks logic cells, tie cells and tie nets only. The
       flops are marked after the trees, once each is seen on a leaf below its
       gate. The first run with gates marked at the spare stage stopped in the
       far-sink buffering on a marked gate's clock pin, so the gates
       are marked with the flops, once each is seen on its port's net. The
       spare report checks both on the final layout.
     - the layout runs of R34; ``make spare-report`` on the final layouts of
       R35, R42, R48 and R54 (49 flops below their gates, 3 gates on their
       ports)
   * - DR24
     - CI runs the flow through detailed placement, so with the spare stage
       after it CI's netlist and DEF hold no spare, the spare faults change
       nothing, and equivalence and the early run never see a spare. A clocked
       renamed spare no longer fails the endpoint check, whose ``spare_*``
       filter would hide a spare flop whose clock was lost.
     - medium
     - CI runs through the spare stage, and its checks read that stage's
       netlist and DEF. The endpoint check drops the filter, runs on the
       netlist in both modes, and its fault disconnects one spare flop's clock
       pin.
     - CI on a clean clone with an empty HOME, 1,137 s (R36), 968 s (R40;
       CI's own run of the first landing took 1,345 s), 930 s (R45), 523 s
       (R51) and 992 s (R57); ``make spare-faults``, the endpoint check failing with one
       unclocked pin
   * - DR25
     - The area and wire-length bars came from R26, release 1.2's RTL, while
       release 1.4 synthesizes release 1.3's RTL, and full runs of nearly the
       same RTL differ by 5% in wire length.
     - medium
     - A reference run of release 1.3's RTL through release 1.4's flow with the
       spare stage skipped, equal to the release layout up to detailed
       placement; the bars are its area plus the spares' and its wire length
       plus 3%.
     - reference run R33 (868,753 um2, 3.578 m, 38.63 mW), repeated by the
       flow of R41; the release's figures against it in R35, R39, R42 and R44;
       reference run R47 (865,423 um2, 3.576 m, 38.60 mW) of the flow that
       takes hold buffers out after routing (R46), and the release's figures
       against it in R48 and R50; reference run R53 (865,131 um2, 3.575 m,
       38.60 mW) of the flow that sizes drivers for its last limits (R52), and
       the release's figures against it in R54 and R56;
       R38, in which the layout with every spare taken out again equals R33;
       R41's tree probe, in which the spares in their sites change the
       domains' trees
   * - DR26
     - A spare flop held in reset still takes about 2.8 uW of clock-pin power
       at 115 MHz, so 49 ungated spare flops and their buffers take about
       0.2 mW, all of release 1.3's margin under 39.0 mW.
     - medium
     - One spare clock gate a domain, enable tied low, test enable on
       ``scan_en``, closed in the workload and open in shift. The sign-off
       command's timer propagates the clock through it in both modes; the
       layout tool's does not in the workload, so the flow's endpoint check
       runs in OpenSTA.
     - the early run on the first placement with clocked spares (constrained
       19 of 19, R34); the workload power of R35 and R42, where the spares and
       their trees take under 4 uW; constrained 19 of 19 in R48 and R54
   * - DR27
     - Reach was measured to the mean of a compact cluster and planned to
       90 um; a cluster spread 20 um over free sites moves its mean by about
       8 um, so a register can end over 100 um after repair.
     - low
     - Reach is measured to the farthest cell of the nearest cluster, by the
       stage and by the spare report, and the centres are planned to 100 um
       less the spread (20 um) and less the measured register movement
       (2.2 um).
     - the spare stage's own check and ``make spare-report`` on the final
       layouts of R35, R42, R48 and R54 (89.3 um)
