#!/usr/bin/env python3
"""Print each scan chain of a netlist: its ports, length and clock."""

import argparse
import sys
from pathlib import Path

from scan_shift import Netlist, cell_models, chain_clocks, fail, trace


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--settings", required=True, help="flow settings with the scan_chains map")
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the standard cells and macros")
    args = parser.parse_args()

    for path in [args.netlist, args.settings, *args.cells]:
        if not Path(path).is_file():
            fail(f"missing file {path}")

    cells = cell_models(args.cells)
    netlist = Netlist(args.netlist, cells)
    expected = chain_clocks(args.settings)
    flops = [name for name, (master, _) in netlist.instances.items() if cells[master]["flop"]]
    total, problems = 0, []
    print(f"{'chain':<6} {'input':<12} {'output':<13} {'flops':>6}  clock")
    for chain in sorted(expected):
        order, inverted = trace(netlist, chain)
        clocks = set()
        for flop in order:
            port, inversions = netlist.source_port(netlist.pin_net.get((flop, "CLK")))
            clocks.add(port if inversions % 2 == 0 else f"~{port}")
        total += len(order)
        print(f"{chain:<6} {f'scan_in[{chain}]':<12} {f'scan_out[{chain}]':<13} {len(order):>6}  "
              f"{', '.join(sorted(map(str, clocks)))}{', inverting' if inverted else ''}")
        if clocks != {expected[chain]}:
            problems.append(f"chain {chain} is clocked by {sorted(map(str, clocks))}, wants {expected[chain]}")
    print(f"{total} of {len(flops)} flops on {len(expected)} chains")
    if total != len(flops):
        problems.append(f"{len(flops) - total} flops are on no chain")
    if problems:
        sys.exit("scan_chains: FAIL, " + "; ".join(problems))


if __name__ == "__main__":
    main()
