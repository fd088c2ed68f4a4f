#!/usr/bin/env python3
"""Print each scan chain of a netlist: its ports, length and clock."""

import argparse
import sys
from pathlib import Path

from scan_shift import Netlist, cell_models, chain_clocks, fail, traced_chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--settings", required=True, help="flow settings with the scan_chains map")
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the standard cells and macros")
    args = parser.parse_args()

    for path in [args.netlist, args.settings, *args.cells]:
        if not Path(path).is_file():
            fail(f"missing file {path}")

    netlist = Netlist(args.netlist, cell_models(args.cells))
    chains, chained, flops, spares, problems = traced_chains(netlist, chain_clocks(args.settings))
    print(f"{'chain':<6} {'input':<12} {'output':<13} {'flops':>6}  clock")
    for chain, (order, inverted, clocks) in chains.items():
        print(f"{chain:<6} {f'scan_in[{chain}]':<12} {f'scan_out[{chain}]':<13} {len(order):>6}  "
              f"{', '.join(sorted(map(str, clocks)))}{', inverting' if inverted else ''}")
    print(f"{chained} of {flops} flops on {len(chains)} chains, {len(spares)} spare flops set apart")
    if problems:
        sys.exit("scan_chains: FAIL, " + "; ".join(problems))


if __name__ == "__main__":
    main()
