# Gorgona-IFD

Gorgona-IFD is the blind spread-spectrum interferer detector of a satellite
carrier-monitor ASIC. It finds direct-sequence signals below a transponder's
noise floor without knowing their code, and estimates their symbol period and
chip rate. Snapshots of 512 complex samples arrive from the channelizer on a
24-bit bus. Four complex multiply-accumulate lanes form the lagged
autocorrelation and the 32-by-32 covariance of symbol-period windows, which
accumulate over a run in eight SRAMs. A power-iteration eigen solver and a peak
search then give the results, read over an AHB-Lite slave and sent on a 32-bit
report stream.

The block is one flat level, `gorgona_ifd`, in IHP SG13G2 at 115 MHz, with eight
SRAM macros and 43,811 standard cells after synthesis.

![Routed layout](doc/images/routed.png)

The picture shows the routed block of run R7: the capture buffers and the
covariance banks face band A from above and below, the accumulator row faces
band B, and the sample bus enters from the west.

## Status

The block is **signed off**: run R7 rebuilt it from synthesis to GDS at commit
2e244ab and gave SIGNOFF PASS on every check of the sign-off command, and the
project's own checks on the final netlist and layout passed
(`runs/r07_signoff_pass.rst`, excerpt in `runs/excerpts/r07_signoff.txt`). The
RTL is frozen as of commit 7f807f5, and the outline is fixed in
`flow/settings.tcl`. Figures below come from run R7 unless a row names another.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup, slow corner, extracted | 8.70 ns | slack +1.394 ns (func), +16.69 ns (shift) | R7 |
| Hold, every mode at slow, typical and fast | 0 ns, 50 ps uncertainty | slack +0.078 ns | R7 |
| Scan shift | 25 MHz | met; eight chains shift clean on the final netlist | R7 |
| Snapshot period, gap-free stream | 36,864 cycles | 30,017 cycles | R7, workload run |
| Eigen solve | below 10,000 cycles | 8,383 cycles | R7, workload run |
| Covariance read-modify-write | 5 cycles | 4 cycles | R7, workload run |
| Static IR drop | 3% per rail | 0.085% (fed every 120 um on TopMetal2) | R7 |
| DRC, LVS, antennas, routing | clean | clean; the kit's extra DRC rules clean too | R7, R8 |
| Coverage | 90% lines and branches | 98.8% lines, 98.0% branches | R7 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | R7 |
| Outline | width to height 1.3 at 56% | core 1980.48 x 1527.12 um (1.297), 57.4% before the tree | R7 |
| Standard cells | about 30,000 (bar 60,000) | 43,811 at four lanes | R1, R7 |

Open points and known weaknesses:

- The planned size of about 30,000 cells is missed. Three lanes, the count
  nearest to it, miss the snapshot-period target (R1), so the block keeps four.
- Three mutants of the all-modules draw and one of the control draw survive;
  they are judged unreachable or equivalent by reading the RTL, not proved.
- At N = 4 and -3 dB SNR the reference model finds the symbol period for 18 of
  50 random seeds. The committed case uses one fixed seed, and no requirement
  sets a detection rate.
- The kit's density rules were not run.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's checks, the sign-off command's lock, design,
testbench, coverage and mutant checks, the flow from synthesis through detailed
placement, the floorplan, scan and withdrawn-macro checks, the equivalence check
of the placed netlist against the RTL, and the early sign-off run on the placed
design, and ends with a count of passed and failed stages.

`make signoff` rebuilds the block from a clean checkout to GDS and the hand-off
views, runs the sign-off command in full and then the own checks on the final
layout (about 35 minutes on 8 cores). `make handoff` writes the hand-off views
(GDS, LEF abstract, Liberty at three corners, SPEF, netlist, SDC) into
`build/handoff/` and checks them. `make picture` and `make routed-picture`
redraw the pictures in `doc/images/`.

Besides the tools that `tools/` names (synthesis, layout, simulation and
equivalence, with their versions and the steps each runs), the project needs the
`signoff` command, which is the project's sign-off, OpenROAD and KLayout,
Python 3.11 with pytest, and the IHP SG13G2 kit under `$PDK_ROOT` with its
OpenROAD platform under `$FLOW_HOME`.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases; `tests/own/` bad inputs for the own checks |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | stage scripts and settings of the layout flow |
| `scripts/` | kit views and the own checks |
| `tools/` | tool commands, synthesis script, tool notes |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | table of runs, a record of each run that decided something, sign-off figures |
