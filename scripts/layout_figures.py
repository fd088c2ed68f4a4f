#!/usr/bin/env python3
"""Utilization, outline, pin edges and clock trees of the layout, against the specification's targets."""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

from layout_checks import def_statements

UTILIZATION = 0.56
UTILIZATION_BAND = 0.03
ASPECT = 1.3
ASPECT_BAND = 0.01
EDGE_REACH_UM = 2.0
TIMER_TIMEOUT = 900


def fail(text):
    sys.exit(f"layout_figures: FAIL, {text}")


def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        macro = site = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro, site = words[1], None
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro:
                    masters[macro] = size
                elif site:
                    sites[site] = size
            elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site):
                macro = site = None
    return masters, sites


def read_def(path):
    design = {"rows": [], "components": [], "pins": {}}
    for section, statement in def_statements(path, ("COMPONENTS", "PINS")):
        if section is None:
            if statement.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(statement.split()[3])
            elif statement.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", statement)]
                if len(numbers) != 4:
                    fail(f"{path}: outline is not a rectangle: {statement}")
                design["die"] = numbers
            elif statement.startswith("ROW "):
                match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", statement)
                if not match:
                    fail(f"{path}: unparsed row: {statement}")
                site, *numbers = match.groups()
                design["rows"].append((site, *map(int, numbers)))
            continue
        words = statement.split()
        if section == "COMPONENTS":
            if words[0] != "-" or len(words) < 3:
                fail(f"{path}: unparsed component: {statement[:80]}")
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            design["components"].append((words[1], words[2], placed is not None))
        else:
            if words[0] != "-":
                fail(f"{path}: unparsed pin: {statement[:80]}")
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            design["pins"][words[1]] = {
                "at": (int(placed.group(2)), int(placed.group(3))) if placed else None,
                "use": use.group(1) if use else "SIGNAL"}
    for key in ("dbu", "die"):
        if key not in design:
            fail(f"{path}: no {key} line")
    if not design["rows"] or not design["components"] or not design["pins"]:
        fail(f"{path}: rows, components or pins missing")
    return design


def interface_edges(path):
    """The edge of every port bit, from the port table of the interface specification."""
    lines = Path(path).read_text().splitlines()
    try:
        section = lines.index("Ports")
        start = next(index for index in range(section, len(lines)) if lines[index].startswith(".. list-table::")) + 1
    except (ValueError, StopIteration):
        fail(f"{path}: no port table under Ports")
    rows, cell = [], None
    for line in lines[start:]:
        if line and not line.startswith(" "):
            break
        row = re.match(r"\s+\* - (.*)", line)
        more = re.match(r"\s+- (.*)", line)
        if row:
            rows.append([row.group(1).strip()])
        elif more and rows:
            rows[-1].append(more.group(1).strip())
        elif line.strip() and rows:
            rows[-1][-1] += " " + line.strip()
    header, *body = rows
    if header[:5] != ["Port", "Dir", "Width", "Clock", "Edge"]:
        fail(f"{path}: port table columns are {header}")
    edges = {}
    for row in body:
        width = int(row[2]) if row[2].isdigit() else 1
        for name in re.findall(r"``([^`]+)``", row[0]):
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
            if bus:
                high, low = int(bus.group(2)), int(bus.group(3))
                bits = [f"{bus.group(1)}[{bit}]" for bit in range(low, high + 1)]
            elif width > 1:
                bits = [f"{name}[{bit}]" for bit in range(width)]
            else:
                bits = [name]
            for bit in bits:
                edges[bit] = {"west": "W", "south": "S", "east": "E", "north": "N"}.get(row[4], row[4])
    if not edges:
        fail(f"{path}: no ports read")
    return edges


def clock_figures(args, corner, libraries):
    out = Path(args.work) / f"clock_{corner}.txt"
    log = Path(args.work) / f"clock_{corner}.log"
    out.unlink(missing_ok=True)
    environment = dict(os.environ, CHECK_DEF=args.tree_def, CHECK_CORNER=corner, CHECK_OUT=str(out),
                       CORNER_LIBS=libraries)
    script = str(Path(__file__).with_name("clock_tree.tcl"))
    try:
        result = subprocess.run(args.timer.split() + [script], env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TIMER_TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"the timer ran past {TIMER_TIMEOUT} s at the {corner} corner")
    except OSError as error:
        fail(f"cannot start the timer: {error}")
    log.write_text(result.stdout)
    errors = [line for line in result.stdout.splitlines() if "ERROR" in line or line.startswith("Error")]
    if result.returncode != 0 or errors or not out.exists():
        print("\n".join(errors or result.stdout.splitlines()[-10:]))
        fail(f"clock trees at the {corner} corner not measured (exit {result.returncode}), log {log}")
    lines = out.read_text().splitlines()
    if len(lines) != 3 or not all(re.match(r"clock \S+ \S+: \d+ registers, insertion [\d.]+ to [\d.]+ ns", line) for line in lines):
        fail(f"unparsed clock figures in {out}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed-def", required=True, help="DEF after scan insertion and before the clock tree")
    parser.add_argument("--tree-def", required=True, help="DEF after the clock tree")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--interface", required=True, help="interface specification with the port table")
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.placed_def, args.tree_def, args.interface, *args.lef]:
        if not Path(path).is_file():
            fail(f"missing file {path}")
    for name in ("SLOW_LIB_FILES", "FAST_LIB_FILES"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    Path(args.work).mkdir(parents=True, exist_ok=True)
    masters, sites = read_lef(args.lef)
    design = read_def(args.placed_def)
    dbu = design["dbu"]
    figures, misses = [], []

    # core from the rows, outline from the die
    x_low = y_low = float("inf")
    x_high = y_high = float("-inf")
    for site, x, y, columns, lines, step_x, step_y in design["rows"]:
        if site not in sites:
            fail(f"site {site} is in no LEF given")
        width, height = sites[site]
        x_low, y_low = min(x_low, x), min(y_low, y)
        x_high = max(x_high, x + (columns - 1) * step_x + width * dbu)
        y_high = max(y_high, y + (lines - 1) * step_y + height * dbu)
    core_width, core_height = (x_high - x_low) / dbu, (y_high - y_low) / dbu
    die = design["die"]
    die_width, die_height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu

    # utilization, cells and macros over the core
    area = Counter()
    unplaced = 0
    for name, master, placed in design["components"]:
        if master not in masters:
            fail(f"{name}: master {master} is in no LEF given")
        width, height = masters[master]
        area["macro" if master.startswith("RM_") else "cell"] += width * height
        unplaced += not placed
    if unplaced:
        misses.append(f"{unplaced} components unplaced")
    utilization = (area["cell"] + area["macro"]) / (core_width * core_height)
    ok = abs(utilization - UTILIZATION) <= UTILIZATION_BAND
    figures.append(f"utilization {100 * utilization:.1f} % cells {area['cell']:.0f} um2 macros {area['macro']:.0f} um2 "
                   f"core {core_width * core_height:.0f} um2, target {100 * UTILIZATION:.0f} +- "
                   f"{100 * UTILIZATION_BAND:.0f} points {'pass' if ok else 'FAIL'}")
    if not ok:
        misses.append("utilization")

    aspect = die_width / die_height
    ok = abs(aspect - ASPECT) <= ASPECT_BAND * ASPECT
    figures.append(f"outline {die_width:.2f} x {die_height:.2f} um ratio {aspect:.3f}, core {core_width:.2f} x "
                   f"{core_height:.2f} um ratio {core_width / core_height:.3f}, target {ASPECT} +- "
                   f"{100 * ASPECT_BAND:.0f} % {'pass' if ok else 'FAIL'}")
    if not ok:
        misses.append("outline ratio")

    # pins by edge
    wanted = interface_edges(args.interface)
    reach = EDGE_REACH_UM * dbu
    count, wrong = Counter(), []
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signal_pins.items()):
        if pin["at"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["at"]
        distance = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
        edge = min(distance, key=distance.get)
        edge = edge if distance[edge] <= reach else "inside"
        count[edge] += 1
        if wanted.get(name) != edge:
            wrong.append(f"{name} on {edge}, wants {wanted.get(name, 'no port of the specification')}")
    missing = sorted(set(wanted) - set(signal_pins))
    wrong += [f"{name} missing" for name in missing]
    expected = Counter(wanted.values())
    ok = not wrong
    figures.append("pins " + ", ".join(f"{edge} {count[edge]} of {expected[edge]}" for edge in "WSEN") +
                   f", {len(wrong)} misplaced {'pass' if ok else 'FAIL'}")
    if not ok:
        misses.append("pin edges: " + "; ".join(wrong[:5]))

    # clock trees at both corners
    for corner, variable in (("slow", "SLOW_LIB_FILES"), ("fast", "FAST_LIB_FILES")):
        figures += clock_figures(args, corner, os.environ[variable])

    Path(args.out).write_text("\n".join(figures) + "\n")
    print("\n".join(figures))
    if misses:
        fail("; ".join(misses))
    print(f"layout_figures: pass, figures in {args.out}")


if __name__ == "__main__":
    main()
