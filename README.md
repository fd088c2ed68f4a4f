# Gorgona-IFD

Gorgona-IFD is the blind spread-spectrum interferer detector of a satellite
carrier-monitor ASIC. It finds direct-sequence signals below a transponder's
noise floor without knowing their code, and estimates their symbol period and
chip rate. Snapshots of 512 complex samples arrive from the channelizer on a
24-bit bus. Three complex multiply-accumulate lanes form the lagged
autocorrelation and the 32-by-32 covariance of symbol-period windows, which
accumulate over a run in eight SRAMs. A power-iteration eigen solver and a peak
search then give the results, read over an AHB-Lite slave and sent on a 32-bit
report stream.

The block is one flat level, `gorgona_ifd`, in IHP SG13G2 at 115 MHz, with eight
SRAM macros and 36,496 standard cells after synthesis, on a die of 1952.16 x
1505.70 um. Release 1.1 cut the workload power from 48.7 to 38.7 mW with clock
gates, data holds and idle macro enables. Release 1.2 added the software core
reset register CORE_RESET as an ECO on release 1.1's layout. Release 1.3 is the
next base-layer release: release 1.2's function in the RTL, the reset-domain
crossings into the bus slave closed, spare cells for later metal-only fixes, and
a repaired testbench, with release 1.2's pins and outline. Release 1.4 is
release 1.3 with its spare cells placed in free sites after detailed placement
and its spare flops clocked below one spare clock gate a domain, and with one
fix made in metal on that layout with spare cells: `smp_ready` now waits for
`busy` to be seen low at two sample edges, so it can no longer rise for a
cycle after a core reset during processing.

![Routed layout of release 1.4](doc/images/routed.png)

The picture (`make routed-picture`) shows the routed block of release 1.4, the
layout of run R61, with the `smp_ready` fix in metal. The capture buffers and
the covariance banks face band A from above and below, the accumulator row
faces band B, and the sample bus enters from the west.

## Targets and results

No release is signed off. Release 1.4 is commit 6699c38: release 1.3's RTL with
the `smp_ready` fix, on release 1.4's layout with the fix made in metal. Its
release run R63 (`make signoff SIGNOFF_ARGS=--release` on that commit, from a
clean checkout) ended SIGNOFF FAIL: 31 checks passed, the record check among
them, and the one failed item is the pending cell-area goal, since the release
bars admit nothing open. Its figures come from the recorded sign-off run R61
(`make signoff SIGNOFF_ARGS=--record` on commit 9f9b0ca, from a clean checkout),
which ended SIGNOFF OPEN with 30 checks passed. Every check of the command
passed, the frozen, equivalence, rtl, electrical and crossings checks among
them, except the goals check, whose one open item is the pending cell-area goal,
missed by 777 um2 (0.09%) as before, since the fix adds no cell. Release 1.4 is
therefore not signed off. The first recorded run of the fix, R59 on commit
752d9a1, failed the electrical check on one pin over the fanout limit, the taken
flop's reset, which commit 9f9b0ca mended in the ECO stage. Release 1.4's layout
before the fix (commit 15eab2b, R54 OPEN, release run R56 FAIL) and the earlier
candidates ended on the same pending item: 79571e2 (R48, R50, missed by 0.11%),
85f0cf7 (R42, R44, missed by 0.18%) and 0fb02a0 (R35, R39, missed by 0.34%). The
figures in this README come from R61 (commit 9f9b0ca), R63 (commit 6699c38), the
extra DRC run R62 (commit 9f9b0ca) and the reference R53, and the CI figures
from R64 (commit 6699c38). The commits after 6699c38 change only documents and
run records, so the figures hold for the last commit.
Release 1.3 (commit 78fc647, R31 OPEN, R32 FAIL at the release bars on the
spare flops' missing clock and on cell area) is not signed off either. Release
1.1's figures are those of R20, release 1.2's those of R23 and release 1.3's
those of R31.

| Target (specification) | Limit | Release 1.1 (R20) | Release 1.2 (R23) | Release 1.3 (R31) | Release 1.4 (R61) |
| --- | --- | --- | --- | --- | --- |
| Core clock, setup, slow corner, extracted | 8.70 ns, and +0.30 ns kept for the chip's clock arrival | +0.794 ns (func), +17.24 ns (shift) | +0.796 ns (func), +15.93 ns (shift) | +0.647 ns (func), +13.03 ns (shift) | +0.642 ns (func), +13.69 ns (shift) |
| Hold, every mode at slow, typical and fast | 0 ns, 50 ps uncertainty | +0.070 ns | +0.069 ns | +0.077 ns | +0.064 ns |
| Scan shift | 25 MHz, every gate open in shift | met | met; chain 7 at 1,554 registers | met; chain 7 at 1,555 registers, spares off the chains | met; chain 7 at 1,555 registers; the spares and the fix's flop off the chains |
| Power, workload at typical | at most 42.0 mW (1.1), 39.0 mW (1.2 to 1.4) | 38.65 mW (57,415 nJ) | 38.66 mW (57,427 nJ) | 38.81 mW (57,650 nJ) | 38.82 mW (57,662 nJ) |
| Snapshot period, gap-free stream | 147,456/LANES = 49,152 cycles, and no more than 1.0 | 39,902 cycles | 39,902 cycles | 39,902 cycles | 39,902 cycles |
| Eigen solve | below 10,000 cycles, and no more than 1.0 | 8,383 cycles | 8,383 cycles | 8,383 cycles | 8,383 cycles |
| Covariance read-modify-write | 5 cycles, and no more than 1.0 | 4 cycles | 4 cycles | 4 cycles | 4 cycles |
| Standard cells after synthesis | about 30,000 planned (bar 60,000), at most 38,238 | 36,682 | 37,337 (patched RTL) | 36,496, spares apart | 36,550 for the fixed RTL; the layout's 36,496, spares apart |
| Cell area after layout | 1.1: no more than 1.0; 1.3: the reference R26 (864,331 um2) plus the spares; 1.4: the reference R53 (865,131 um2) plus the spares | 870,086 um2 | 870,469 um2 | 883,157 um2 with the spares, missed (`signoff/pending`) | 877,224 um2 with the spares, missed by 0.09% (`signoff/pending`) |
| Routed wire length | 1.4: within 3% of the reference R53 (3,574,630 um) | | | 3.676 m | 3,672,037 um (+2.7%) |
| Spare cells | about 1.5% of cell area | | | 1,029 cells in 49 clusters, 11,202 um2 (1.3%) | 1,035 cells (49 clusters and 3 clock gates), 11,316 um2 (1.3%); 3 taken by the fix |
| Static IR drop | 3% per rail | 0.076% | 0.076% | 0.088% | 0.078% |
| DRC, LVS, antennas, routing | clean | clean; the kit's extra DRC rules clean | clean; extra rules clean (R29) | clean; extra rules clean (R29) | clean; extra rules clean (R62) |
| Coverage | 90% lines and branches | 99.7%, 98.2% | 99.7%, 98.2% | 99.7%, 98.2% | 99.7%, 98.2% |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| Outline and pins | die at most 2,939,400 um2; 1.3, 1.4: release 1.2's pins | die 2,939,367 um2 | the same LEF abstract | the same die, pins and pin order (`make pin-table`) | the same die, pins and pin order (`make pin-table`) |
| Testbench time | the twelve runs within 40 s | 29.6 s | 47.9 s, missed | 72.1 s (46.1 ms simulated), missed (`signoff/pending`) | 55 s (R61) and 83 s (R63), missed (`signoff/pending`) |

The reference run R53 took release 1.3's RTL through release 1.4's flow with
the spare stage skipped (`runs/r53_reference_1_4.rst`). It gave 865,131 um2,
3,574,630 um of routed wire, 38.60 mW and +0.685 ns. Its cell area plus the
spares' area is release 1.4's area goal, and its wire length plus 3% is the
wire-length goal. R47 played that part for the flow before R52 (865,423 um2,
`runs/r47_reference_1_4.rst`), R33 for the flow before R46 (868,753 um2), and
R26 for release 1.3 (`runs/r26_reference_1_2.rst`).

## Release 1.4

- Constraints, floorplan, macros, pins, power grid, the spare mix and the
  cluster count are release 1.3's; `tb/` and `tests/cases/` are unchanged.
  `rtl/` is release 1.3's with the `smp_ready` fix (`eco/smp_ready.patch`):
  `u_capture` holds `busy_before`, the copy of `busy` one sample edge earlier,
  and raises `smp_ready` only when both are low. A core reset while the core
  processed a snapshot other than the run's last cleared `busy` and
  `cap_enable` together, and when the two synchronizers took the fall at edges
  one apart, `smp_ready` rose for one sample cycle after the abort and a sample
  offered then was accepted and dropped (Gorgona-IFD specification,
  Reset-domain crossings, Copies decided together). `make ready-probe`, in CI,
  creates that split in simulation and fails on the RTL without the fix.
- The fix is made in metal on release 1.4's layout. The layout's netlist comes
  from `rtl/` with the fix taken out, which gives release 1.4's synthesis and
  layout byte for byte, and the ECO stage after fill (`flow/eco.tcl`) takes the
  `clk_sample` spare flop nearest to `smp_ready`, an inverter and a NOR2 of its
  cluster, moves the flop's clock pin onto the leaf of `smp_ready`, routes the
  12 touched nets again, and fails on a missed setup or hold of the new paths,
  an antenna fault or a full leaf. The sign-off command's frozen check holds
  the ports, base layers, fill, pins and outline to the filled layout, and its
  equivalence and rtl checks compare the fixed layout with the fixed RTL. The
  fixed RTL through the whole flow gave a layout 24,095 um2 above its own
  reference, so it was not taken (R58).
- The spare stage (`flow/spares.tcl`) runs after detailed placement and before
  the clock tree. It holds every placed cell and puts each spare into free
  legal sites within 20 um of its cluster's planned centre, and fails if any
  other cell moves or a cluster does not fit. Reach is measured from each
  control register to the farthest cell of its nearest cluster (at most
  100 um; 89.3 um on the final layout), and the centres are planned to 100 um
  less the spread and less the measured register movement.
- Each spare flop is clocked by its cluster's domain (40 on `clk_core`, 5 on
  `HCLK`, 4 on `clk_sample`), below one spare clock gate a domain, which stands
  beside the clock port with its enable tied low and its test enable on
  `scan_en`: closed in the workload, open in shift. The domains' trees are
  built with the spares off their nets, and each gate then gets a tree of its
  own from buffers up to `sg13g2_buf_4`, with an `sg13g2_buf_2` beside a far
  spare flop (48 buffers, 631 um2; 1,591 um2 built like the domains' trees,
  R41). Gates and flops are held against change once the trees have placed
  them.
- `make spare-report` lists every spare with its master, place, cluster and
  spread, clock domain and nearest control register, and checks each spare
  flop's clock pin below its domain's gate and each gate on its port's net.
- The downsizing stage after routing first takes out hold buffers with hold
  slack to spare. The hold repairs keep slack in hand beyond the margin, and on
  commit 4d928d3's routed layout 650 of the 902 hold buffers had more hold
  slack than their own delay and a floor of 0.08 ns (`make hold-probe`, R46). A
  buffer stays out when hold at its loads keeps that floor, with the macros'
  wider margin applied, and setup at its driver keeps the stage's stop.
  Otherwise it goes back in its place. Ends that the stage's limit repair takes
  under the margin are repaired again. The stage took 3,979 um2 out of the
  release layout and 3,424 um2 out of the reference. Its last limit repair
  sizes up the drivers of the nets over a limit, a drive a round, and calls the
  layout tool's design repair only for limits that sizing leaves (R52).
- CI's flow runs through the spare stage, and its checks read that stage's
  netlist and DEF. The endpoint check counts every register, the spare flops
  among them, and runs in OpenSTA; `make spare-faults` shows it failing when one
  spare flop's clock pin is cut, and the floorplan and scan check and the scan
  shift check failing on an unchained flop that is not a spare.

![Spare cells on the placed layout](doc/images/spares_placed.png)

The picture (`make spare-picture`, the spare stage's layout of R34) marks the
spare cells in yellow.

## Release 1.3

- `rtl/` is release 1.2's patched RTL with three changes, each closing a
  reset-domain crossing of the specification's table (Gorgona-IFD
  specification, Reset-domain crossings). The result word and its index that
  the core holds for the bus side have no reset, so a word stored in the cycle
  after a core reset is the correct one. The bus slave sees a core reset's
  assertion only through an HCLK register, set at the first edge of the reset
  and cleared with the release, so all its registers decide alike at each edge
  (DR19). The snapshot phase has no reset, so a lone sample reset cannot take a
  complete buffer's code phase away from the core.
- `make equiv-release` proves `rtl/` equal to release 1.2's RTL (commit 0f6e5c7
  with its CORE_RESET patch) with those changes applied
  (`tests/own/release_1_3_differences.patch`). `make
  equiv-release-differences` compares them without the changes and finds only
  the 44 clear pins of the unreset registers and the new register, whose
  downstream points rest on the testbench's reset sweeps.
- Spare cells (`flow/spares.tcl`): 49 clusters of 21 cells (inverters, NAND2,
  NOR2, AOI21, OAI21, MUX2, XOR2, a buffer, a scan flop with reset and their
  tie cells), placed after global placement within 100 um of every control
  register of the sequencer, the bus slave, the capture control and the report
  logic, and on a 150 um grid over the lanes and the accumulator. `make
  spare-report` lists each with its master, place and nearest control register.
  The floorplan and scan check, the scan shift check and the flow's endpoint
  check set `spare_*` apart by name and fail on any other unclocked or unchained
  flop (`make spare-faults`).
- The flow places every signal pin from the table of release 1.2's abstract
  (`flow/pins_release_1_2.txt`, written by `scripts/pin_table.py`), and `make
  pin-table` and CI's `make pin-table-placed` compare the abstract with it.
- The testbench's changes are listed in the release notes (`doc/release.rst`)
  and described in the testbench notes (`doc/testbench.rst`).

## Open points

- Cell area (877,224 um2) misses its goal of 876,447 um2, the reference R53's
  area plus the spares', by 0.09% (777 um2). The spare flops' trees and far-sink
  buffers take 631 um2, which the goal does not count as spares (1,591 um2
  before R41). Spare trees of 127 um2 gave a layout of 878,523 um2 that missed
  the wire-length goal too, so they were not taken (R52). The rest is the
  domains' trees and the repairs after them. The tree builder puts its cells in
  legal places clear of the cells already placed, so the spares in their free
  sites change the domains' trees even with their clock pins off the nets. On
  one saved placement, the spares changed the `clk_core` tree from 1,098 to
  1,108 buffers, and taking them out brought it back (`make tree-probe`, R41).
  The repairs after another tree differ by up to about 3,000 um2 (R38). The goal
  is pending, so `make signoff` ends SIGNOFF OPEN and the release bars fail on
  it alone.
- Routed wire length (3,672,037 um) meets its goal of 3,681,868 um with 0.27%
  to spare, and workload power (38.82 mW) meets its 39.0 mW with 0.18 mW.
  Layouts that differed only in the spare trees' buffers missed the
  wire-length goal (R34, R52).
- Worst hold fell from +0.107 ns (R42) to +0.064 ns, on a path into an
  accumulator SRAM's data input at the fast corner, once the hold buffers with
  slack to spare were out. On that path the sign-off timer read 0.065 ns in R48
  where the flow's extraction read 0.126 ns. The flow's repairs keep 0.1 ns of
  hold into the macros, against 0.05 ns elsewhere.
- The layout tool's design repair, which the downsizing stage ran for its last
  limits, took setup under the stage's guard three times, since it also
  buffers the nets ahead of reset pins against crosstalk: on R41's probe of the
  reference (+0.379 to -0.479 ns), on R46's variant with the hold repairs aimed
  at the margin alone (31 buffers on the `HRESETn` reset tree, a recovery path
  at -1.223 ns), and in the flow itself on R52's trial with other spare trees
  (the `HRESETn` recovery path at -0.356 ns). Each time the stage stopped, as
  its check requires. Since commit 018a48c the stage sizes up the drivers of
  the nets over a limit and calls the design repair only for limits that
  sizing leaves; neither layout of R53 and R54 needed it.
- The spare trees are not balanced against their domains' registers. A fix
  that puts a spare flop on a data path must time it where it stands, and
  either tie its domain's gate enable high or, as the `smp_ready` fix does,
  move its clock pin onto a leaf of the domain's tree.
- The layout tool's own timer stops a clock at a gate whose enable is tied
  low, so in the workload mode it sees the spare flops unclocked. The flow's
  endpoint check therefore runs in OpenSTA, which propagates the clock as the
  sign-off command does, and the flow's clock records leave out by name only
  the spare flops with no arrival in that timer.
- The spare gates are held against change after the clock trees, with the
  flops, and not at the spare stage: the far-sink clock buffering may not
  touch a cell so held, and stopped on a gate's clock pin when the gates were
  held at the spare stage (R34). Nothing moves, resizes or removes them in
  between; the spare report checks every spare at each stage.
- CI no longer runs the sign-off command's mutant check, which alone took 24
  minutes there (R36); `make bench` and `make signoff` run it. CI's own run of
  the previous landing took 1,345 s, over 20 minutes, where 1,137 s had been
  measured here; with the mutant proofs' second engine CI took 968 s here (R40),
  CI's own run of the last landing 1,010 s, 930 s here on commit ce93274 (R45),
  CI's own run of the landing after it 898 s, and 523 s here on commit 79571e2
  (R51), CI's own run of the landing after that 593 s, 992 s here on commit
  15eab2b (R57), CI's own run of the last landing 888 s, and 413 s here on
  commit 6699c38 (R64); why the same stages vary so on this machine was not
  looked into. Its bench stage, which the sign-off command builds, is the long
  pole, at 7 to 17 minutes.
- The twelve testbench runs took 55 s in all in R61 against 40 s, beside the
  extra DRC run, and 83 s in R63 with nothing else running (112 s in R54, 93 s
  in R48, 119 s in R42, each beside other runs), and 72.1 s in R31 (46.1 ms
  simulated against the 36 ms budget; `runs/r30_bench_1_3.rst`). Each
  result-word sweep point that aborts its run needs a one-snapshot run of its
  own (9.7 ms in all), the sample reset sweep needs a two-snapshot run a point
  (3.2 ms), and no check was dropped to fit. It is pending.
- The flop that the `smp_ready` fix took (`busy_before`) is on no scan chain,
  like every spare flop, so scan neither loads nor observes it, and the new
  term of `smp_ready` is not covered by a scan test.
- The split of the two synchronizers is shown only in RTL simulation (`make
  ready-probe`). The fixed layout rests on the sign-off command's equivalence
  and rtl checks against the fixed RTL, and on the testbench's runs on the
  final netlist, which cannot create the split.
- The ECO stage picks its spares, the reset branch and the clock leaf by rule
  on release 1.4's layout. On another base layout it runs the same rules and
  stops on a missed limit or timing of the new paths, but its choices would
  need reading again.
- The clock limit of the specification (in `func`, an HCLK period of more
  than 2.25 `clk_core` periods and a `clk_sample` period of less than three
  HCLK periods) is met by the listed rates, the first with 2% to spare. It is
  derived for the worst phases of the asynchronous clocks, which no simulation
  sweeps; at the listed rates the runs of R60 left 2 to 3 core cycles between
  the last stray job and the wait for the first snapshot.
- The lane-mode survivor of the mutant draw (survivor 26 of release 1.1's
  draw), which clears a bit of the lane mode while a run waits for its first
  snapshot, is neither killed nor proved. Its proof
  by `make mutant-equiv` ended undecided after 40 minutes, and again with both
  of its engines after 2,400 s (R40), and the restart probe
  finds the lanes empty 4 cycles before the mode changes at the specified
  clocks.
- The block has 36,496 cells against about 30,000 planned (bar 60,000), at the
  smallest lane count that the specification accepts.
- The accumulator macros' write data moves while they are idle, because it is
  taken straight from the square datapath.
- At N = 4 and -3 dB SNR the reference model finds the symbol period for 18 of
  50 random seeds. The committed case uses one fixed seed, and no requirement
  sets a detection rate.
- The kit's density rules were not run on the block. Without fill it fails them
  by construction, and the chip fills on the merged layout (integration notes,
  Metal fill and density).
- The IR-drop figure rests on the chip feeding TopMetal2 straps every 120 um
  for each rail, as the integration notes require.
- The power figures leave out glitch power, since the activity comes from a
  simulation without cell delays.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's checks and the sign-off command's lock, design,
testbench and coverage checks. Beside these run the proofs of the mutant
survivors and, one after the other, the flow from the base layers' synthesis
through the spare stage with the endpoint check on that stage's netlist, the
floorplan, scan, feed-point and withdrawn-macro checks, the spare checks (a
renamed spare flop, a moved spare, a spare flop's clock pin cut), the pin table
of the placed abstract with a moved pin, the equivalence check of the placed
netlist against the base layers' RTL, the early sign-off run, the RTL assertions
on faulty copies of the RTL, the restart probe, the `smp_ready` split probe, the
peak case on mutant 97 and the reset sweeps on faulty copies of the slave. Those
serial stages run at a lower priority, since they end well before the bench
stage. The mutant proofs run two engines side by side and take the first
verdict. CI prints when each stage ended and ends with a count of passed and
failed stages. The sign-off command's mutant check is left to `make bench` and
`make signoff`: its simulator build and runs took 24 minutes in a CI run of
their own (R36), over CI's 20. CI as committed took 413 s on a clean clone with
an empty HOME, the bench stage its longest (R64; 992 s in R57, 523 s in R51).

`make signoff` synthesizes `rtl/` for the sign-off command's comparison and the
base layers' RTL for the layout, rebuilds the block through the metal-only fix
to GDS and the hand-off views, runs the sign-off command in full and then the
own checks on the final layout (scan shift through all chains, four-state reset
simulation, layout figures, withdrawn shape, endpoints with every register
counted, the spare report and the pin table), 35 to 40 minutes on 8 threads (R33
took 38 beside other runs, R54 73 beside the reference run and the extra DRC
run, R61 35 beside the extra DRC run). `make handoff` builds the views into
`build/handoff`, `make drc-extra` runs the kit's extra DRC rules (about two
hours beside other runs in R55, 31 minutes in R62), and `make picture`,
`routed-picture` and `spare-picture` redraw the pictures in `doc/images/`.

Earlier releases are rebuilt from their commits in a clean checkout: release
1.2 with `git checkout 0f6e5c7` and `make eco-signoff` (release 1.1's layout,
then the ECO), release 1.1 with `git checkout 543f8dc` and `make signoff`, and
release 1.0 with `git checkout 503945a` and `make signoff`.

`make duty` and `make budget` give the workload power by unit and register
group from a sign-off run, `make slack-drift` the estimate error behind the
setup repair target, and `make clock-records` the clock gates, levels,
insertion and skew of the tree. `make spare-drop` and `make tree-probe` repeat
the trials of R38 and R41 on the spares and the clock tree, and `make
hold-probe` counts the hold buffers with hold slack to spare on a routed layout
(R46). `make scan-chains` prints each chain's ports, length and clock.

Besides the tools that `tools/` names (synthesis, layout, simulation and
equivalence, with their versions and the steps each runs), the project needs the
`signoff` command, which is the project's sign-off, OpenROAD and KLayout,
Python 3.11 with pytest, and the IHP SG13G2 kit under `$PDK_ROOT` with its
OpenROAD platform under `$FLOW_HOME`.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, testbench notes, design review, release notes |
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | the RTL change that the metal-only fix carries; taken out of `rtl/`, it gives the base layers' RTL |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases; `tests/own/` faulty copies, mutants, probes and release 1.3's listed differences |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | stage scripts and settings of the layout flow, the spare stage, release 1.2's pin table, hand-off view scripts |
| `scripts/` | kit views and the own checks |
| `tools/` | tool commands, synthesis script, tool notes |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `runs/` | table of runs, a record of each run that decided something, sign-off figures |
