#!/usr/bin/env python3
"""Check the differing points and unpaired registers of a failed release comparison against the listed differences."""

import argparse
import json
import re
import sys


def fail(message):
    print(f"release_points: FAIL, {message}")
    sys.exit(1)


def register_name(point):
    """Register and pin of a point, without the suffix that synthesis gives the flop's name."""
    name, _, pin = point.rpartition(":")
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name or point)
    return f"{name}:{pin}" if name else point


def matches(pattern, name):
    """Whole-name match, in which only * is a wildcard and brackets stand for themselves."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect", required=True)
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        diagnosis = report["diagnosis"]
        failing = diagnosis["failing"]
        unmatched = diagnosis["unmatched"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the comparison's report {args.report}: {error!r}")
    if diagnosis.get("undecided"):
        fail(f"{diagnosis['undecided']} points were left undecided")
    found_count = diagnosis.get("failing_found")
    if not isinstance(found_count, int) or found_count < len(failing) or (found_count and not failing):
        fail(f"the report counts {found_count} differing points and names {len(failing)}")

    differ, unpaired = [], []
    for number, line in enumerate(open(args.expect), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "differ" and len(words) == 3 and words[2].isdigit():
            differ.append((words[1], int(words[2])))
        elif words[0] == "unpaired" and len(words) == 3 and words[1] in ("golden", "candidate"):
            unpaired.append((words[1], words[2]))
        else:
            fail(f"{args.expect}:{number}: unparsed line: {line.strip()}")

    problems = []
    counts = {pattern: 0 for pattern, _ in differ}
    for point in failing:
        golden, candidate = register_name(point["golden"]), register_name(point["candidate"])
        pattern = next((pattern for pattern, _ in differ if matches(pattern, candidate)), None)
        if pattern is None or golden != candidate:
            problems.append(f"unlisted differing point {candidate} (release {golden})")
        else:
            counts[pattern] += 1
    # the report names only the first points that differ, so each named one must be listed, and the count is the listed total
    for pattern, count in differ:
        if counts[pattern] > count:
            problems.append(f"{counts[pattern]} differing points match {pattern}, {count} are listed")
    listed = sum(count for _, count in differ)
    if found_count != listed:
        problems.append(f"{found_count} points differ, {listed} are listed")

    found = sorted((entry["design"], register_name(entry["register"] + ":").rstrip(":"))
                   for entry in unmatched if not entry["cause"].startswith("gate"))
    if found != sorted(unpaired):
        problems.append(f"registers without partner {found}, listed {sorted(unpaired)}")
    if problems:
        fail("; ".join(problems))
    notes = " ".join(diagnosis.get("notes", []))
    print(f"release_points: pass, {found_count} differing points as listed, {len(failing)} of them named ("
          + ", ".join(f"{pattern} {count}" for pattern, count in differ) + "); without partner: "
          + ", ".join(f"{design} {name}" for design, name in found) + (f"; {notes}" if notes else ""))


if __name__ == "__main__":
    main()
