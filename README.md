# Gorgona-IFD

Gorgona-IFD is the blind spread-spectrum interferer detector of a satellite
carrier-monitor ASIC. It finds direct-sequence signals below a transponder's
noise floor without knowing their code, and estimates their symbol period and
chip rate. Snapshots of 512 complex samples arrive from the channelizer on a
24-bit bus. Four complex multiply-accumulate lanes form the lagged
autocorrelation and the 32-by-32 window covariance, which accumulate over a run
in eight SRAMs. A power-iteration eigen solver and a peak search then give the
results, read over an AHB-Lite slave and sent on a 32-bit report stream.

The block is one flat level, `gorgona_ifd`, in IHP SG13G2 at 115 MHz, with eight
SRAM macros and about 44,000 standard cells.

![Placed layout](doc/images/placed.png)

The picture shows the placed design of run R3: the capture buffers and the
covariance banks face band A from above and below, the accumulator row faces
band B, and the sample bus enters from the west.

## Status

The design is **not signed off**. It is placed on the designed floorplan with
timing met before the clock tree; the clock tree, routing, GDS and the full
sign-off run are open. Figures below come from commit 0faf37c unless a row names
another run.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slow corner, func setup | 8.70 ns | WNS +1.130 ns, placed, ideal clocks | R3 |
| Scan shift, 25 MHz | 40 ns | WNS +17.870 ns, placed | R3 |
| Hold, both corners | 0 ns | open (needs the clock tree) | |
| Snapshot period, gap-free stream | 36,864 cycles | 30,017 cycles | bench, workload run |
| Eigen solve | below 10,000 cycles | 8,383 cycles | bench, workload run |
| Covariance read-modify-write | 5 cycles | 4 cycles | bench, workload run |
| Standard cells | about 30,000 (bar 60,000) | 43,534 at 4 lanes | R1 |
| Outline | width to height 1.3 at 56% | core 1980.5 x 1527.1 um (1.297), 56.0% | R3 |
| Static IR drop | 3% per rail | open | |
| DRC, LVS, antennas | clean | open | |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's checks, the sign-off command's lock, design and
testbench checks, the flow from synthesis through detailed placement, the
floorplan and scan check, the withdrawn-macro check, the equivalence check of
the placed netlist against the RTL, and the early sign-off run on the placed
design. `make detail` runs the flow alone, and `make picture` redraws the
picture above from the placed DEF.

Besides the tools that `tools/` names (synthesis, layout, simulation and
equivalence, with their versions), the project needs the `signoff` command,
which is the project's sign-off, OpenROAD for pictures, Python 3.11 with pytest,
and the IHP SG13G2 kit under `$PDK_ROOT` with its OpenROAD platform under
`$FLOW_HOME`.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test cases |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | stage scripts and settings of the layout flow |
| `scripts/` | kit views, floorplan and netlist checks |
| `tools/` | tool commands, synthesis script, tool notes |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | table of runs and a record of each run that decided something |
