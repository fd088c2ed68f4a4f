=========================
Gorgona-IFD release notes
=========================

Release 1.4
===========

Release 1.4 is release 1.3 with its spare cells placed and clocked again, so
that the block can be signed off, and with the ``smp_ready`` fix made in metal
on that layout with spare cells. Release 1.3 (commit 78fc647) is not signed off:
its recorded run R31 ended SIGNOFF OPEN and its release run R32 failed the
release bars on the constrained check, which found the 49 spare flops with their
clock tied low, and on the cell-area goal, which the spare clusters missed by
0.9% because they were laid on the global placement on top of placed cells.
Constraints, floorplan, macros, pins, power grid, the spare mix and the cluster
count are release 1.3's, and the RTL is release 1.3's with the ``smp_ready``
fix; the testbench and its cases are unchanged. The base layers are built by the
whole flow from synthesis of the RTL without the fix, and the ECO stage adds the
fix in metal. The first candidate, commit 0fb02a0, ended SIGNOFF OPEN in its
recorded run R35 and SIGNOFF FAIL in its release run R39 (an earlier release
run, R36, was stopped after 51 minutes with no verdict), each with the cell-area
goal, missed by 0.34%, as its one open or failed item. Commit ac39427 builds the
spare flops' clock trees from small buffers (R41). Its recorded run R42 ended
SIGNOFF OPEN with 29 checks passed and the cell-area goal, then missed by 0.18%,
as its one open item, and the release run R44 of commit 85f0cf7 ended SIGNOFF
FAIL on that item alone. Commit 60a9d80 takes out, after routing, the hold
buffers that hold no longer needs (R46). Its recorded run R48 ended SIGNOFF OPEN
with 29 checks passed, every check of the sign-off command passing except the
goals check, whose one open item is the cell-area goal, then missed by 0.11%,
and the release run R50 of commit 79571e2 ended SIGNOFF FAIL on that item alone.
Commit 018a48c repairs the downsizing stage's last limits by sizing drivers
(R52). Its recorded run R54, on commit 52102a5, ended SIGNOFF OPEN with 29
checks passed and the cell-area goal, now missed by 0.09%, as its one open item,
and the release run R56 of commit 15eab2b ended SIGNOFF FAIL on that item alone.
Commit 1b368db adds the ``smp_ready`` fix as a metal-only change on that layout.
Its recorded run R61, on commit 9f9b0ca, ended SIGNOFF OPEN with 30 checks
passed, the frozen check among them, and the same cell-area item, since the fix
adds no cell; the first recorded run of the fix, R59, had failed the electrical
check on the taken flop's reset, one pin over the fanout limit. Release 1.4 is
commit 6699c38. Its release run R63 ended SIGNOFF FAIL with 31 checks passed,
the record check among them, and the pending cell-area goal as the one failed
item. Release 1.4 is not signed off.

Changes
~~~~~~~

- ``smp_ready`` rises only once the sample side has seen ``busy`` low at two
  edges in a row (``busy_before`` of ``u_capture``). A core reset while the
  core processed a snapshot other than the run's last could otherwise raise it
  for one sample cycle after the abort, when the two synchronizers took the
  reset at edges one apart, and a sample offered then was accepted and dropped.
  Each buffer release takes one sample cycle more. ``make ready-probe`` creates
  the split in simulation and fails on the RTL without the fix.
- The fix is made in metal (Gorgona-IFD specification, Spare cells, Fix in
  metal). The layout's netlist comes from the RTL without the fix, which gives
  release 1.4's synthesis and layout byte for byte, and the ECO stage after
  fill takes the ``clk_sample`` spare flop nearest to ``smp_ready``, an
  inverter and a NOR2 of its cluster, moves the flop's clock pin onto the leaf
  of ``smp_ready``, and routes 12 nets again. The sign-off command's frozen
  check holds the base layers, fill and pins to the filled layout. Built by the
  whole flow instead, the fixed RTL gave a layout 24,095 um2 above its own
  reference (R58).
- The sign-off configuration judges ``hclk_active`` as a synchronizer crossing
  into ``u_sync_hclk_active``, with a fault that puts logic ahead of its first
  stage. It had been listed as a reset crossing, with a reason that named no
  existing synchronizer, so the scheme's structure test did not run on it.
- The specification states the allowed clock rates, derived from the abort by
  ``HRESETn``: in ``func`` each clock at or below its listed rate, with the HCLK
  period more than 2.25 ``clk_core`` periods and the ``clk_sample`` period less
  than three HCLK periods.
- Every spare flop is clocked by the domain of the registers its cluster
  serves: 40 on ``clk_core``, 5 on ``HCLK`` and 4 on ``clk_sample``. In each
  domain the spare flops hang below one spare clock gate
  (``sg13g2_slgcp_1``), which stands beside the clock port on the port's net,
  ahead of the domain's own gates, with its enable tied low and its test
  enable on ``scan_en``: closed in the workload, open in shift (DR26). The
  spares and their trees take under 4 uW of the workload power.
- The spare stage runs after detailed placement and before the clock tree.
  Every placed cell stays where it is; each spare goes into free legal sites
  within 20 um of its cluster's planned centre, and the stage fails if any
  other cell moved or a cluster does not fit its spread.
- Reach is measured from each control register to the farthest cell of its
  nearest cluster, at most 100 um, and the centres are planned to 100 um less
  the spread and less the measured register movement (DR27). The cluster count
  stays 49: the grid's pitch follows from it (153 um).
- The domains' clock trees are built with the spares' clock pins off their
  nets; each spare gate then gets a tree of its own to its flops, from buffers
  up to ``sg13g2_buf_4``, with an ``sg13g2_buf_2`` beside a far spare flop (48
  buffers, 631 um2; built like the domains' trees they took 1,591 um2, R41).
  The gates and flops are held against change once the trees have put them in
  place (DR23).
- CI's flow runs through the spare stage, and equivalence, the early run, the
  floorplan and scan check, the pin table check and the spare checks read that
  stage's netlist and DEF (DR24). The flow's endpoint check counts the spare
  flops like every register, runs in OpenSTA, and fails when one spare flop's
  clock pin is cut (``make spare-faults``).
- The sign-off configuration's allowance for the spare flops' undriven clock
  pins is gone, since they are driven now, and the constrained rows have left
  the pending list.
- CI runs the mutant proofs and the layout, fault and probe stages beside the
  bench stage, and leaves the sign-off command's mutant check to ``make bench``
  and ``make signoff``. The serial stages run at a lower priority, and the
  mutant proofs run PDR with and without signal correspondence side by side;
  CI took 968 s (R40), 930 s (R45), 523 s (R51), 992 s (R57) and 413 s
  (R64).
- The downsizing stage after routing first takes out hold buffers with hold
  slack to spare: the hold repairs keep slack in hand beyond the margin, and
  650 of the 902 hold buffers of commit 4d928d3's layout had more hold slack
  than their delay and a floor of 0.08 ns (``make hold-probe``, R46). A buffer
  stays out when hold at its loads keeps the floor (with the macros' wider
  margin) and setup at its driver keeps the stage's stop. Ends that the stage's
  limit repair takes under the margin are repaired again. This took 3,979 um2
  out of the release layout and 3,424 um2 out of the reference.
- The downsizing stage's last limit repair sizes up the drivers of the nets
  over a limit, a drive a round, and calls the layout tool's design repair only
  for limits that sizing leaves. The design repair also buffers nets ahead of
  reset pins against crosstalk, which no limit asks for, and on a layout with
  other spare trees its new buffers took the ``HRESETn`` recovery path to
  -0.356 ns (R52). Sizing took 501 um2 off the release layout and 292 um2 off
  the reference.
- The area and wire-length bars come from the reference run R53, release 1.3's
  RTL through release 1.4's flow with the spare stage skipped, which equals the
  release layout up to the spare stage (DR25). The flow before R52 gave the
  reference R47, and the flow before R46 the reference R33.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.3 (R31)
     - Reference (R53)
     - Release 1.4 (R61)
   * - setup slack, func, slow corner
     - at least +0.30 ns
     - +0.647 ns
     - +0.685 ns
     - +0.642 ns
   * - hold slack, every mode and corner
     - 0 ns
     - +0.077 ns
     - +0.045 ns
     - +0.064 ns
   * - power, workload at typical
     - at most 39.0 mW
     - 38.81 mW
     - 38.60 mW
     - 38.82 mW
   * - cell area
     - at most R53 plus the spares, 876,447 um2
     - 883,157 um2
     - 865,131 um2
     - 877,224 um2, missed
   * - routed wire length
     - at most R53 plus 3%, 3,681,868 um
     - 3.676 m
     - 3,574,630 um
     - 3,672,037 um
   * - standard cells after synthesis, spares apart
     - at most 38,238
     - 36,496
     - 36,496
     - 36,550 for the fixed RTL, 36,496 for the base layers
   * - spare cells
     -
     - 1,029 in 49 clusters, 11,202 um2
     -
     - 1,035: 49 clusters and 3 clock gates, 11,316 um2; 3 taken by the fix
   * - constrained check
     - every register clocked
     - failed on 49 spare flops
     - passed
     - passed, spare flops clocked
   * - DRC, LVS, antennas; the kit's extra DRC rules
     - clean
     - clean; extra rules clean (R29)
     - clean
     - clean; extra rules clean (R62)
   * - coverage, lines and branches
     - 90%
     - 99.7%, 98.2%
     -
     - 99.7%, 98.2%
   * - mutants caught, all modules and control
     - 26 of 30, 14 of 20
     - 28 of 30, 19 of 20
     -
     - 28 of 30, 19 of 20
   * - testbench, twelve runs
     - 40 s
     - 72.1 s, missed
     -
     - 55 s (R61), missed
   * - snapshot, solve, read-modify-write
     - at most 39,902, 8,383, 4 cycles
     - 39,902, 8,383, 4
     - 39,902, 8,383, 4
     - 39,902, 8,383, 4

Known limitations
~~~~~~~~~~~~~~~~~

- Cell area (877,224 um2) misses its goal of 876,447 um2 by 0.09%. The spare
  flops' trees and far-sink buffers take 631 um2, which the goal does not count
  as spares, and the rest is the domains' trees and the repairs after them.
  Spare trees of 127 um2 gave a layout of 878,523 um2 that also missed the
  wire-length goal, and were not taken (R52). The
  tree builder places its cells clear of the cells already placed, so the
  spares in their free sites change the domains' trees, and taking them out
  again brings the trees back (R41); the repairs after another tree differ by
  up to about 3,000 um2 (R38). It is pending, so the recorded runs ended
  SIGNOFF OPEN and the release runs SIGNOFF FAIL on it alone (R35, R39, R42,
  R44, R48, R50, R54, R56, R61).
- Routed wire length meets its goal by 0.27% and workload power by 0.18 mW.
- The flop that the ``smp_ready`` fix took is on no scan chain, like every
  spare flop, so scan neither loads nor observes it. The split that the fix
  closes is shown in RTL simulation only (``make ready-probe``); the layout
  rests on the sign-off command's equivalence and rtl checks against the fixed
  RTL.
- Worst hold is +0.064 ns (R42: +0.107 ns), on a path into an accumulator
  SRAM's data input at the fast corner, once the hold buffers with slack to
  spare are out. The sign-off timer read that path 0.061 ns tighter than the
  flow's extraction in R48.
- The layout tool's design repair took setup under the downsizing stage's
  guard on a probe of the reference with another tree (R41), on a variant of
  the flow with the hold repairs aimed at the margin alone (R46), and on R52's
  trial with other spare trees; each time the stage stopped. The stage now
  sizes drivers for its last limits and calls the design repair only for what
  sizing leaves, which neither R53 nor R54 needed.
- The spare trees are not balanced against the domains' registers; a fix that
  uses a spare flop times it where it stands, and either ties its gate's
  enable high or, as the ``smp_ready`` fix does, moves its clock pin onto a
  leaf of the domain's tree.
- The spare gates are held against change after the clock trees rather than
  at the spare stage, since the far-sink clock buffering may not touch a held
  cell (R34). The spare report finds every spare unchanged at each stage.
- The twelve testbench runs take more than 40 s. They are pending with their
  figures.
- CI leaves the sign-off command's mutant check to ``make bench`` and ``make
  signoff``, since it alone held CI at 24 minutes (R36). CI's own run of the
  work's first landing took 1,345 s; after the mutant proofs got a second
  engine, CI took 968 s on a clean clone here (R40), 930 s on commit ce93274
  (R45), 523 s on commit 79571e2 (R51), 992 s on commit 15eab2b (R57) and
  413 s on release 1.4's commit 6699c38 (R64); why the same stages vary so was
  not looked into.
- The lane-mode survivor of the mutant draw (survivor 26 of release 1.1's draw)
  is neither killed nor proved.

Release 1.3
===========

Release 1.3 is the block's next base-layer release. It holds release 1.2's
function in ``rtl/``, so synthesis of the RTL gives the shipped block and the
CORE_RESET request's constraint stands in the main mode constraints. It closes
the reset-domain crossings into the bus slave and two more found with them, and
it carries spare cells for later metal-only fixes. Ports, registers and
addresses, clocks, modes, macros, the lane count, the outline, the pin shapes
and the pin order are release 1.2's, and the LEF abstract's pins and outline
equal release 1.2's (``make pin-table``). The layout is built by the whole flow
from synthesis. The recorded run R31 and the release run R32 end SIGNOFF OPEN:
every failing item is pending, the constrained check on the spare flops as a
tool limit and the cell-area goal (see below). Release 1.3 is commit 78fc647.

Changes
~~~~~~~

- The result word and its index held by the core for the bus side
  (``res_data``, ``res_index``) have no reset. They are loaded when a word is
  requested and held through its handshake, so a word stored in the HCLK cycle
  after a core reset is the aborted run's correct word. Release 1.2 kept 0 out
  of RESULT 0 only by the order in which two reset paths arrived (DR17).
- The bus slave sees the assertion of a core reset only through an HCLK
  register (``core_reset_seen``), or through the CORE_RESET request, which is an
  HCLK register already. Every register of the slave then takes the same
  decision at each edge. In the HCLK cycle after ``rst_core_n`` falls a START
  is still taken and then aborted, and a result word is still stored
  (Gorgona-IFD interface, Core reset timing). CORE_RESET's timing by HCLK edge
  is unchanged.
- The register is cleared at once when the slave sees the core leave reset, so
  a reset asserted again in the next cycle is also seen through it.
- The snapshot phase (``u_capture.snap_phase``) has no reset, so a lone
  ``rst_sample_n`` between the rise of ``full`` and the core's take of the
  buffer no longer gives that snapshot code phase 0.
- The specification lists every reset-domain crossing with the reason that the
  source's reset cannot corrupt the load (Gorgona-IFD specification,
  Reset-domain crossings). One path stays open (see below).
- The layout carries 49 clusters of spare cells (1,029 cells, 11,202 um2), named
  ``spare_*``, placed by the flow after global placement beside the control
  registers of the sequencer, the bus slave, the capture control and the report
  logic, and on a grid over the lanes and the accumulator (Gorgona-IFD
  specification, Spare cells). ``make spare-report`` lists each with its master,
  place and nearest control register.
- The flow places every signal pin from a table of release 1.2's abstract
  (``flow/pins_release_1_2.txt``). The pin placer of release 1.1's flow would
  have moved the west pins by 4.2 um on the new netlist.
- The request's one-period bound into ``u_rst_core`` and its hold false path
  moved into ``constraints/gorgona_ifd_func.sdc``, and the ECO's constraints,
  configuration, patches and scripts are gone.

Testbench changes
~~~~~~~~~~~~~~~~~

The testbench is release 1.2's (release 1.1's with its CORE_RESET test) with
these changes, described in the testbench notes. No check was removed or
loosened.

- A failed run ends with exit status 1 in both simulators, and every own target
  that runs the bench takes the status as its verdict.
- The lag-255 peak case is the generated case ``lag255`` in ``tests/cases``,
  run inside a restart of the core reset run. ``make peak-probe`` checks that
  it fails survivor 97.
- The cycle stamp's origin follows both core reset sources in the main lines,
  so every run's counters are checked against it.
- The result-word sweeps accept exactly the outcome that the interface states
  for each point, stored or not by its store edge, with STATUS read at every
  edge. Word 44 is swept by ``rst_core_n`` over its whole handshake and by a
  CORE_RESET write around its store edge.
- ``rst_core_n`` falls in the address and the data phase of a START and in each
  of 12 cycles behind it. A START whose address phase ends at the first edge
  after the fall, refused in release 1.2's bench, is now expected to be taken
  and aborted, as release 1.3 specifies.
- The CORE_RESET phase cases restart into one-snapshot runs checked against the
  model, and the peak case and the new sweeps ride inside them.
- ``make sweep-faults`` shows the new sweeps failing on faulty copies of the
  slave.

Defect of releases 1.0 to 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 to 1.2 the slave's view of the core reset, asserted
asynchronously by ``rst_core_n``, fed the START refusal, the response, the
start request, RUN, DONE, ABORT, ``irq``, the store and the result-word gates
directly. A fall of ``rst_core_n`` within the setup time of an HCLK edge could
let these registers decide differently at that edge: a START answered OKAY that
never runs and never sets DONE or ABORT, or DONE with a report that carries the
previous run's RESULT 44 (DR19). A simulation without delays cannot show it,
and no check of the sign-off command judges reset-domain crossings.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.2 (R23)
     - Reference (R26)
     - Release 1.3 (R31)
   * - setup slack, func, slow corner
     - at least +0.30 ns
     - +0.796 ns
     - +0.396 ns
     - +0.647 ns
   * - hold slack, every mode and corner
     - 0 ns
     - +0.069 ns
     - +0.061 ns
     - +0.077 ns
   * - power, workload at typical
     - at most 39.0 mW
     - 38.66 mW
     - 38.31 mW
     - 38.81 mW
   * - cell area
     - at most R26 plus the spares, 875,533 um2
     - 870,469 um2
     - 864,331 um2
     - 883,157 um2, missed
   * - standard cells after synthesis, spares apart
     - at most 38,238
     - 37,337
     - 36,598
     - 36,496
   * - spare cells
     -
     -
     -
     - 1,029 in 49 clusters, 11,202 um2
   * - coverage, lines and branches
     - 90%
     - 99.7%, 98.2%
     -
     - 99.7%, 98.2%
   * - mutants caught, all modules and control
     - 26 of 30, 14 of 20
     - 28 of 30, 18 of 20
     -
     - 28 of 30, 19 of 20
   * - testbench, twelve runs
     - 40 s
     - 47.9 s
     - 48.2 s
     - 72.1 s (46.1 ms simulated), missed
   * - snapshot, solve, read-modify-write
     - at most 39,902, 8,383, 4 cycles
     - 39,902, 8,383, 4
     - 39,902, 8,383, 4
     - 39,902, 8,383, 4

Known limitations
~~~~~~~~~~~~~~~~~

- The sign-off command's constrained check counts the spare flops, whose
  clock is tied low by design, as registers with no clock, and nothing in its
  configuration can list them. Its three items are pending as a tool limit,
  and ``make endpoints`` checks the final layout's endpoints in both modes
  with the spares set apart.
- Cell area (883,157 um2) misses its goal of 875,533 um2 by 0.9%. The spare
  clusters, fixed on the global placement, push the cells they cover aside. It
  is pending with its cause (R28).
- Workload power meets 39.0 mW by 0.19 mW only. An earlier layout of the same
  RTL gave 39.02 mW (R28).
- The twelve testbench runs take more than 40 s of CPU time. They are pending
  with their figures.
- After a core reset during the processing of a snapshot other than the run's
  last, ``smp_ready`` can be high for one sample cycle after the abort. Release
  1.4 fixes it (Gorgona-IFD specification, Reset-domain crossings, Copies
  decided together).
- The lane-mode survivor of the mutant draw (survivor 26 of release 1.1's draw)
  is neither killed nor proved.

Release 1.2
===========

Release 1.2 adds the write-only register CORE_RESET at 0x01C, through which
software stops a run by resetting the core domain exactly as a lone
``rst_core_n`` of the minimum length does. It is an ECO on release 1.1's routed
layout: the RTL, testbench, flow scripts and main sign-off configuration of
release 1.1 are unchanged, so make still rebuilds release 1.1, and release 1.2
is that layout with 22 cells added and 59 nets rerouted. The recorded run R23
gave SIGNOFF PASS for both releases. The release run R24 (``make eco-signoff
ECO_SIGNOFF_ARGS=--release`` from a clean checkout) gave SIGNOFF PASS on 31
checks with the recorded figures. Release 1.2 is commit 0f6e5c7.

Changes
~~~~~~~

- CORE_RESET (0x01C, write-only, reads 0): any 32-bit write holds the core
  domain in reset for 4 HCLK cycles (80 ns). A write while a request is held
  restarts the count. The request joins ``rst_core_n`` ahead of both core reset
  synchronizers, and ``scan_mode`` forces it off. The request and its count
  have no asynchronous clear, so ``HRESETn`` clears them through
  ``hclk_active`` and every request lasts at least one HCLK period.
- START is refused with ERROR while a CORE_RESET write is in its data phase,
  while the request is held and while CORE_RESET in STATUS is 1.
- A result word is stored only while the HCLK side does not see the core in
  reset, for both reset sources.
- ID stays 0x49464401. Ports, pins, outline, clocks, modes, macros and every
  other register are release 1.1's, and the LEF abstract is identical.

Fixed defect of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 a lone ``rst_core_n`` asserted in the HCLK cycle after a result
word's synchronized request rises stores 0 into RESULT 0, because the core's
word and index read 0 at once while RUN falls only at the next HCLK edge. The
specification says that the result registers keep their words. Release 1.2
stores a word only while the core is not seen in reset. The testbench of
release 1.2 shows the defect on release 1.1's RTL (R25).

How it is built
~~~~~~~~~~~~~~~

``eco/rtl.patch`` and ``eco/tb.patch`` are applied to copies of ``rtl/`` and
``tb/`` under ``build/eco/src``. The patched RTL is synthesized with the
unchanged script, and ``make eco-cones`` lists the registers that it adds or
changes against release 1.1's netlist. The ECO stages (``eco/eco_place.tcl``
and ``eco/eco_route.tcl``) take release 1.1's final layout, which
``make eco-start`` keeps aside, add the decode, the request register and its
count, the START refusal and store terms and the reset gates beside what they
connect to, and route only the touched nets. ``make eco`` builds the layout and
the hand-off views into ``build/eco``, and ``make signoff`` signs off both
releases.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1 (R23)
     - Release 1.2 (R23)
   * - cells added, moved
     - at most 100, 0
     -
     - 22, 0
   * - setup slack, func, slow corner
     - at least +0.30 ns
     - +0.794 ns
     - +0.796 ns
   * - hold slack, every mode and corner
     - 0 ns
     - +0.070 ns
     - +0.069 ns
   * - power, workload at typical
     - at most 39.0 mW
     - 38.65 mW
     - 38.66 mW
   * - snapshot, solve, read-modify-write
     - at most 39,902, 8,383, 4 cycles
     - 39,902, 8,383, 4
     - 39,902, 8,383, 4
   * - standard cells after synthesis
     - at most 38,238
     - 36,682
     - 37,337
   * - coverage, lines and branches
     - 90%
     - 99.7%, 98.2%
     - 99.7%, 98.2%
   * - mutants caught, all modules and control
     - 26 of 30, 14 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - scan chain 7
     -
     - 1,551 registers
     - 1,554 registers

Known limitations
~~~~~~~~~~~~~~~~~

- The twelve testbench runs took 47.9 s of CPU time in R23 against the 40 s
  asked for them. The new test adds about 10 s to the core reset run. It is
  listed in ``signoff/pending``.
- For ``rst_core_n`` asserted just before a store edge, the store condition
  relies on the HCLK side's copy of the reset arriving before the core's
  cleared word and index. Asynchronous assertion is not timed, so that race is
  not checked.
- A second CORE_RESET write after the request has fallen starts a new request,
  and the core may leave reset for a few core cycles between the two.
- Release 1.1's limitations stand.


Release 1.1
===========

Release 1.1 of Gorgona-IFD is release 1.0's block with its power cut from
48.7 mW to 38.65 mW on the workload run at the typical corner. Its function,
ports, clocks, modes, macros, lane count, outline and testbench are those of
release 1.0. The release is commit 543f8dc, on which the release run R21 gave
SIGNOFF PASS with nothing open and the figures of the recorded run R20 (commit
5b886c9). The hand-off views are rebuilt from that commit as for release 1.0
(``make signoff``, ``make handoff``).

Changes
~~~~~~~

- 53 clock gates are added to the 53 of release 1.0, on register groups that
  load in under about half of their clock's cycles. Each enable is the select
  of the hold multiplexer that it replaces, and that step was proved equal to
  release 1.0's RTL in the functional mode (``make equiv-release`` on commit
  20fa50e).
- Lane stages, the lag chain, the macros' data-out registers, the capture
  buffers' write port and the bus data-phase address hold in cycles in which
  nothing reads them. Each hold has an RTL assertion that no held register is
  read, and ``make assert-faults`` makes each fail once on a faulty copy.
- The macros' read and write enables are active only with their chip enables.
- Setup repair aims at 0.86 ns, measured as the largest error of the slack
  estimate on the worst paths plus the 0.30 ns guard, and a stage after routing
  sizes down cells with slack to 0.35 ns.
- The specification describes the gates and holds (Clock gates and holds), and
  the integration notes give the power, the gates and the setup guard.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0 (R14)
     - Release 1.1 (R20)
   * - power, workload at typical
     - at most 42.0 mW
     - 48.68 mW, 72,315 nJ
     - 38.65 mW, 57,415 nJ
   * - cell area after layout
     - at most 882,568 um2
     - 882,568 um2
     - 870,086 um2
   * - standard cells after synthesis
     - at most 38,238
     - 38,238
     - 36,682
   * - setup slack, func, slow corner
     - at least +0.30 ns
     - +1.568 ns
     - +0.794 ns
   * - hold slack, every mode and corner
     - 0 ns, 50 ps uncertainty
     - +0.086 ns
     - +0.070 ns
   * - snapshot, solve, read-modify-write
     - at most 39,902, 8,383, 4 cycles
     - 39,902, 8,383, 4
     - 39,902, 8,383, 4
   * - static IR drop
     - 3% per rail
     - 0.083%
     - 0.076%
   * - coverage, lines and branches
     - 90%
     - 99.2%, 98.6%
     - 99.7%, 98.2%
   * - mutants caught, all modules and control
     - 26 of 30, 14 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - clock gates
     -
     - 53
     - 106

The own checks passed on the final netlist and layout: the scan shift through
all eight chains with every gate open, the four-state reset simulation, the
layout figures, the withdrawn-shape check and the hand-off view checks. The
kit's extra DRC rules were run once on the GDS of R20 and are clean.

Known limitations
~~~~~~~~~~~~~~~~~

- Survivor 26 of the mutant draw (release 1.0's survivor 23) is neither killed
  nor proved. Survivor 97 escapes the locked cases and is killed by the peak
  probe, a case of the project's own outside the locked testbench.
- The accumulator macros' write data moves while they are idle.
- The kit's density rules were not run on the block, which carries no metal
  fill.
- The IR-drop figure holds only if the chip feeds TopMetal2 straps every 120 um
  for each rail over the block's TopMetal1 straps.
- The power leaves out glitch power.
- The reference model finds the symbol period for 18 of 50 random seeds at
  four snapshots and -3 dB SNR. No requirement sets a detection rate.

Release 1.0
===========

Release 1.0 of Gorgona-IFD is the three-lane block ``gorgona_ifd`` in IHP
SG13G2 at 115 MHz, with eight SRAM macros of the kit, signed off by the release
run R14 on commit 503945a with nothing open. Its function and interfaces are
given in the specification and the interface specification, and what the chip
must provide in the integration notes.

Contents
~~~~~~~~

The release is the repository at commit 503945a. The hand-off views are not
committed, because they are rebuilt from it: ``make signoff`` builds the block
from synthesis to GDS and the views, and runs the sign-off command and the own
checks, and ``make handoff`` builds and checks the views alone.

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, frozen since commit e80f324
     - ``rtl/``
   * - testbench and reference model
     - ``tb/``, ``model/``, ``tests/cases/``
   * - constraints, functional and shift
     - ``constraints/``
   * - layout flow and settings, outline frozen since commit 96c441e
     - ``flow/``
   * - sign-off configuration and limits
     - ``signoff/``
   * - run table, run records and recorded figures
     - ``runs/``

Hand-off views
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/handoff/``
     - Target
   * - layout
     - ``gorgona_ifd.gds``
     - ``handoff-gds``
   * - abstract
     - ``gorgona_ifd.lef``
     - ``handoff-lef``
   * - netlist
     - ``gorgona_ifd.v``
     - ``handoff-netlist``
   * - parasitics
     - ``gorgona_ifd_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - ``handoff-spef``
   * - timing, functional
     - ``gorgona_ifd_func_slow.lib``, ``_func_typ.lib``, ``_func_fast.lib``
     - ``handoff-liberty``
   * - timing, shift
     - ``gorgona_ifd_shift_slow.lib``, ``_shift_fast.lib``
     - ``handoff-liberty``
   * - constraints
     - ``gorgona_ifd_func_slow.sdc``, ``_func_typ.sdc``, ``_func_fast.sdc``,
       ``_shift_slow.sdc``, ``_shift_fast.sdc``
     - ``handoff-sdc``

``make handoff`` checks every view against the final database and the
interface specification, and ``make handoff-faults`` shows each of those
checks failing on a bad copy of one view. What each check covers is listed in
the integration notes (Hand-off views).

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - setup slack, func, slow corner
     - 0 ns at 8.70 ns
     - +1.568 ns
     - R14
   * - hold slack, every mode and corner
     - 0 ns, 50 ps uncertainty
     - +0.086 ns
     - R14
   * - snapshot period
     - 49,152 cycles
     - 39,902 cycles
     - R14
   * - eigen solve
     - below 10,000 cycles
     - 8,383 cycles
     - R14
   * - covariance read-modify-write
     - 5 cycles
     - 4 cycles
     - R14
   * - static IR drop
     - 3% per rail
     - 0.083%
     - R14
   * - power, workload at typical
     - 
     - 48.7 mW
     - R14
   * - coverage, lines and branches
     - 90%
     - 99.2%, 98.6%
     - R14
   * - mutants caught, all modules and control
     - 26 of 30, 14 of 20
     - 28 of 30, 19 of 20
     - R14
   * - standard cells after synthesis
     - about 30,000 planned, 60,000 at most
     - 38,238
     - R14
   * - die
     - width to height 1.3 at 56%
     - 1952.16 x 1505.70 um
     - R10

DRC, LVS, antennas and routing are clean, and every check of the sign-off
command passed. The kit's extra DRC rules, which a release run leaves out above
10,000 cells, were run on the same GDS in R13 and are clean too. The own checks
passed on the final netlist and layout: the scan shift through all eight
chains, the four-state reset simulation, the layout figures, the withdrawn-shape
check and the hand-off view checks.

Known limitations
~~~~~~~~~~~~~~~~~

- The block has 38,238 standard cells against about 30,000 planned. Three
  lanes are the smallest count that the specification accepts.
- Two mutants of the all-modules draw and one of the control draw survive the
  testbench. Two of them are proved equal to the RTL (``make mutant-equiv``).
  The third (survivor 23, a bit of the lane mode cleared while a run waits for
  its first snapshot) is neither killed nor proved, since its proof ended
  undecided. The record of run R9 gives the state of each.
- The kit's density rules were not run on the block, which carries no metal
  fill. The chip's fill and density check are made on the merged chip layout.
- The IR-drop figure holds only if the chip feeds TopMetal2 straps every 120 um
  for each rail over the block's TopMetal1 straps.
- The reference model finds the symbol period for 18 of 50 random seeds at
  four snapshots and -3 dB SNR. No requirement sets a detection rate.

Changes after release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The block's netlist and layout are those of release 1.0. Later commits changed
the verification and the scripts around it:

- The sequencer carries two assertions of the rule in the specification (Run
  control, Sequencer): no accumulator or covariance job starts while a run
  waits for its first snapshot, and none is under way when it takes that
  snapshot. Synthesis drops them, and the synthesized netlist is byte-identical
  to the release's.
- The testbench aborts a run in its solve by ``HRESETn`` and by ``rst_core_n``
  and starts the next run at once, and its runs are shorter. Coverage and the
  mutant figures are unchanged (run R15).
- The outline is a goal of the locked limits (die area at most 2,939,400 um2),
  which the release layout meets.
- The hand-off and layout-check scripts share their library reads and report
  code. The layout and the views they build are the same as before.
