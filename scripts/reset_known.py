#!/usr/bin/env python3
"""Four-state run of a netlist from X, in which every defined output must be known once the resets have been applied."""

import argparse
import sys
from pathlib import Path

from scan_shift import run_bench

SCENARIOS = 7


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the standard cells and macros")
    parser.add_argument("--bench", required=True, help="reset testbench")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a gate-level bench")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    for path in [args.netlist, args.bench, *args.cells]:
        if not Path(path).is_file():
            sys.exit(f"reset_known: FAIL, missing file {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    output = run_bench(args.simulator, "reset_known_tb", work, args.cells, [args.bench, args.netlist], None,
                       "reset_known")
    scenarios = 0
    for line in output.splitlines():
        if line.startswith("RESET "):
            print(line)
            scenarios += line.startswith("RESET scenario ")
    if scenarios != SCENARIOS or "RESET PASS" not in output:
        sys.exit(f"reset_known: FAIL, {scenarios} of {SCENARIOS} scenarios reported, no pass, log {work / 'sim.log'}")
    print("reset_known: pass")


if __name__ == "__main__":
    main()
