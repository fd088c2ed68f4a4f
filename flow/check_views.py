#!/usr/bin/env python3
"""Hold the hand-off views to the final layout, its netlist and the interface specification."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from collections import Counter
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

from layout_checks import Report, def_statements, tcl_words

CORNER_CONDITIONS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SETUP_TYPES = {"setup_rising", "recovery_rising"}
HOLD_TYPES = {"hold_rising", "removal_rising"}
TOLERANCE = 0.005
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "group_path", "set_case_analysis", "set_clock_gating_check",
    "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition", "set_clock_uncertainty",
    "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_ideal_latency", "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_capacitance", "set_max_delay",
    "set_max_fanout", "set_max_time_borrow", "set_max_transition", "set_min_delay", "set_min_pulse_width",
    "set_multicycle_path", "set_output_delay", "set_propagated_clock", "set_sense", "set_timing_derate", "set_units",
}
OBJECT_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "get_cells", "get_clocks",
    "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports",
}


def named_files(groups):
    """{name: path} from NAME=PATH words; a later option overrides an earlier one of the same name."""
    files = {}
    for value in [value for group in groups or [] for value in group]:
        name, _, path = value.partition("=")
        files[name] = path
    return files


def named_lists(groups):
    lists = {}
    for value in [value for group in groups or [] for value in group]:
        name, _, path = value.partition("=")
        lists.setdefault(name, []).append(path)
    return lists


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
    for section, statement in def_statements(path, ("PINS",)):
        if section is None:
            if statement.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(statement.split()[3])
            elif statement.startswith("DIEAREA"):
                die = [int(value) / dbu for value in re.findall(r"-?\d+", statement)[:4]]
            elif statement.startswith("END PINS"):
                break
            continue
        name = statement.split()[1]
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if shape and place and place.group(3) == "N" and "+ USE SIGNAL" in statement:
            x, y = int(place.group(1)), int(place.group(2))
            corners = [int(value) for value in shape.group(2, 3, 4, 5)]
            pins[name] = (shape.group(1), (x + corners[0]) / dbu, (y + corners[1]) / dbu,
                          (x + corners[2]) / dbu, (y + corners[3]) / dbu)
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


def chain_clocks(path):
    """{chain: clock port} of the scan_chains setting."""
    match = re.search(r"^set scan_chains \{(.*?)^\}", open(path).read(), re.S | re.M)
    if not match:
        sys.exit(f"check_views: no scan_chains setting in {path}")
    return {int(chain): clock for clock, chains in re.findall(r"(\S+)\s*\{([^}]*)\}", match.group(1))
            for chain in chains.split()}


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


def run_script(command, text):
    """Exit status and output of a Tcl script run in the router or the timer; no status if it could not run."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(text)
    try:
        result = subprocess.run(command.split() + ["-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    finally:
        os.unlink(script.name)
    return result.returncode, result.stdout + result.stderr


def lef_reads(path, tech_lef, top, command):
    status, output = run_script(command, f"read_lef {tech_lef}\nread_lef {path}\nset master [[ord::get_db] findMaster {top}]\n"
                                "puts \"pins [llength [$master getMTerms]] obstructions [llength [$master getObstructions]]\"\n")
    if status is None:
        return False, output
    problems = [line for line in output.splitlines() if re.search(r"\b(ERROR|Error|WARNING)\b", line)]
    found = re.search(r"pins \d+ obstructions \d+", output)
    return status == 0 and not problems and bool(found), (problems or [found.group(0) if found else "no answer"])[0]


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
    status, output = run_script(command, f"read_liberty {path}\nputs \"cells [llength [get_lib_cells */*]]\"\n")
    if status is None:
        return False, output
    errors = [line for line in output.splitlines() if re.search(r"\b(Error|ERROR)\b", line)]
    return status == 0 and not errors and "cells 1" in output, (errors or output.strip().splitlines()[-1:] or ["no output"])[0]


def check_liberty(report, view, corner, path, top, netlist, used, timed, clocks, sta):
    """timed maps each port that must carry arcs in this view to its clock."""
    read, message = sta_reads(path, sta)
    report.check(read, f"Liberty {view}: OpenSTA reads {os.path.basename(path)} as one cell ({message})")
    try:
        library = parse_liberty(path)
    except (ValueError, IndexError) as error:
        report.check(False, f"Liberty {view}: unparsed, {error}")
        return None
    voltage, temperature = CORNER_CONDITIONS.get(corner, (None, None))
    attributes = library[2]
    report.check(voltage is not None and abs(float(attributes.get("nom_voltage", 0)) - voltage) < 0.001
                 and abs(float(attributes.get("nom_temperature", 999)) - temperature) < 0.001,
                 f"Liberty {view}: {attributes.get('nom_voltage')} V, {attributes.get('nom_temperature')} C "
                 f"(wants {voltage} V, {temperature} C)")
    cells = [child for child in library[3] if child[0] == "cell"]
    report.check(len(cells) == 1 and cells[0][1] == [top], f"Liberty {view}: cells {[cell[1] for cell in cells]}")
    if not cells:
        return None
    pins = liberty_pins(cells[0])
    missing, extra = sorted(set(netlist) - set(pins)), sorted(set(pins) - set(netlist))
    wrong = [name for name in netlist if name in pins and pins[name][0].get("direction") != netlist[name]]
    report.check(not missing and not extra and not wrong,
                 f"Liberty {view}: {len(pins)} pins, missing {missing[:4]}, extra {extra[:4]}, direction differs {wrong[:4]}")
    arcs, lacking, clock_ports = Counter(), [], []
    delays = []
    for name, (pin_attributes, children) in pins.items():
        timings = [(child[2].get("related_pin"), child[2].get("timing_type", "combinational"), child)
                   for child in children if child[0] == "timing"]
        arcs.update(kind for _, kind, _ in timings)
        if name in clocks:
            clock_ports.append(name)
            if pin_attributes.get("clock") != "true":
                lacking.append(f"{name} not a clock")
            continue
        clock = timed.get(name)
        if clock is None:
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
    report.check(not lacking and sorted(clock_ports) == sorted(clocks),
                 f"Liberty {view}: clocks {clock_ports}; every port timed in this mode and read by the logic "
                 f"has its checks or delay: {len(lacking)} lack them {lacking[:3]}")
    summary = ", ".join(f"{kind} {count}" for kind, count in sorted(arcs.items()))
    print(f"      Liberty {view} arcs: {summary}")
    return arcs, (sum(delays) / len(delays) if delays else None)


def tcl_commands(text):
    """(line number, words) of each command; a bracketed call stays one word."""
    commands = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        commands.append((number, tcl_words(line)))
    return commands


def port_pattern(pattern):
    """A port name pattern as the timer reads it: * and ? are wild, brackets are bus bits."""
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern) + "$")


def named_ports(word, ports):
    """Ports that a [get_ports ...] word names."""
    match = re.fullmatch(r"\[get_ports (?:\{([^}]*)\}|([^\s{}]+))\]", word)
    if not match:
        return None
    found = []
    for pattern in (match.group(1) or match.group(2)).split():
        regex = port_pattern(pattern)
        found += [port for port in ports if regex.match(port)]
    return found


def port_budgets(limits, mode):
    """[(name patterns, input_ns, output_ns)] of the limits' port entries that hold in a mode."""
    entries = []
    for entry in limits.get("timing", {}).get("port", []):
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if "input_ns" in entry or "output_ns" in entry:
            entries.append(([port_pattern(name) for name in entry["name"]], entry.get("input_ns"), entry.get("output_ns")))
    return entries


def budget_of(entries, port, direction):
    key = 1 if direction == "input" else 2
    for entry in entries:
        if entry[key] is not None and any(regex.match(port) for regex in entry[0]):
            return entry[key]
    return None


def read_arrival(path):
    arrivals = {}
    for line in open(path):
        match = re.fullmatch(r"(\S+) registers (\d+) early (\S+) late (\S+)", line.strip())
        if match:
            arrivals[match.group(1)] = (float(match.group(3)), float(match.group(4)))
    return arrivals


def sdc_reads(path, netlist_path, top, libraries, command):
    status, output = run_script(command, "".join(f"read_liberty {library}\n" for library in libraries)
                                + f"read_verilog {netlist_path}\nlink_design {top}\nputs SDC-BEGIN\nread_sdc {path}\n"
                                "puts \"SDC-END clocks [llength [all_clocks]]\"\n")
    if status is None:
        return False, output
    after = output.split("SDC-BEGIN", 1)[-1]
    problems = [line for line in after.splitlines() if re.search(r"\b(Error|ERROR|Warning|WARNING)\b", line)]
    ended = re.search(r"SDC-END clocks (\d+)", after)
    ok = status == 0 and not problems and ended is not None and ended.group(1) == "3"
    return ok, (problems or [ended.group(0) if ended else (output.strip().splitlines() or ["no output"])[-1]])[0]


def check_sdc(report, view, path, netlist, netlist_path, clocks, libraries, top, limits, arrival_path, sta):
    mode = view.split("_")[0]
    text = open(path).read()
    commands = tcl_commands(text)

    # plain SDC alone: no file sourced, no variable, no command a chip team's timer lacks
    foreign = []
    for number, words in commands:
        inner = re.findall(r"(?<![\w\]])\[(\w+)", " ".join(words))
        if words[0] not in SDC_COMMANDS or any(name not in OBJECT_COMMANDS for name in inner) \
                or any("$" in word or word.startswith("{*}") for word in words):
            foreign.append(f"line {number} {' '.join(words)[:60]}")
    report.check(commands and not foreign,
                 f"SDC {view}: {len(commands)} commands, all plain SDC: {len(foreign)} are not {foreign[:2]}")
    drive = [number for number, words in commands if words[0] == "set_driving_cell"]
    report.check(not drive, f"SDC {view}: no port drive, which the timing view would count twice: {len(drive)} set_driving_cell")

    read, message = sdc_reads(path, netlist_path, top, libraries, sta)
    report.check(read, f"SDC {view}: OpenSTA reads it on the netlist with the kit's {view.split('_')[-1]} Liberty ({message})")

    # port delays: the specification's budget moved by the mean register clock arrival
    arrivals = read_arrival(arrival_path) if arrival_path and os.path.exists(arrival_path) else {}
    entries = port_budgets(limits, mode)
    held, delays, wrong = set(), {}, []
    for number, words in commands:
        if words[0] == "set_case_analysis" and len(words) == 3:
            held.update(named_ports(words[2], netlist) or [])
        if words[0] not in ("set_input_delay", "set_output_delay"):
            continue
        options = dict(zip(words[1:-1:2], words[2:-1:2]))
        side = "max" if "-max" in options else "min" if "-min" in options else None
        named = named_ports(words[-1], netlist)
        if side is None or named is None or "-clock" not in options or "-reference_pin" in options:
            wrong.append(f"line {number} unparsed")
            continue
        direction = "input" if words[0] == "set_input_delay" else "output"
        clock, value = options["-clock"], float(options["-" + side])
        early, late = arrivals.get(clock, (None, None))
        for port in named:
            delays[(port, side)] = clock
            budget = budget_of(entries, port, direction)
            if budget is None or early is None:
                wrong.append(f"{port} {side}: no budget or arrival")
                continue
            shift = {("input", "max"): late, ("input", "min"): early,
                     ("output", "max"): -early, ("output", "min"): -late}[(direction, side)]
            expected = budget[1 if side == "max" else 0] + shift
            if abs(value - expected) > 0.0015:
                wrong.append(f"{port} {side} {value:.3f}, wants {expected:.3f}")
    bound = [port for port, direction in netlist.items()
             if budget_of(entries, port, direction) is not None and port not in held and port not in clocks]
    unset = [f"{port} {side}" for port in bound for side in ("max", "min") if (port, side) not in delays]
    report.check(arrivals and delays and not wrong and not unset,
                 f"SDC {view}: {len(delays)} port delays, each the budget of the limits moved by the mean register "
                 f"clock arrival ({', '.join(f'{clock} {late:.3f}' for clock, (early, late) in arrivals.items()) or 'none'}): "
                 f"{len(wrong)} differ {wrong[:2]}, {len(unset)} missing {unset[:2]}")


def check_spef(report, corner, path, top, netlist):
    design, ports, nets, ends, in_ports, unit, total = None, set(), 0, 0, False, None, 0.0
    try:
        with open(path) as spef:
            for line in spef:
                if line.startswith("*D_NET"):
                    nets += 1
                    in_ports = False
                    total += float(line.split()[2])
                elif line.startswith("*END"):
                    ends += 1
                elif line.startswith("*DESIGN "):
                    design = line.split(None, 1)[1].strip().strip('"')
                elif line.startswith("*C_UNIT"):
                    words = line.split()
                    unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}.get(words[2].upper(), float("nan"))
                elif line.startswith("*PORTS"):
                    in_ports = True
                elif in_ports and line.strip():
                    words = line.split()
                    if len(words) >= 2 and words[1] in ("I", "O", "B"):
                        ports.add(words[0])
    except (OSError, ValueError, IndexError) as error:
        report.check(False, f"SPEF {corner}: {error}")
        return None
    missing = sorted(set(netlist) - ports)
    report.check(design == top and nets > 0 and nets == ends and not missing,
                 f"SPEF {corner}: design {design}, {nets} nets each closed ({ends}), "
                 f"{len(ports)} ports, missing {missing[:4]}")
    return nets, (total * unit if unit else None)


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
    parser.add_argument("--gds", required=True)
    parser.add_argument("--liberty", nargs="+", action="append", help="MODE_CORNER=FILE")
    parser.add_argument("--sdc", nargs="+", action="append", help="MODE_CORNER=FILE")
    parser.add_argument("--spef", nargs="+", action="append", help="CORNER=FILE")
    parser.add_argument("--arrival", nargs="+", action="append", help="MODE_CORNER=FILE, the mean register clock arrival")
    parser.add_argument("--kit-liberty", nargs="+", action="append", help="CORNER=FILE, the kit's cells and macros")
    parser.add_argument("--views", nargs="+", default=["func_slow", "func_typ", "func_fast", "shift_slow", "shift_fast"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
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
    with open(args.limits, "rb") as file:
        limits = tomllib.load(file)

    settings.update(tech_lef=args.tech_lef, openroad=args.openroad)
    macro = check_lef(report, args.lef, args.def_file, netlist, table, order, settings, args.top)
    print(f"      LEF pins: {len(macro['pins'])} ({len(macro['pins']) - 2} signal, VDD and VSS)")

    # ports that carry arcs in each mode: the port table's clocks in func, the chains' in shift
    clocks = sorted(name for name, (_, clock, _) in table.items() if clock == "")
    timed = {"func": {name: clock for name, (_, clock, _) in table.items() if clock in netlist},
             "shift": {}}
    for chain, clock in chain_clocks(args.settings).items():
        timed["shift"][f"scan_in[{chain}]"] = clock
        timed["shift"][f"scan_out[{chain}]"] = clock

    libraries, constraints, spefs = named_files(args.liberty), named_files(args.sdc), named_files(args.spef)
    arrivals, kit = named_files(args.arrival), named_lists(args.kit_liberty)
    report.check(sorted(libraries) == sorted(args.views) and sorted(constraints) == sorted(args.views)
                 and sorted(spefs) == sorted(args.corners),
                 f"views {args.views}: Liberty {sorted(libraries)}, SDC {sorted(constraints)}; SPEF {sorted(spefs)}")
    results = {}
    for view in args.views:
        mode, corner = view.split("_", 1)
        if view in libraries:
            results[view] = check_liberty(report, view, corner, libraries[view], args.top, netlist, used,
                                          timed.get(mode, {}), clocks, args.sta)
        if view in constraints:
            check_sdc(report, view, constraints[view], netlist, args.netlist, clocks, kit.get(corner, []), args.top,
                      limits, arrivals.get(view), args.sta)

    # each mode alike at every corner, and slower at the slow one
    for mode in sorted({view.split("_")[0] for view in args.views}):
        views = [view for view in args.views if view.startswith(mode + "_")]
        arc_sets = {view: results[view][0] for view in views if results.get(view)}
        report.check(len(arc_sets) == len(views) and len({tuple(sorted(arcs.items())) for arcs in arc_sets.values()}) == 1,
                     f"Liberty {mode}: the same arcs at every corner")
        delays = [results[view][1] if results.get(view) else None for view in views]
        report.check(None not in delays and all(a > b for a, b in zip(delays, delays[1:])),
                     f"Liberty {mode}: least clock-to-output, mean over the outputs, falls from slow to fast: "
                     + ", ".join("-" if value is None else f"{value:.3f}" for value in delays) + " ns")

    extracted = {corner: check_spef(report, corner, spefs[corner], args.top, netlist) for corner in args.corners if corner in spefs}
    totals = [extracted[corner][1] if extracted.get(corner) else None for corner in args.corners]
    report.check(None not in totals and len({extracted[corner][0] for corner in args.corners}) == 1
                 and all(a > b for a, b in zip(totals, totals[1:])),
                 "SPEF: the same nets at every corner, total capacitance falling from slow to fast: "
                 + ", ".join("-" if value is None else f"{value:.1f}" for value in totals) + " pF")

    die, _ = read_def_pins(args.def_file)
    check_gds(report, args.gds, args.top, die)

    if report.failures:
        print(f"check_views: FAIL, {len(report.failures)} checks: " + "; ".join(f.split(":")[0] for f in report.failures[:4]))
        sys.exit(1)
    print("check_views: pass")


if __name__ == "__main__":
    main()
