#!/usr/bin/env python3
"""Write a mode's constraints for the chip team: plain SDC, port delays as numbers, no port drive."""

import argparse
import re
import sys
from pathlib import Path

DELAY = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$(\w+) (-max|-min) (\S+) (.+)$")


def fail(message):
    sys.exit(f"handoff_sdc: {message}")


def read_arrivals(path):
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"(\S+) registers \d+ early (\S+) late (\S+)", line.strip())
        if not match:
            fail(f"{path}: unparsed line: {line}")
        arrivals[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return arrivals


def resolved(command, side, budget, clock, arrivals):
    """The budget moved from the mean register clock arrival to the clock pin's edge."""
    if arrivals is None:
        return budget
    if clock not in arrivals:
        fail(f"no arrival measured for {clock}")
    early, late = arrivals[clock]

    # the outside register launches late and captures early
    if command == "set_input_delay":
        return budget + (late if side == "-max" else early)
    return budget - (early if side == "-max" else late)


def derive(path, arrivals, root, lines, clocks, objects):
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{number}"
        words = line.split()
        if not words or line.startswith("#"):
            lines.append(line)
            continue
        if line.rstrip().endswith("\\"):
            fail(f"{where}: continued lines are not taken")

        # the project's own files are written in, the sign-off command's file is left out
        if words[0] == "source":
            included = Path(words[1])
            if not included.is_absolute():
                if not (root / included).is_file():
                    fail(f"{where}: no file {included}")
                derive(root / included, arrivals, root, lines, clocks, objects)
            elif arrivals is not None:
                lines.append("# port delays count from the clock edge at the clock pins, with the mean clock arrival at the")
                lines.append("# registers of this corner put in (early and late, ns): "
                             + ", ".join(f"{clock} {early:.3f} {late:.3f}" for clock, (early, late) in arrivals.items()))
            continue
        if words[0] == "set_driving_cell":
            lines.append("# no port drive here, because a timing model would count it into every arc")
            continue

        if words[0] == "set":
            match = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", line.strip())
            if match:
                clocks[match.group(1)] = match.group(2)
                continue
            match = re.fullmatch(r"set (\w+) (\[get_(?:ports|pins|cells) .*\])", line.strip())
            if match:
                objects[match.group(1)] = match.group(2)
                continue
            fail(f"{where}: unexpected variable: {line}")

        line = re.sub(r"(?<!\{\*\})\$(\w+)", lambda found: objects.get(found.group(1), found.group(0)), line)
        match = DELAY.match(line.strip())
        if match:
            command, variable, side, budget, ports = match.groups()
            if variable not in clocks:
                fail(f"{where}: ${variable} is not a clock arrival")
            clock = clocks[variable]
            value = resolved(command, side, float(budget), clock, arrivals)
            line = f"{command} -clock {clock} {side} {value:.3f} {ports}"
        if "$" in line or "at_mean_arrival" in line:
            fail(f"{where}: unresolved: {line}")
        lines.append(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--constraints", required=True, help="the committed SDC of the mode")
    parser.add_argument("--arrival", help="mean register clock arrival of each clock; without it the budgets are left as they are")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    arrivals = read_arrivals(args.arrival) if args.arrival else None
    lines = []
    derive(Path(args.constraints), arrivals, Path.cwd(), lines, {}, {})

    text = re.sub(r"\n{3,}", "\n\n", "\n".join(lines).strip() + "\n")
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
