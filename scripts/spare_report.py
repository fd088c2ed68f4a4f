#!/usr/bin/env python3
"""List every spare cell with its master, place, cluster, clock domain and nearest control register, check each spare
flop's clock pin on a leaf of its domain's tree below the domain's spare gate, check the reach of every control
register to the farthest cell of its nearest cluster, and hold the spares unchanged through the stages, but for the
cells that a metal-only fix took in the last stage."""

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
TIE_NET = re.compile(r"spare_(\d+_(high|low)_\d+|gate_.*_low)$")


def fail(text):
    sys.exit(f"spare_report: FAIL, {text}")


def read_lef(paths):
    """Each macro's size, and the names of its output pins."""
    sizes, outputs = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro, pin = words[1], None
                outputs[macro] = set()
            elif macro and words and words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) == 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
            elif len(words) == 2 and words[0] == "END" and words[1] == macro:
                macro = pin = None
    return sizes, outputs


def read_layout(path, all_nets=None):
    """Each component's master, status, lower-left corner in um and orientation, and the pins of each spare tie net;
    with all_nets, a dictionary that takes the pins of every net."""
    components, nets, dbu = {}, {}, None
    for section, statement in def_statements(path, ("COMPONENTS", "NETS")):
        if section is None:
            if statement.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(statement.split()[3])
            continue
        words = statement.split()
        if section == "NETS":
            if len(words) > 1 and TIE_NET.match(words[1]):
                nets[words[1]] = sorted(re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0]))
            if all_nets is not None and len(words) > 1:
                all_nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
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


def clock_chain(flop, components, outputs, nets_of_pin, pins_of_net):
    """The instances from a flop's clock pin up to a port, and the port, or None where the chain breaks."""
    chain, pin = [], (flop, "CLK")
    for _ in range(64):
        net = nets_of_pin.get(pin)
        if net is None:
            return chain, None
        pins = pins_of_net[net]
        ports = [name for instance, name in pins if instance == "PIN"]
        if ports:
            return chain, ports[0]
        drivers = [instance for instance, name in pins
                   if instance in components and name in outputs.get(components[instance]["master"], ())]
        if len(drivers) != 1:
            return chain, None
        chain.append(drivers[0])
        pin = (drivers[0], "CLK") if (drivers[0], "CLK") in nets_of_pin else (drivers[0], "A")
    return chain, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="flow settings with the spare and scan settings")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", nargs="+", required=True, metavar="NAME=DEF",
                        help="layouts in flow order; the first is where the spares were placed, the last is listed")
    parser.add_argument("--synthesized", required=True, help="cell summary of synthesis")
    parser.add_argument("--taken", help="spares that a fix took in the last stage, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stages = [entry.split("=", 1) for entry in args.stage]
    for path in [args.settings, args.synthesized, *args.lef, *(path for _, path in stages), *filter(None, [args.taken])]:
        if not Path(path).is_file():
            fail(f"missing file {path}")
    taken = set(Path(args.taken).read_text().split()) if args.taken else set()
    settings = tcl_settings(args.settings)
    sizes, outputs = read_lef(args.lef)
    summary = dict(line.split(None, 1) for line in Path(args.synthesized).read_text().splitlines() if line.strip())
    synthesized_cells, synthesized_area = int(summary["cells"]), float(summary["cell_area_um2"])
    fill = set(tcl_list(settings["fill_cells"]))
    lines, misses = [], []

    # the same spares at every stage: count, masters, places and tie nets
    placed, placed_nets = read_layout(stages[0][1])
    placed = {name: component for name, component in placed.items() if fnmatch.fnmatchcase(name, SPARE)}
    if not placed:
        fail(f"no {SPARE} cell in {stages[0][1]}")
    unknown = sorted(taken - set(placed))
    if unknown:
        fail(f"taken cells that are no spares: {unknown[:4]}")
    all_nets = {}
    for number, (stage, path) in enumerate(stages):
        final = number == len(stages) - 1
        last, nets = read_layout(path, all_nets if final else None)
        spares = {name: component for name, component in last.items() if fnmatch.fnmatchcase(name, SPARE)}
        changed = [name for name in placed if name in spares and
                   any(spares[name][key] != placed[name][key] for key in ("master", "at", "orient"))]
        loose = [name for name, component in spares.items() if component["status"] != "FIXED"]
        missing = sorted(set(placed) - set(spares))
        added = sorted(set(spares) - set(placed))
        # the cells that the fix took stay in place, and the tie nets are compared on the other spares' pins
        expected = placed_nets
        if final and taken:
            expected = {net: [pin for pin in pins if pin[0] not in taken] for net, pins in placed_nets.items()}
            nets = {net: [pin for pin in pins if pin[0] not in taken] for net, pins in nets.items()}
        rewired = sorted(name for name in set(expected) | set(nets) if expected.get(name) != nets.get(name))
        ok = not (changed or loose or missing or added or rewired)
        lines.append(f"stage {stage:<8} {len(spares)} spares, {len(missing)} missing, {len(added)} added, "
                     f"{len(changed)} changed in master or place, {len(loose)} not fixed, "
                     f"{len(nets) - len(rewired)} of {len(expected)} tie nets as placed"
                     + (f", {len(taken)} taken by the fix" if final and taken else "") + ('' if ok else '  FAIL'))
        if not placed_nets:
            misses.append(f"{stage}: no spare tie net")
        if not ok:
            misses.append(f"{stage}: " + ", ".join((missing + added + changed + loose + rewired)[:4]))

    if taken:
        lines.append(f"taken by the fix in stage {stages[-1][0]}: {' '.join(sorted(taken))}")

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

    # clock domain of each spare flop: the chain from its clock pin up to a clock port must pass one spare gate and,
    # below it, at least one cell of the tree, so that the pin hangs on a leaf of the domain's tree
    nets_of_pin = {}
    for net, pins in all_nets.items():
        for pin in pins:
            nets_of_pin[pin] = net
    ports = tcl_list(settings["spare_clock_ports"])
    spares = {name: component for name, component in last.items()
              if fnmatch.fnmatchcase(name, SPARE) and name not in taken}
    domains, off_tree = {}, []
    for name in sorted(spares):
        if spares[name]["master"] not in flops:
            continue
        chain, port = clock_chain(name, last, outputs, nets_of_pin, all_nets)
        gates = [instance for instance in chain if instance.startswith("spare_gate_")]
        if port not in ports or gates != [f"spare_gate_{port}"] or chain.index(gates[0]) < 1:
            off_tree.append(f"{name} ({' '.join(chain)} {port})")
        domains[name] = port
    # each spare gate on its clock port's net
    gate_count = 0
    for port in ports:
        chain, root = clock_chain(f"spare_gate_{port}", last, outputs, nets_of_pin, all_nets)
        if f"spare_gate_{port}" in spares and not chain and root == port:
            gate_count += 1
            domains[f"spare_gate_{port}"] = port
        else:
            off_tree.append(f"spare_gate_{port} ({' '.join(chain)} {root})")
    flop_count = len(domains) - gate_count
    by_domain = Counter(domains.values())
    ok = not off_tree and gate_count == len(ports) and flop_count > 0
    lines.append(f"spare flops {flop_count}, each on a leaf of its domain's tree below the domain's spare gate: "
                 + ", ".join(f"{port} {by_domain[port] - 1}" for port in ports)
                 + f"; spare gates {gate_count}, each on its clock port's net{'' if ok else '  FAIL'}")
    if not ok:
        misses.append(f"{len(off_tree)} spare flops off their domain's tree {off_tree[:3]}, {gate_count} spare gates")

    # every spare, cluster by cluster, with its cluster's spread about the cluster's middle
    clusters = {}
    for name in spares:
        cluster = re.match(r"(spare_\d+)_", name)
        gate = [f"spare_gate_{port}" for port in ports if name in (f"spare_gate_{port}", f"spare_gate_{port}_tielo")]
        if not cluster and not gate:
            fail(f"spare {name} is in no cluster and beside no gate")
        clusters.setdefault(cluster.group(1) if cluster else gate[0], []).append(name)
    middles, spreads = {}, {}
    for cluster, names in clusters.items():
        points = [centre(spares[name], sizes) for name in names]
        middles[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        spreads[cluster] = max(math.hypot(x - middles[cluster][0], y - middles[cluster][1]) for x, y in points)
    lines.append(f"{'spare':<22} {'master':<18} {'x um':>9} {'y um':>9} {'orient':<6} {'spread':>6} {'domain':<10} "
                 f"{'nearest control register':<44} {'um':>6}")
    for name in sorted(spares):
        component = spares[name]
        cluster = next(key for key, names in clusters.items() if name in names)
        x, y = centre(component, sizes)
        register, (rx, ry) = min(registers.items(), key=lambda item: math.hypot(item[1][0] - x, item[1][1] - y))
        lines.append(f"{name:<22} {component['master']:<18} {component['at'][0]:9.2f} {component['at'][1]:9.2f} "
                     f"{component['orient']:<6} {spreads[cluster]:6.1f} {domains.get(name, '-'):<10} "
                     f"{register:<44} {math.hypot(rx - x, ry - y):6.1f}")

    # reach: each control register to the farthest cell of its nearest cluster
    cells = {cluster: [centre(spares[name], sizes) for name in names] for cluster, names in clusters.items()
             if re.fullmatch(r"spare_\d+", cluster)}
    reach = float(settings["spare_reach"])
    farthest, farthest_name = 0.0, None
    for register, (x, y) in registers.items():
        nearest = min(max(math.hypot(cx - x, cy - y) for cx, cy in points) for points in cells.values())
        if nearest > farthest:
            farthest, farthest_name = nearest, register
    ok = farthest <= reach
    lines.append(f"control registers {len(registers)}, each within {farthest:.1f} um of the farthest cell of its nearest "
                 f"cluster, the farthest {farthest_name} (reach {reach:.0f} um){'' if ok else '  FAIL'}")
    if not ok:
        misses.append(f"{farthest_name} lies {farthest:.1f} um from the farthest cell of its nearest cluster")
    lines.append(f"clusters {len(cells)}, spread about their middles up to "
                 f"{max(spreads[cluster] for cluster in cells):.1f} um; spare gates beside their clock ports")

    # area, apart from the synthesized cells
    masters = Counter(component["master"] for component in spares.values())
    area = sum(sizes[master][0] * sizes[master][1] * count for master, count in masters.items())
    layout_area = sum(sizes[component["master"]][0] * sizes[component["master"]][1] for name, component in last.items()
                      if not component["master"].startswith("RM_") and component["master"] not in fill)
    lines.append("masters " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    lines.append(f"spares {len(cells)} clusters and {gate_count} gates, {len(spares)} cells, {area:.0f} um2; synthesized {synthesized_cells} cells, "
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
