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
SRAM macros and 38,238 standard cells after synthesis, on a die of 1952.16 x
1505.70 um.

![Routed layout](doc/images/routed.png)

The picture shows the routed block of runs R12 and R14. The capture buffers and
the covariance banks face band A from above and below, the accumulator row
faces band B, and the sample bus enters from the west.

## Targets and results

Figures come from the release run R14 (`make signoff SIGNOFF_ARGS=--release` on
commit 503945a, from a clean checkout) unless a row names another run. They
equal those of the recorded sign-off run R12 (commit e63e9b3), and the release
run held them to `runs/signoff.csv`. The testbench, coverage and mutant rows come
from the recorded sign-off run R15 (`make signoff SIGNOFF_ARGS=--record` on
commit 610525e, from a clean checkout), after the testbench gained the restart
test and was shortened.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup, slow corner, extracted | 8.70 ns | slack +1.568 ns (func), +16.61 ns (shift) | R14 |
| Hold, every mode at slow, typical and fast | 0 ns, 50 ps uncertainty | slack +0.086 ns | R14 |
| Scan shift | 25 MHz | met; eight chains shift clean on the final netlist | R14 |
| Snapshot period, gap-free stream | 147,456/LANES = 49,152 cycles | 39,902 cycles | R15, workload run |
| Eigen solve | below 10,000 cycles | 8,383 cycles | R15, workload run |
| Covariance read-modify-write | 5 cycles | 4 cycles | R15, workload run |
| Static IR drop | 3% per rail | 0.083% (fed every 120 um on TopMetal2) | R14 |
| DRC, LVS, antennas, routing | clean | clean; the kit's extra DRC rules clean too | R14, R13 |
| Coverage | 90% lines and branches | 99.2% lines, 98.6% branches | R15 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | R15 |
| Outline | width to height 1.3 at 56%, die at most 2,939,400 um2 | core 1932.00 x 1485.54 um (1.3005), die 2,939,367 um2 | R15 |
| Standard cells | about 30,000 planned (bar 60,000) | 38,238 after synthesis at three lanes | R14 |
| Power, workload at typical | none | 48.7 mW | R14 |

The twelve testbench runs take 21.4 s together in R15 (29.0 s in R14), within
the 40 s that the sign-off command allows them.

The planned size of about 30,000 cells is exceeded by 27%. Three lanes are the
smallest count that the specification accepts, and every unit is at the size
its function needs.

## Release 1.0

Release 1.0 is the three-lane block of commit 503945a, on which the release run
R14 gave SIGNOFF PASS with nothing open (`runs/r14_release.rst`). The RTL's
logic has been frozen since commit e80f324, and the outline since commit
96c441e. Commit 3f55bc6 added two assertions to the sequencer. Synthesis drops
them, and the synthesized netlist is byte-identical to the release's, so the
release layout stands. The release notes are in `doc/release.rst`.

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

Closed: every check of the sign-off command and every own check on the final
netlist and layout (scan shift through all eight chains, four-state reset
simulation, layout figures, withdrawn shape, hand-off views).

Open points and known weaknesses:

- The block has 38,238 cells against about 30,000 planned (bar 60,000), at the
  smallest lane count that the specification accepts.
- Two mutants of the all-modules draw and one of the control draw survive the
  testbench. Two of them (6 and 109) are proved equal to the RTL by
  `make mutant-equiv`. Survivor 23, which clears a bit of the lane mode while a
  run waits for its first snapshot, is neither killed nor proved. The restart
  test drives the one path that could show it, and `make restart-probe` finds
  the lanes empty at least 4 cycles before the mode changes at the specified
  clocks. Where a faster HCLK opens that window, the mutant's stray lag job
  writes nothing (`runs/r15_restart_and_bench.rst`). Its proofs ended undecided
  (`runs/r09_bench_three_lanes.rst`).
- At N = 4 and -3 dB SNR the reference model, whose results do not depend on
  the lane count, finds the symbol period for 18 of 50 random seeds. The
  committed case uses one fixed seed, and no requirement sets a detection rate.
- The kit's density rules were not run on the block. Without fill it fails them
  by construction, and the chip fills on the merged layout (integration notes,
  Metal fill and density).
- The IR-drop figure rests on the chip feeding TopMetal2 straps every 120 um
  for each rail, as the integration notes require.

To rebuild and check the release from a clean checkout: `make signoff` (the
layout, the views, the sign-off command and the own checks, about 18 minutes on
8 threads), then `make handoff` for the views alone.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's checks, the sign-off command's lock, design,
testbench, coverage and mutant checks, the equivalence proofs of the mutant
survivors, the sequencer assertions on faulty copies of the RTL, the restart
probe, the flow from synthesis through detailed placement, the floorplan, scan, feed-point and withdrawn-macro checks, the
equivalence check of the placed netlist against the RTL, and the early sign-off
run on the placed design, and ends with a count of passed and failed stages.

`make signoff` rebuilds the block to GDS and the hand-off views, runs the
sign-off command in full and then the own checks on the final layout.
`make scan-chains` prints each chain's ports, length and clock.
`make restart-probe` prints when the lanes empty after an abort in the solve,
against the start of the next run, and checks runs started at once after
aborts in the lag and covariance phases. `make picture`
and `make routed-picture` redraw the pictures in `doc/images/`.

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
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases; `tests/own/` bad inputs for the own checks |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | stage scripts and settings of the layout flow, hand-off view scripts |
| `scripts/` | kit views and the own checks |
| `tools/` | tool commands, synthesis script, tool notes |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | table of runs, a record of each run that decided something, sign-off figures |
