#!/usr/bin/env python3
"""Fail on any netlist, DEF or view folder that names the withdrawn SRAM shape."""

import re
import sys
from pathlib import Path

WITHDRAWN = re.compile(r"RM_IHPSG13_1P_512x64\w*")


def scan(path):
    hits = []
    files = sorted(p for p in path.rglob("*") if p.is_file()) if path.is_dir() else [path]
    for name in files:
        if WITHDRAWN.search(name.name):
            hits.append(f"{name}: file of the withdrawn shape")
            continue
        with open(name, errors="replace") as text:
            for number, line in enumerate(text, 1):
                match = WITHDRAWN.search(line)
                if match:
                    hits.append(f"{name}:{number}: {match.group(0)}")
    return hits


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_withdrawn.py NETLIST|DEF|FOLDER ...")
    hits = []
    for argument in sys.argv[1:]:
        path = Path(argument)
        if not path.exists():
            sys.exit(f"check_withdrawn: {path} does not exist")
        hits += scan(path)
    if hits:
        print("\n".join(hits[:20]))
        sys.exit(f"check_withdrawn: FAIL, the withdrawn RM_IHPSG13_1P_512x64 shape is named {len(hits)} times")
    print(f"check_withdrawn: pass, {len(sys.argv) - 1} inputs name no withdrawn shape")


if __name__ == "__main__":
    main()
