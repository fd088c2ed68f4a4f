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
SRAM macros and 36,682 standard cells after synthesis, on a die of 1952.16 x
1505.70 um. Release 1.1 is release 1.0's function with 106 clock gates, data
holds and idle macro enables, which bring the workload power from 48.7 to
38.7 mW. Release 1.2 adds the software core reset register CORE_RESET as an ECO
of 22 cells on release 1.1's routed layout.

![Routed layout](doc/images/routed.png)

The picture shows the routed block of run R20. The capture buffers and the
covariance banks face band A from above and below, the accumulator row faces
band B, and the sample bus enters from the west.

## Targets and results

Release 1.1's figures come from the recorded sign-off run R20 (`make signoff
SIGNOFF_ARGS=--record` on commit 5b886c9, from a clean checkout), which gave
SIGNOFF PASS, and the release run R21 on commit 543f8dc gave SIGNOFF PASS with
nothing open and the same figures. Release 1.2's come from the recorded run R23
(`make signoff SIGNOFF_ARGS=--record` on commit b45d19e, from a clean
checkout), which gave SIGNOFF PASS for both releases and the same release 1.1
figures as R20. The release run R24 (`make eco-signoff
ECO_SIGNOFF_ARGS=--release` on commit 0f6e5c7, from a clean checkout) gave
SIGNOFF PASS on 31 checks with the recorded figures. Release 1.2 is commit
0f6e5c7, and later commits add records and documents only.

| Target (specification) | Limit | Release 1.0 (R14) | Release 1.1 (R20) | Release 1.2 (R23) |
| --- | --- | --- | --- | --- |
| Core clock, setup, slow corner, extracted | 8.70 ns, and +0.30 ns kept for the chip's clock arrival | +1.568 ns | +0.794 ns (func), +17.24 ns (shift) | +0.796 ns (func), +15.93 ns (shift) |
| Hold, every mode at slow, typical and fast | 0 ns, 50 ps uncertainty | +0.086 ns | +0.070 ns | +0.069 ns |
| Scan shift | 25 MHz, every gate open in shift | met | met; eight chains shift clean on the final netlist | met; chain 7 at 1,554 registers |
| Power, workload at typical | at most 42.0 mW (1.1), 39.0 mW (1.2), aimed at 40 | 48.7 mW (72,315 nJ) | 38.65 mW (57,415 nJ) | 38.66 mW (57,427 nJ) |
| Snapshot period, gap-free stream | 147,456/LANES = 49,152 cycles, and no more than 1.0 | 39,902 cycles | 39,902 cycles | 39,902 cycles |
| Eigen solve | below 10,000 cycles, and no more than 1.0 | 8,383 cycles | 8,383 cycles | 8,383 cycles |
| Covariance read-modify-write | 5 cycles, and no more than 1.0 | 4 cycles | 4 cycles | 4 cycles |
| Standard cells after synthesis | about 30,000 planned (bar 60,000), no more than 1.0 | 38,238 | 36,682 | 37,337 (patched RTL) |
| Cell area after layout | no more than 1.0 | 882,568 um2 | 870,086 um2 | 870,469 um2 |
| ECO cells added, moved | at most 100, 0 | | | 22, 0 (none removed or resized) |
| Static IR drop | 3% per rail | 0.083% (fed every 120 um on TopMetal2) | 0.076% | 0.076% |
| DRC, LVS, antennas, routing | clean | clean; the kit's extra DRC rules clean (R13) | clean; the kit's extra DRC rules clean on the same GDS | clean; extra rules not run |
| Coverage | 90% lines and branches | 99.2%, 98.6% (R15) | 99.7%, 98.2% | 99.7%, 98.2% |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (R15) | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Outline | width to height 1.3 at 56%, die at most 2,939,400 um2 | die 2,939,367 um2 | the same | the same, and the same LEF abstract |
| Testbench time | the twelve runs within 40 s | | 29.6 s | 47.9 s, missed (`signoff/pending`) |

The twelve testbench runs take 29.6 s together in R20, within the 40 s that the
sign-off command allows them. Release 1.2's runs took 47.9 s in R23, with a
mutant draw beside them that also slowed release 1.1's runs to 39.4 s, and 50
to 62 s in R25. That miss is listed in `signoff/pending`.

The planned size of about 30,000 cells is exceeded by 22%. Three lanes are the
smallest count that the specification accepts, and every unit is at the size
its function needs.

## Release 1.2

Release 1.2 lets software stop a run: any write to CORE_RESET (0x01C) holds the
core domain in reset for 4 HCLK cycles, exactly as a lone `rst_core_n` of the
minimum length does (interface specification, Core reset register). START is
refused from the write's data phase until the core is out of reset, and result
words are stored only while the core is not seen in reset. That also fixes a
known defect of release 1.1: a lone `rst_core_n` in the HCLK cycle after a
result word's synchronized request rises stores 0 into RESULT 0.

It is an ECO on release 1.1's routed layout, which stays as it was:

- `eco/rtl.patch` and `eco/tb.patch` patch copies of `rtl/` and `tb/`, which
  are release 1.1's. `make eco-cones` lists the 3 new and 1,488 changed
  registers against release 1.1's netlist.
- `eco/eco_place.tcl` edits release 1.1's final database at the points that the
  patch changes, places 22 new cells (the request register and its count as
  scan flops in chain 7, 18 gates, a tie cell) beside what they connect to in
  band B with every start cell locked, and routes the touched nets globally.
  `eco/eco_route.tcl` routes them in detail, checks antennas, timing and limits,
  and puts fill back (`runs/r22_eco_layout.rst`).
- `signoff/gorgona_ifd_eco.toml` signs it off with the same limits, the ECO's
  mode constraints (which add the bound on the request's reset crossing), a
  [frozen] table against release 1.1's layout and release 1.2's goals.

![Release 1.2's cells](doc/images/eco_cells.png)

The picture (`make eco-picture`, from the GDS of R22) shows the band B corner
with the ECO's 22 cells filled red.

How each release is rebuilt from a clean checkout: `make final gds handoff`
builds release 1.1 into `build/flow` and `build/handoff`; `make eco` builds
release 1.2 on it into `build/eco`; `make signoff` does both and signs off
both configurations with their own checks (about 40 minutes on 8 threads).
CI runs the ECO configuration's lock, design and bench checks, the register
comparison and its fault. The ECO's layout stages, its sign-off and the
comparison of the routed netlists run only in `make signoff`.

## Release 1.1

Release 1.1 cuts power without changing the function, the ports, the clocks,
the modes, the macros, the lane count, the outline or the testbench, which is
locked with the limits. The budget of release 1.0 (`runs/r16_power_budget.rst`)
set the measures, and the layouts of `runs/r19_layouts_1_1.rst` measured them:

- Register groups of eight bits or more that load in under about half of their
  clock's cycles are clocked through gates whose enables are the old hold
  multiplexers' selects. `make equiv-release` proved that step equal to release
  1.0's RTL (commit 503945a) in the functional mode, on commit 20fa50e.
- Lane stages, the lag chain, the macros' data-out registers, the capture
  write port and the bus data-phase address hold in cycles in which nothing
  reads them. Each hold has an RTL assertion, and `make assert-faults` makes
  each fail once on a faulty copy of the RTL.
- The macros' read and write enables follow their chip enables.
- Setup repair aims at 0.86 ns, the largest estimate error measured on the worst
  paths plus the 0.30 ns guard (`runs/r17_repair_target.rst`), in place of 1.6
  ns, and a stage after routing sizes down cells with slack.

Power by class, mW, typical corner, workload run:

| Class | Release 1.0 (R14) | Release 1.1 (R20) |
| --- | --- | --- |
| Registers | 23.82 | 18.11 |
| Clock tree | 7.49 | 6.63 |
| Logic | 8.45 | 7.66 |
| Macros | 8.92 | 6.25 |
| Leakage | 0.013 | 0.013 |
| Total | 48.68 | 38.65 |

The power by unit is in `runs/r19_layouts_1_1.rst`. The release notes are in
`doc/release.rst`. Release 1.0 is rebuilt from its commit: `git checkout
503945a` and `make signoff` in a clean checkout.

The hand-off views, built by `make handoff` into `build/handoff/` and checked
there (`make handoff-faults` shows each check failing on a bad copy):

| View | Files |
| --- | --- |
| layout | `gorgona_ifd.gds` |
| abstract | `gorgona_ifd.lef`, pins in the order of the interface specification |
| netlist | `gorgona_ifd.v` |
| parasitics | `gorgona_ifd_slow.spef`, `_typ.spef`, `_fast.spef` |
| timing | `gorgona_ifd_func_slow.lib`, `_func_typ.lib`, `_func_fast.lib`, `_shift_slow.lib`, `_shift_fast.lib` |
| constraints | `gorgona_ifd_func_slow.sdc`, `_func_typ.sdc`, `_func_fast.sdc`, `_shift_slow.sdc`, `_shift_fast.sdc` |

Closed: every check of the sign-off command on both releases (R23), every goal
of release 1.1 and of release 1.2, and every own check on both final netlists
and layouts (scan shift through all eight chains with every gate open,
four-state reset simulation, layout figures, withdrawn shape, hand-off views,
and for release 1.2 the identical LEF abstract and the register comparison of
the routed netlists).

Open points and known weaknesses:

- Release 1.2's twelve testbench runs take more than the 40 s asked for them
  (47.9 s in R23, 55 s in R24 beside CI), because the CORE_RESET cases add about 10 s to the core
  reset run. It is listed in `signoff/pending`.
- For `rst_core_n` asserted just before a store edge, release 1.2's store
  condition relies on the HCLK side's copy of the reset arriving before the
  core's cleared word and index, a race that no timing check covers.
- The kit's extra DRC rules were not run on release 1.2's GDS.

- The block has 36,682 cells against about 30,000 planned (bar 60,000), at the
  smallest lane count that the specification accepts.
- The mutant draw on the release 1.1 RTL leaves four survivors
  (`runs/r18_mutants_1_1.rst`). Two, one of which undoes a power measure, are
  proved equal to the RTL by `make mutant-equiv`. Survivor 97, which never
  inserts lag 255 as a peak, escapes the locked cases and is killed by
  `make peak-probe`, which the draw does not run. Survivor 26 is release 1.0's
  survivor 23, which clears a bit of the lane mode while a run waits for its
  first snapshot. It is neither killed nor proved. The restart test drives the
  one path that could show it, and `make restart-probe` finds the lanes empty at
  least 4 cycles before the mode changes at the specified clocks
  (`runs/r15_restart_and_bench.rst`).
- The locked testbench lacks the peak case of `make peak-probe`, and its failed
  runs end without an error exit, so own targets that run it read `BENCH PASS`
  from the log.
- The accumulator macros' write data moves while they are idle, because it is
  taken straight from the square datapath.
- At N = 4 and -3 dB SNR the reference model, whose results do not depend on
  the lane count, finds the symbol period for 18 of 50 random seeds. The
  committed case uses one fixed seed, and no requirement sets a detection rate.
- The kit's density rules were not run on the block. Without fill it fails them
  by construction, and the chip fills on the merged layout (integration notes,
  Metal fill and density).
- The IR-drop figure rests on the chip feeding TopMetal2 straps every 120 um
  for each rail, as the integration notes require.
- The power figures leave out glitch power, since the activity comes from a
  simulation without cell delays.

To rebuild and check both releases from a clean checkout: `make signoff` (the
layouts, the views, the sign-off command and the own checks, about 40 minutes
on 8 threads), then `make handoff` and `make eco` for the views alone.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's checks, the sign-off command's lock, design,
testbench, coverage and mutant checks, the RTL assertions on faulty copies of
the RTL, the restart and peak probes, the flow from synthesis through detailed
placement, the floorplan, scan, feed-point and withdrawn-macro checks, the
faults of the checks that set spare cells apart, the equivalence check of the placed netlist against the RTL and the early sign-off
run on the placed design, then release 1.2's lock, design and testbench checks
and the register comparison of both releases' netlists with its fault. The
equivalence proofs of the mutant survivors run beside these stages. It ends with a count of passed and failed stages.

`make signoff` rebuilds the block to GDS and the hand-off views, runs the
sign-off command in full and then the own checks on the final layout.
`make equiv-release` proves the RTL of a checkout equal to release 1.0's in the
functional mode (it held on commit 20fa50e, before the data holds).
`make duty` and `make budget` give the workload power by unit and register
group from a sign-off run, `make slack-drift` the estimate error behind the
setup repair target, and `make clock-records` the clock gates, levels,
insertion and skew of the tree. `make scan-chains` prints each chain's ports,
length and clock. `make spare-report` lists every spare cell with its master,
place and nearest control register, and fails if the spares changed between
placement and fill. `make placed-signoff` runs the sign-off command's
equivalence, rtl and structure checks on the placed design with its spares. `make restart-probe` prints when the lanes empty after an
abort in the solve, against the start of the next run, and checks runs started
at once after aborts in the lag and covariance phases. `make peak-probe` runs a
case with lag 255 among the peaks on the design and on mutant 97.
`make picture`, `make spare-picture`, `make routed-picture` and
`make eco-picture` redraw the pictures in `doc/images/`. The ECO targets are `make eco-sources`, `eco-synth`,
`eco-cones`, `eco-start`, `eco-place`, `eco-route`, `eco` and `eco-signoff`.

Besides the tools that `tools/` names (synthesis, layout, simulation and
equivalence, with their versions and the steps each runs), the project needs the
`signoff` command, which is the project's sign-off, OpenROAD and KLayout,
Python 3.11 with pytest, and the IHP SG13G2 kit under `$PDK_ROOT` with its
OpenROAD platform under `$FLOW_HOME`.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench, locked with the limits |
| `eco/` | release 1.2: RTL and testbench patches, the ECO's stage scripts, design file, expected register list, picture script |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases; `tests/own/` faulty copies, mutants, probes and the peak probe case |
| `constraints/` | SDC for the func and shift modes, and release 1.2's, which source them |
| `flow/` | stage scripts and settings of the layout flow, hand-off view scripts |
| `scripts/` | kit views and the own checks |
| `tools/` | tool commands, synthesis script, tool notes |
| `signoff/` | sign-off configurations of releases 1.1 and 1.2, the specification's limits, pending items |
| `runs/` | table of runs, a record of each run that decided something, sign-off figures |
