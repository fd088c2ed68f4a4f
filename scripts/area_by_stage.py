#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import netlist_graph

CLASSES = ["flops", "scan flops", "clock gates", "clock buffers", "buffers and inverters", "hold buffers",
           "antenna diodes", "logic"]
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        for line in open(path):
            match = re.match(r"^MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                areas[macro] = float(match.group(1)) * float(match.group(2))
                macro = None
    return areas


def def_cells(path):
    cells = {}
    inside = False
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    cells[match.group(1).replace("\\", "")] = match.group(2)
    return cells


def verilog_cells(path):
    text = open(path).read()
    return {netlist_graph.bare(name): cell for cell, name, _ in netlist_graph.INSTANCE.findall(text)
            if cell not in netlist_graph.KEYWORDS}


def classify(name, cell, liberty):
    info = liberty.get(cell)
    if info is None:
        sys.exit(f"area_by_stage: no Liberty cell {cell} for {name}")
    if cell.startswith("RM_"):
        return "macros"
    if re.match(r"^sg13g2_(fill|decap)", cell):
        return "fill"
    if "tap" in cell:
        return "tap"
    if cell.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if info["clock_gate"]:
        return "clock gates"
    if info["sequential"]:
        return "scan flops" if cell.startswith("sg13g2_sdf") else "flops"
    if re.match(r"^(clkbuf|clkload|clock_)", name):
        return "clock buffers"
    if re.match(r"^hold\d", name):
        return "hold buffers"
    if re.match(r"^sg13g2_(buf|inv|dlygate)", cell):
        return "buffers and inverters"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", nargs="+", required=True, help="LABEL=FILE, a DEF or a Verilog netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    liberty = {}
    for path in args.liberty:
        netlist_graph.read_liberty(path, liberty)
    areas = lef_areas(args.lef)

    stages = []
    for item in args.stage:
        label, path = item.split("=", 1)
        cells = verilog_cells(path) if path.endswith(".v") else def_cells(path)
        count = collections.Counter()
        area = collections.Counter()
        for name, cell in cells.items():
            kind = classify(name, cell, liberty)
            count[kind] += 1
            area[kind] += areas[cell]
        stages.append((label, count, area))

    header = ["Class"] + [label for label, _, _ in stages]
    rows = []
    for kind in CLASSES:
        rows.append([kind] + [f"{count[kind]:,} / {area[kind]:,.0f}" for _, count, area in stages])
    rows.append(["standard cells"] + [f"{sum(count[k] for k in CLASSES):,} / {sum(area[k] for k in CLASSES):,.0f}"
                                      for _, count, area in stages])
    for kind in ("fill", "tap", "macros"):
        rows.append([kind] + [f"{count[kind]:,} / {area[kind]:,.0f}" for _, count, area in stages])

    growth = []
    for (before, old_count, old_area), (after, new_count, new_area) in zip(stages, stages[1:]):
        grown = [f"{kind} {new_count[kind] - old_count[kind]:+,} ({new_area[kind] - old_area[kind]:+,.0f} um2)"
                 for kind in CLASSES if new_count[kind] != old_count[kind] or abs(new_area[kind] - old_area[kind]) > 1]
        growth.append(f"{before} to {after}: " + (", ".join(grown) if grown else "no change"))

    with open(args.out, "w") as out:
        out.write(".. list-table:: Cells / area (um2)\n   :header-rows: 1\n\n")
        for row in [header] + rows:
            out.write(f"   * - {row[0]}\n")
            out.write("".join(f"     - {cell}\n" for cell in row[1:]))
        out.write("\n")
        for line in growth:
            out.write(f"- {line}\n")
    print(open(args.out).read())


if __name__ == "__main__":
    main()
