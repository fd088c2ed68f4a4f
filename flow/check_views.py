#!/usr/bin/env python3
"""Hold the hand-off views to the final layout, its netlist and the interface specification."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

import numpy

CORNER_CONDITIONS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SETUP_TYPES = {"setup_rising", "recovery_rising"}
HOLD_TYPES = {"hold_rising", "removal_rising"}
TOLERANCE = 0.005


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures.append(text)


def named_files(values):
    files = {}
    for value in values:
        corner, _, path = value.partition("=")
        files[corner] = path
    return files


def bits(name, width):
    """Port bits of a table entry such as HADDR[11:0], or smp_data of width 24, from the top bit down."""
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        return [f"{match.group(1)}[{index}]" for index in range(high, low - 1, -1)]
    if width > 1:
        return [f"{name}[{index}]" for index in range(width - 1, -1, -1)]
    return [name]


def interface_ports(path):
    """{bit: (direction, clock, edge)} and the bit order of the port table."""
    text = open(path).read()
    section = re.search(r"^Ports\n-+\n(.*?)\n\S[^\n]*\n[~=^-]+\n", text, re.S | re.M)
    if not section:
        sys.exit(f"check_views: no port table in {path}")
    rows = re.split(r"\n   \* - ", section.group(1))[1:]
    ports, order = {}, []
    for row in rows[1:]:
        cells = [cell.strip() for cell in re.split(r"\n     - ", row)]
        if len(cells) != 6:
            sys.exit(f"check_views: unparsed row of the port table: {row[:60]}")
        names = re.findall(r"``([^`]+)``", cells[0])
        directions = [word.strip() for word in cells[1].split(",")]
        width = int(cells[2]) if cells[2].isdigit() else 1
        clock = re.sub(r"`", "", cells[3])
        for index, name in enumerate(names):
            direction = directions[min(index, len(directions) - 1)]
            for bit in bits(name, width if len(names) == 1 else 1):
                ports[bit] = ({"in": "input", "out": "output"}[direction], clock, cells[4])
                order.append(bit)
    return ports, order


def netlist_ports(path, top):
    """{bit: direction} of the top module, and the bits that some instance or assignment reads."""
    text = open(path).read()
    module = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"check_views: no module {top} in {path}")
    body = module.group(1)
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
        if high:
            for index in range(int(low), int(high) + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    used = set()
    for connection in re.findall(r"\.\w+\(\s*([^()]*?)\s*\)", body):
        used.add(connection.replace("\\", "").strip())
    for right in re.findall(r"^\s*assign\s+\S+\s*=\s*([^;]+);", body, re.M):
        used.update(word.strip() for word in re.split(r"[~&|^()\s]+", right) if word.strip())
    return ports, used


def read_def_pins(path):
    dbu, die, pins = 1000, None, {}
    section, statement = False, ""
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) / dbu for value in re.findall(r"-?\d+", line)[:4]]
            elif line.startswith("PINS "):
                section = True
            elif line.startswith("END PINS"):
                break
            elif section:
                statement += " " + line.strip()
                if not statement.endswith(";"):
                    continue
                name = statement.split()[1]
                shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if shape and place and place.group(3) == "N" and "+ USE SIGNAL" in statement:
                    x, y = int(place.group(1)), int(place.group(2))
                    corners = [int(value) for value in shape.group(2, 3, 4, 5)]
                    pins[name] = (shape.group(1), (x + corners[0]) / dbu, (y + corners[1]) / dbu,
                                  (x + corners[2]) / dbu, (y + corners[3]) / dbu)
                statement = ""
    return die, pins


def read_lef(path):
    macro = {"pins": {}, "order": [], "obs": {}, "size": None, "foreign": None, "name": None, "class": None}
    pin, layer, in_obs = None, None, False
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif key == "FOREIGN":
            macro["foreign"] = (float(words[2]), float(words[3]))
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
            macro["order"].append(words[1])
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER":
            layer = words[1]
            if in_obs:
                macro["obs"].setdefault(layer, [])
        elif key == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obs:
                macro["obs"][layer].append(rect)
            elif pin is not None:
                pin["rects"].append((layer, *rect))
        elif key == "END" and len(words) > 1 and pin is not None and words[1] == macro["order"][-1]:
            pin = None
        elif key == "END" and len(words) == 1 and in_obs:
            in_obs = False
    return macro


def settings_values(path):
    values = {}
    for name, value in re.findall(r"^set\s+(\w+)\s+([^\s{][^\n]*)$", open(path).read(), re.M):
        values[name] = value.strip()
    return values


def check_lef(report, lef_path, def_path, netlist, table, order, settings, netlist_top):
    read, message = lef_reads(lef_path, settings["tech_lef"], netlist_top, settings["openroad"])
    report.check(read, f"LEF reads in OpenROAD with the technology LEF ({message})")
    macro = read_lef(lef_path)
    die, def_pins = read_def_pins(def_path)
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(macro["class"] == "BLOCK" and macro["size"] is not None
                 and abs(macro["size"][0] - width) < TOLERANCE and abs(macro["size"][1] - height) < TOLERANCE,
                 f"LEF {macro['name']} CLASS {macro['class']} SIZE {macro['size']}, die {width:.2f} x {height:.2f} um")
    foreign = macro["foreign"] or (None, None)
    report.check(foreign[0] is not None and abs(foreign[0] + die[0]) < TOLERANCE and abs(foreign[1] + die[1]) < TOLERANCE,
                 f"LEF FOREIGN offset {foreign}, layout origin {die[0]:.2f} {die[1]:.2f} um from the die corner")

    # pins against the netlist and the port table
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
    missing, extra = sorted(set(netlist) - set(signals)), sorted(set(signals) - set(netlist))
    report.check(not missing and not extra,
                 f"LEF signal pins {len(signals)}, netlist ports {len(netlist)}: missing {missing[:4]}, extra {extra[:4]}")
    wrong_direction = [name for name, pin in signals.items()
                       if name in netlist and (pin["direction"] or "").lower() != netlist[name]]
    report.check(not wrong_direction, f"LEF pin directions follow the netlist: {len(wrong_direction)} differ {wrong_direction[:4]}")
    layers = {"west": settings["pin_layer_horizontal"], "south": settings["pin_layer_vertical"]}
    misplaced = []
    for name, pin in signals.items():
        edge = table.get(name, (None, None, None))[2]
        if edge not in layers or len(pin["rects"]) != 1:
            misplaced.append(f"{name} edge {edge}, {len(pin['rects'])} shapes")
            continue
        layer, x1, y1, x2, y2 = pin["rects"][0]
        on_edge = x1 <= TOLERANCE if edge == "west" else y1 <= TOLERANCE
        if not on_edge or layer != layers[edge]:
            misplaced.append(f"{name} on {layer} at {x1:.2f} {y1:.2f}, wants {edge} on {layers[edge]}")
            continue
        drawn = def_pins.get(name)
        moved = drawn and max(abs(a - b - c) for a, b, c in zip((x1, y1, x2, y2), drawn[1:], (-die[0], -die[1]) * 2))
        if not drawn or drawn[0] != layer or moved > TOLERANCE:
            misplaced.append(f"{name} not where the layout draws it")
    report.check(not misplaced, f"LEF pins on the edge and layer of their interface, as laid out: {len(misplaced)} misplaced {misplaced[:3]}")
    expected = [name for name in order if name in signals] + ["VDD", "VSS"]
    first_difference = next((index for index, (a, b) in enumerate(zip(macro["order"], expected)) if a != b), None)
    report.check(macro["order"] == expected,
                 f"LEF pin order follows the port table, supplies last: "
                 + ("in order" if first_difference is None and len(macro["order"]) == len(expected) else
                    f"pin {first_difference} is {macro['order'][first_difference] if first_difference is not None else '-'}, "
                    f"wants {expected[first_difference] if first_difference is not None else '-'}"))

    # supply straps
    top_layer, pitch = settings["supply_top_layer"], float(settings["top_strap_pitch"])
    strap_width = float(settings["top_strap_width"])
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net, {"use": None, "rects": []})
        straps = sorted(pin["rects"], key=lambda rect: rect[1])
        good = [rect for rect in straps if rect[0] == top_layer and abs(rect[3] - rect[1] - strap_width) < TOLERANCE
                and rect[4] - rect[2] > 0.95 * (height - 2 * float(settings["core_margin"]))]
        steps = {round(b[1] - a[1], 2) for a, b in zip(straps, straps[1:])}
        report.check(pin["use"] == use and len(straps) >= 2 and len(good) == len(straps) and steps == {pitch},
                     f"LEF {net} USE {pin['use']}: {len(straps)} straps on {sorted({r[0] for r in straps})}, "
                     f"{len(good)} of {strap_width} um over the core, steps {sorted(steps)} um (pitch {pitch})")

    # obstructions close every layer except round the pins
    report.check(sorted(macro["obs"]) == sorted(OBSTRUCTED_LAYERS),
                 f"LEF obstructions on {sorted(macro['obs'])}, wants {OBSTRUCTED_LAYERS}")
    columns, rows = int(round(width)), int(round(height))
    for layer in OBSTRUCTED_LAYERS:
        covered = numpy.zeros((columns, rows), dtype=bool)
        for x1, y1, x2, y2 in macro["obs"].get(layer, []):
            covered[max(0, int(numpy.ceil(x1 - 0.5))):int(numpy.floor(x2 - 0.5)) + 1,
                    max(0, int(numpy.ceil(y1 - 0.5))):int(numpy.floor(y2 - 0.5)) + 1] = True
        exempt = numpy.zeros_like(covered)
        overlaps = 0
        for pin in macro["pins"].values():
            for pin_layer, x1, y1, x2, y2 in pin["rects"]:
                if pin_layer != layer:
                    continue
                exempt[max(0, int(x1) - 3):int(x2) + 4, max(0, int(y1) - 3):int(y2) + 4] = True
                overlaps += sum(1 for o in macro["obs"].get(layer, [])
                                if o[0] < x2 and x1 < o[2] and o[1] < y2 and y1 < o[3])
        open_cells = numpy.argwhere(~covered & ~exempt)
        where = f", such as {open_cells[0][0] + 0.5} {open_cells[0][1] + 0.5} um" if len(open_cells) else ""
        report.check(not overlaps and not len(open_cells),
                     f"LEF {layer}: {len(macro['obs'].get(layer, []))} obstructions, {overlaps} over pins, "
                     f"{len(open_cells)} um2 open away from pins{where}")
    return macro


def lef_reads(path, tech_lef, top, command):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_lef {tech_lef}\nread_lef {path}\nset master [[ord::get_db] findMaster {top}]\n"
                     "puts \"pins [llength [$master getMTerms]] obstructions [llength [$master getObstructions]]\"\n")
    try:
        result = subprocess.run(command.split() + ["-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        return False, str(error)
    finally:
        os.unlink(script.name)
    output = result.stdout + result.stderr
    problems = [line for line in output.splitlines() if re.search(r"\b(ERROR|Error|WARNING)\b", line)]
    found = re.search(r"pins \d+ obstructions \d+", output)
    return result.returncode == 0 and not problems and bool(found), (problems or [found.group(0) if found else "no answer"])[0]


def parse_liberty(path):
    """Groups of a Liberty file as (kind, arguments, attributes, subgroups)."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z_0-9.+\-\[\]!]+|[(){}:;,]', text)
    position = 0

    def group():
        nonlocal position
        kind = tokens[position]
        position += 2
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        attributes, children = {}, []
        if tokens[position] != "{":
            raise ValueError(f"group {kind} without a body at token {position}")
        position += 1
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                attributes[name] = tokens[position + 2].strip('"')
                position += 3
                if tokens[position] == ";":
                    position += 1
            elif tokens[position + 1] == "(":
                end = position + 2
                while tokens[end] != ")":
                    end += 1
                if tokens[end + 1] == "{":
                    children.append(group())
                else:
                    attributes.setdefault(name, [tokens[index].strip('"') for index in range(position + 2, end) if tokens[index] != ","])
                    position = end + 1
                    if tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unparsed token {name} at {position}")
        position += 1
        return (kind, arguments, attributes, children)

    return group()


def liberty_pins(cell):
    pins = {}
    for kind, arguments, attributes, children in cell[3]:
        if kind == "pin":
            pins[arguments[0]] = (attributes, children)
        elif kind == "bus":
            for child in children:
                if child[0] == "pin":
                    pins[child[1][0]] = (child[2], child[3])
    return pins


def sta_reads(path, command):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_liberty {path}\nputs \"cells [llength [get_lib_cells */*]]\"\n")
    try:
        result = subprocess.run(command.split() + ["-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        return False, str(error)
    finally:
        os.unlink(script.name)
    output = result.stdout + result.stderr
    errors = [line for line in output.splitlines() if re.search(r"\b(Error|ERROR)\b", line)]
    return result.returncode == 0 and not errors and "cells 1" in output, (errors or output.strip().splitlines()[-1:] or ["no output"])[0]


def check_liberty(report, corner, path, top, netlist, used, table, sta):
    read, message = sta_reads(path, sta)
    report.check(read, f"Liberty {corner}: OpenSTA reads {os.path.basename(path)} as one cell ({message})")
    try:
        library = parse_liberty(path)
    except (ValueError, IndexError) as error:
        report.check(False, f"Liberty {corner}: unparsed, {error}")
        return None
    voltage, temperature = CORNER_CONDITIONS.get(corner, (None, None))
    attributes = library[2]
    report.check(voltage is not None and abs(float(attributes.get("nom_voltage", 0)) - voltage) < 0.001
                 and abs(float(attributes.get("nom_temperature", 999)) - temperature) < 0.001,
                 f"Liberty {corner}: {attributes.get('nom_voltage')} V, {attributes.get('nom_temperature')} C "
                 f"(wants {voltage} V, {temperature} C)")
    cells = [child for child in library[3] if child[0] == "cell"]
    report.check(len(cells) == 1 and cells[0][1] == [top], f"Liberty {corner}: cells {[cell[1] for cell in cells]}")
    if not cells:
        return None
    pins = liberty_pins(cells[0])
    missing, extra = sorted(set(netlist) - set(pins)), sorted(set(pins) - set(netlist))
    wrong = [name for name in netlist if name in pins and pins[name][0].get("direction") != netlist[name]]
    report.check(not missing and not extra and not wrong,
                 f"Liberty {corner}: {len(pins)} pins, missing {missing[:4]}, extra {extra[:4]}, direction differs {wrong[:4]}")
    arcs, lacking, clock_ports = Counter(), [], []
    delays = []
    for name, (pin_attributes, children) in pins.items():
        timings = [(child[2].get("related_pin"), child[2].get("timing_type", "combinational"), child)
                   for child in children if child[0] == "timing"]
        arcs.update(kind for _, kind, _ in timings)
        direction, clock, _ = table.get(name, (None, "", None))
        if clock == "":
            clock_ports.append(name)
            if pin_attributes.get("clock") != "true":
                lacking.append(f"{name} not a clock")
            continue
        if clock not in netlist:
            continue
        kinds = {kind for related, kind, _ in timings if related == clock}
        if netlist.get(name) == "input" and name in used:
            if not kinds & SETUP_TYPES or not kinds & HOLD_TYPES:
                lacking.append(f"{name} setup/hold to {clock}: {sorted(kinds)}")
        elif netlist.get(name) == "output":
            if "rising_edge" not in kinds:
                lacking.append(f"{name} delay from {clock}: {sorted(kinds)}")
            for related, kind, child in timings:
                if kind == "rising_edge":
                    for table_group in child[3]:
                        if table_group[0] == "cell_rise":
                            values = [float(value) for row in table_group[2].get("values", []) for value in row.split(",")]
                            delays.append(min(values))
    report.check(not lacking and len(clock_ports) == 3,
                 f"Liberty {corner}: clocks {clock_ports}; every clocked port read by the logic has its checks or delay: "
                 f"{len(lacking)} lack them {lacking[:3]}")
    summary = ", ".join(f"{kind} {count}" for kind, count in sorted(arcs.items()))
    print(f"      Liberty {corner} arcs: {summary}")
    return arcs, (sum(delays) / len(delays) if delays else None)


def check_sdc(report, derived, function_sdc, common_sdc):
    expected = []
    for line in open(function_sdc).read().splitlines():
        if re.match(r"^source\s+\S*" + re.escape(os.path.basename(common_sdc)) + r"\s*$", line):
            expected += [kept for kept in open(common_sdc).read().splitlines() if not kept.startswith("set_driving_cell")]
        else:
            expected.append(line)
    lines = open(derived).read().splitlines()
    report.check(lines == expected and not any("set_driving_cell" in line for line in lines),
                 f"SDC {os.path.basename(derived)}: the functional constraints without the port drive, "
                 f"{len(lines)} lines, {'as derived' if lines == expected else 'differs from the committed constraints'}")


def check_spef(report, corner, path, top, netlist):
    design, ports, nets, ends, in_ports = None, set(), 0, 0, False
    try:
        with open(path) as spef:
            for line in spef:
                if line.startswith("*D_NET"):
                    nets += 1
                    in_ports = False
                elif line.startswith("*END"):
                    ends += 1
                elif line.startswith("*DESIGN "):
                    design = line.split(None, 1)[1].strip().strip('"')
                elif line.startswith("*PORTS"):
                    in_ports = True
                elif in_ports and line.strip():
                    words = line.split()
                    if len(words) >= 2 and words[1] in ("I", "O", "B"):
                        ports.add(words[0])
    except OSError as error:
        report.check(False, f"SPEF {corner}: {error}")
        return
    missing = sorted(set(netlist) - ports)
    report.check(design == top and nets > 0 and nets == ends and not missing,
                 f"SPEF {corner}: design {design}, {nets} nets each closed ({ends}), "
                 f"{len(ports)} ports, missing {missing[:4]}")


def check_gds(report, path, top, die):
    try:
        import klayout.db as db
    except ImportError as error:
        report.check(False, f"GDS: {error}")
        return
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.cell(top).dbbox() if layout.cell(top) else None
    inside = box is not None and box.left >= die[0] - TOLERANCE and box.bottom >= die[1] - TOLERANCE \
        and box.right <= die[2] + TOLERANCE and box.top <= die[3] + TOLERANCE
    report.check(tops == [top] and inside,
                 f"GDS top cells {tops}, extent {box} inside the die {die}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", default=[], help="CORNER=FILE")
    parser.add_argument("--spef", nargs="+", default=[], help="CORNER=FILE")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--function-sdc", required=True)
    parser.add_argument("--common-sdc", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    report = Report()
    table, order = interface_ports(args.interface)
    netlist, used = netlist_ports(args.netlist, args.top)
    settings = settings_values(args.settings)
    unknown = sorted(set(netlist) ^ set(table))
    report.check(not unknown, f"netlist {len(netlist)} ports against the port table: {len(unknown)} differ {unknown[:4]}")

    settings.update(tech_lef=args.tech_lef, openroad=args.openroad)
    macro = check_lef(report, args.lef, args.def_file, netlist, table, order, settings, args.top)
    print(f"      LEF pins: {len(macro['pins'])} ({len(macro['pins']) - 2} signal, VDD and VSS)")

    libraries, spefs = named_files(args.liberty), named_files(args.spef)
    report.check(sorted(libraries) == sorted(args.corners) and sorted(spefs) == sorted(args.corners),
                 f"views for the corners {args.corners}: Liberty {sorted(libraries)}, SPEF {sorted(spefs)}")
    results = {}
    for corner in args.corners:
        if corner in libraries:
            results[corner] = check_liberty(report, corner, libraries[corner], args.top, netlist, used, table, args.sta)
        if corner in spefs:
            check_spef(report, corner, spefs[corner], args.top, netlist)
    arc_sets = {corner: result[0] for corner, result in results.items() if result}
    report.check(len(arc_sets) == len(args.corners) and len({tuple(sorted(arcs.items())) for arcs in arc_sets.values()}) == 1,
                 "Liberty: the same arcs at every corner")
    delays = [results[corner][1] if results.get(corner) else None for corner in ("slow", "typ", "fast")]
    report.check(None not in delays and delays[0] > delays[1] > delays[2],
                 "Liberty: least clock-to-output, mean over the outputs, falls from slow to fast: "
                 + ", ".join("-" if value is None else f"{value:.3f}" for value in delays) + " ns")

    check_sdc(report, args.sdc, args.function_sdc, args.common_sdc)
    die, _ = read_def_pins(args.def_file)
    check_gds(report, args.gds, args.top, die)

    if report.failures:
        print(f"check_views: FAIL, {len(report.failures)} checks: " + "; ".join(f.split(":")[0] for f in report.failures[:4]))
        sys.exit(1)
    print("check_views: pass")


if __name__ == "__main__":
    main()
