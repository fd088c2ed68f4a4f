#!/usr/bin/env python3
"""Difference between the placement estimate and the extracted setup slack on the worst endpoints."""
import argparse
import math
import sys
from pathlib import Path


def fail(message):
    print(f"slack_drift: FAIL, {message}")
    sys.exit(1)


def read_slacks(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path}:{number}: unparsed line")
        rows.append((fields[0], None if fields[1] == "none" else float(fields[1])))
    if not rows:
        fail(f"{path}: no endpoints")
    return rows


# nearest rank, so that the figure is one of the measured differences
def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--extracted", required=True, help="worst endpoints and their extracted slack")
    parser.add_argument("--stage", nargs=2, action="append", metavar=("NAME", "FILE"), required=True,
                        help="slack of the same endpoints at an earlier stage")
    parser.add_argument("--worst", type=int, default=5, help="endpoints quoted in full")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    extracted = read_slacks(args.extracted)
    names = [name for name, _ in extracted]
    lines = [f"worst {len(extracted)} functional endpoints at the slow corner, slack in ns",
             "difference = stage slack - extracted slack", ""]
    lines.append(f"{'stage':<10} {'endpoints':>9} {'mean':>8} {'p95':>8} {'max':>8} {'min':>8}")
    quoted = {}
    for stage, path in args.stage:
        rows = read_slacks(path)
        if [name for name, _ in rows] != names:
            fail(f"{path} does not list the endpoints of {args.extracted} in their order")
        untimed = [name for name, slack in rows if slack is None]
        if untimed:
            fail(f"{stage}: {len(untimed)} endpoints untimed, first {untimed[0]}")
        differences = [slack - final for (_, slack), (_, final) in zip(rows, extracted)]
        lines.append(f"{stage:<10} {len(differences):>9} {sum(differences) / len(differences):>+8.3f} "
                     f"{percentile(differences, 0.95):>+8.3f} {max(differences):>+8.3f} {min(differences):>+8.3f}")
        quoted[stage] = rows
    lines += ["", f"{'endpoint':<56} " + " ".join(f"{stage:>9}" for stage in quoted) + f" {'extracted':>9}"]
    for index in range(min(args.worst, len(extracted))):
        name, final = extracted[index]
        lines.append(f"{name:<56} " + " ".join(f"{rows[index][1]:>+9.3f}" for rows in quoted.values()) + f" {final:>+9.3f}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
