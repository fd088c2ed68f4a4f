#!/usr/bin/env python3
"""List every spare cell with its master, place and nearest control register, and hold them unchanged through the stages."""

import argparse
import fnmatch
import math
import re
import sys
from collections import Counter
from pathlib import Path

from check_floorplan import tcl_list, tcl_settings
from layout_checks import def_statements

SPARE = "spare_*"


def fail(text):
    sys.exit(f"spare_report: FAIL, {text}")


def read_lef(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words and words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif len(words) == 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


def read_layout(path):
    """Each component's master, status, lower-left corner in um and orientation, and the pins of each spare net."""
    components, nets, dbu = {}, {}, None
    for section, statement in def_statements(path, ("COMPONENTS", "NETS")):
        if section is None:
            if statement.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(statement.split()[3])
            continue
        words = statement.split()
        if section == "NETS":
            if len(words) > 1 and fnmatch.fnmatchcase(words[1], SPARE):
                nets[words[1]] = sorted(re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0]))
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: unparsed component: {statement[:80]}")
        components[words[1]] = {"master": words[2], "status": place.group(1) if place else "UNPLACED",
                                "at": (int(place.group(2)), int(place.group(3))) if place else None,
                                "orient": place.group(4) if place else None}
    if dbu is None or not components:
        fail(f"{path}: no units or no components")
    for component in components.values():
        if component["at"]:
            component["at"] = (component["at"][0] / dbu, component["at"][1] / dbu)
    return components, nets


def centre(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["at"][0] + width / 2, component["at"][1] + height / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="flow settings with the spare and scan settings")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", nargs="+", required=True, metavar="NAME=DEF",
                        help="layouts in flow order; the first is where the spares were placed, the last is listed")
    parser.add_argument("--synthesized", required=True, help="cell summary of synthesis")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stages = [entry.split("=", 1) for entry in args.stage]
    for path in [args.settings, args.synthesized, *args.lef, *(path for _, path in stages)]:
        if not Path(path).is_file():
            fail(f"missing file {path}")
    settings = tcl_settings(args.settings)
    sizes = read_lef(args.lef)
    summary = dict(line.split(None, 1) for line in Path(args.synthesized).read_text().splitlines() if line.strip())
    synthesized_cells, synthesized_area = int(summary["cells"]), float(summary["cell_area_um2"])
    fill = set(tcl_list(settings["fill_cells"]))
    lines, misses = [], []

    # the same spares at every stage: count, masters, places and tie nets
    placed, placed_nets = read_layout(stages[0][1])
    placed = {name: component for name, component in placed.items() if fnmatch.fnmatchcase(name, SPARE)}
    if not placed:
        fail(f"no {SPARE} cell in {stages[0][1]}")
    for stage, path in stages:
        last, nets = read_layout(path)
        spares = {name: component for name, component in last.items() if fnmatch.fnmatchcase(name, SPARE)}
        changed = [name for name in placed if name in spares and
                   any(spares[name][key] != placed[name][key] for key in ("master", "at", "orient"))]
        loose = [name for name, component in spares.items() if component["status"] != "FIXED"]
        missing = sorted(set(placed) - set(spares))
        added = sorted(set(spares) - set(placed))
        rewired = sorted(name for name in set(placed_nets) | set(nets) if placed_nets.get(name) != nets.get(name))
        ok = not (changed or loose or missing or added or rewired)
        lines.append(f"stage {stage:<8} {len(spares)} spares, {len(missing)} missing, {len(added)} added, "
                     f"{len(changed)} changed in master or place, {len(loose)} not fixed, "
                     f"{len(nets) - len(rewired)} of {len(placed_nets)} tie nets as placed{'' if ok else '  FAIL'}")
        if not ok:
            misses.append(f"{stage}: " + ", ".join((missing + added + changed + loose + rewired)[:4]))

    # control registers, data words aside, where they ended
    controls = settings["spare_control_registers"].split()
    data = settings["spare_data_registers"].split()
    flops = set(tcl_list(settings["scan_twins"])[1::2])
    registers = {}
    for name, component in last.items():
        plain = name.replace("\\", "")
        if component["master"] not in flops or fnmatch.fnmatchcase(name, SPARE):
            continue
        if any(fnmatch.fnmatchcase(plain, pattern) for pattern in controls) and \
                not any(fnmatch.fnmatchcase(plain, pattern) for pattern in data):
            registers[plain] = centre(component, sizes)
    if not registers:
        fail("no control register matches the settings")

    # every spare, cluster by cluster
    spares = {name: component for name, component in last.items() if fnmatch.fnmatchcase(name, SPARE)}
    clusters = Counter(re.match(r"(spare_\d+)_", name).group(1) for name in spares)
    lines.append(f"{'spare':<22} {'master':<18} {'x um':>9} {'y um':>9} {'orient':<6} {'nearest control register':<44} {'um':>6}")
    for name in sorted(spares):
        component = spares[name]
        x, y = centre(component, sizes)
        register, (rx, ry) = min(registers.items(), key=lambda item: math.hypot(item[1][0] - x, item[1][1] - y))
        lines.append(f"{name:<22} {component['master']:<18} {component['at'][0]:9.2f} {component['at'][1]:9.2f} "
                     f"{component['orient']:<6} {register:<44} {math.hypot(rx - x, ry - y):6.1f}")

    # cluster centres against the control registers
    centres = {}
    for cluster in clusters:
        points = [centre(spares[name], sizes) for name in spares if name.startswith(cluster + "_")]
        centres[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    farthest = max(min(math.hypot(cx - x, cy - y) for cx, cy in centres.values()) for x, y in registers.values())
    reach = float(settings["spare_reach"])
    ok = farthest <= reach
    lines.append(f"control registers {len(registers)}, each within {farthest:.1f} um of a cluster centre "
                 f"(reach {reach:.0f} um){'' if ok else '  FAIL'}")
    if not ok:
        misses.append(f"a control register lies {farthest:.1f} um from the nearest cluster")

    # area, apart from the synthesized cells
    masters = Counter(component["master"] for component in spares.values())
    area = sum(sizes[master][0] * sizes[master][1] * count for master, count in masters.items())
    layout_area = sum(sizes[component["master"]][0] * sizes[component["master"]][1] for name, component in last.items()
                      if not component["master"].startswith("RM_") and component["master"] not in fill)
    lines.append("masters " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    lines.append(f"spares {len(clusters)} clusters, {len(spares)} cells, {area:.0f} um2; synthesized {synthesized_cells} cells, "
                 f"{synthesized_area:.0f} um2 ({100 * area / synthesized_area:.2f} %); {stages[-1][0]} layout "
                 f"{layout_area:.0f} um2 of cells, spares included ({100 * area / layout_area:.2f} %)")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if misses:
        fail("; ".join(misses))
    print(f"spare_report: pass, list in {args.out}")


if __name__ == "__main__":
    main()
