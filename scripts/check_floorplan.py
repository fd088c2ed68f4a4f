#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict

from layout_checks import Report, def_statements, tcl_words

UTILIZATION_TOLERANCE = 0.03
SPARE = "spare_*"
ASPECT_TOLERANCE = 0.01
SCAN_DATA, SCAN_ENABLE = "SCD", "SCE"


def tcl_settings(path):
    """The `set NAME VALUE` lines of a settings file, braces kept whole."""
    text = open(path).read()
    settings = {}
    position = 0
    pattern = re.compile(r"^set\s+(\w+)\s+", re.M)
    while match := pattern.search(text, position):
        start = match.end()
        if text[start] == "{":
            depth, end = 0, start
            while True:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
                if depth == 0:
                    break
            settings[match.group(1)] = text[start + 1:end - 1]
        else:
            end = text.index("\n", start)
            settings[match.group(1)] = text[start:end].strip()
        position = end
    return settings


def tcl_list(text):
    """Elements of a Tcl list, without the braces round an element."""
    return [word[1:-1] if word.startswith("{") and word.endswith("}") else word for word in tcl_words(text)]


def read_lef(paths):
    masters = {}
    layers = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and name is None and len(words) == 2:
                layers.setdefault(words[1], None)
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "block": False}
            elif name and words[0] == "CLASS" and "BLOCK" in words:
                masters[name]["block"] = True
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                masters[name]["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if name and words[1] == name:
                    name, pin = None, None
                elif pin is not None:
                    pin = None if words[1] != "PORT" else pin
    return masters


def pin_edge(master):
    """The outline edge nearest to the centre of the signal pins, in the LEF's own frame."""
    width, height = master["size"]
    centres = [((r[0] + r[2]) / 2, (r[1] + r[3]) / 2)
               for pin in master["pins"].values() if pin["use"] == "SIGNAL" for r in pin["rects"]]
    reach = {"S": max(y for _, y in centres), "N": height - min(y for _, y in centres),
             "W": max(x for x, _ in centres), "E": width - min(x for x, _ in centres)}
    return min(reach, key=reach.get)


def placed_edge(edge, orient):
    flips = {"N": {}, "R0": {}, "MX": {"S": "N", "N": "S"}, "FS": {"S": "N", "N": "S"},
             "R180": {"S": "N", "N": "S", "W": "E", "E": "W"}, "S": {"S": "N", "N": "S", "W": "E", "E": "W"},
             "MY": {"W": "E", "E": "W"}, "FN": {"W": "E", "E": "W"}}
    return flips.get(orient, {}).get(edge, edge)


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set(), "rows": 0}
    for section, statement in def_statements(path, ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES")):
        if section is None:
            if statement.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(statement.split()[3])
            elif statement.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", statement)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif statement.startswith("ROW "):
                design["rows"] += 1
            continue
        words = statement.split()
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
            design["components"][words[1]] = {
                "master": words[2],
                "at": (int(place.group(2)), int(place.group(3))) if place else None,
                "orient": place.group(4) if place else None}
        elif section == "PINS":
            text = " ".join(words)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            layer = re.search(r"\+ LAYER (\S+)", text)
            design["pins"][words[1]] = {
                "at": (int(place.group(2)), int(place.group(3))) if place else None,
                "layer": layer.group(1) if layer else None,
                "use": re.search(r"\+ USE (\S+)", text).group(1) if "+ USE" in text else "SIGNAL",
                "direction": re.search(r"\+ DIRECTION (\S+)", text).group(1) if "DIRECTION" in text else None}
        elif section == "NETS":
            text = " ".join(words)
            design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", " ".join(words)))
        elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
            numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(words))]
            design["blockages"].append({"soft": "SOFT" in words, "rect": tuple(numbers[-4:])})
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = tcl_settings(args.settings)
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    report = Report()

    # outline and utilization
    die = design["die"]
    margin = float(settings["core_margin"]) * dbu
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_width, core_height = (core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu
    aspect = core_width / core_height
    target_aspect = float(settings["core_aspect"])
    report.check(abs(aspect - target_aspect) <= ASPECT_TOLERANCE * target_aspect,
                 f"core {core_width:.1f} x {core_height:.1f} um, width to height {aspect:.3f} (target {target_aspect})")
    area = 0.0
    macros = {}
    cells = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            report.check(False, f"{name}: master {component['master']} is in no LEF given")
            continue
        area += master["size"][0] * master["size"][1]
        (macros if master["block"] else cells)[name] = component
    utilization = area / (core_width * core_height)
    target_utilization = float(settings["core_utilization"])
    report.check(abs(utilization - target_utilization) <= UTILIZATION_TOLERANCE,
                 f"utilization {100 * utilization:.1f}% of the core (target {100 * target_utilization:.0f}%, "
                 f"within {100 * UTILIZATION_TOLERANCE:.0f} points)")
    unplaced = [name for name, component in design["components"].items() if component["at"] is None]
    report.check(not unplaced, f"{len(unplaced)} instances unplaced {unplaced[:3]}")

    # macros, orientation from the LEF pin edge, keep-outs
    halo = float(settings["macro_pin_halo"]) * dbu
    rows = tcl_list(settings["macro_rows"])
    expected = {}
    for row, members in zip(rows[0::2], rows[1::2]):
        words = members.split()
        for key, master_name, facing in zip(words[0::3], words[1::3], words[2::3]):
            expected[key] = (row, master_name, facing)
    report.check(len(macros) == len(expected), f"{len(macros)} macros placed, the floorplan names {len(expected)}")
    hard = [b["rect"] for b in design["blockages"] if not b["soft"]]
    soft = [b["rect"] for b in design["blockages"] if b["soft"]]
    boxes = {}
    for key, (row, master_name, facing) in expected.items():
        found = [name for name, component in macros.items() if component["master"] == master_name and key in name]
        if len(found) != 1:
            report.check(False, f"macro {key}: {len(found)} instances of {master_name} hold the key")
            continue
        name = found[0]
        component = macros[name]
        master = masters[master_name]
        width, height = (value * dbu for value in master["size"])
        if component["orient"] in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x, y = component["at"]
        box = (x, y, x + width, y + height)
        boxes[name] = box
        edge = placed_edge(pin_edge(master), component["orient"])
        report.check(edge == facing, f"macro {name} {component['orient']}: LEF pins on edge {pin_edge(master)}, "
                     f"placed facing {edge}, the floorplan wants {facing}")
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        report.check(inside, f"macro {name} lies inside the core")
        if facing == "S":
            front = (box[0], box[1] - halo, box[2], box[1])
        else:
            front = (box[0], box[3], box[2], box[3] + halo)
        covered = any(r[0] <= front[0] + 1 and r[1] <= front[1] + 1 and r[2] >= front[2] - 1 and r[3] >= front[3] - 1
                      for r in hard)
        intruders = [cell for cell, component in cells.items()
                     if front[0] <= component["at"][0] < front[2] and front[1] <= component["at"][1] < front[3]]
        report.check(covered and not intruders,
                     f"macro {name}: {halo / dbu:.0f} um hard halo before its pin face, {len(intruders)} cells inside")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                report.check(False, f"macros {first} and {second} overlap")
    for row in rows[0::2]:
        members = sorted((boxes[name] for name in boxes if expected[next(k for k in expected if k in name)][0] == row))
        for left, right in zip(members, members[1:]):
            if right[0] - left[2] > 1:
                capped = any(r[0] <= left[2] and r[2] >= right[0] for r in soft)
                report.check(capped, f"row {row}: gap at x {left[2] / dbu:.1f} um capped by a soft blockage")
    middle = [boxes[name] for name in boxes if expected[next(k for k in expected if k in name)][0] == "middle"]
    if middle:
        back = min(box[1] for box in middle)
        for box in middle:
            if box[1] - back > 1:
                filled = any(r[0] <= box[0] + 1 and r[2] >= box[2] - 1 and r[1] <= back + 1 and r[3] >= box[1] - 1
                             for r in hard)
                report.check(filled, f"middle row: pocket behind the macro at x {box[0] / dbu:.1f} um holds a hard blockage")

    # pins by edge and layer
    west = tcl_list(settings["west_ports"])
    horizontal, vertical = settings["pin_layer_horizontal"], settings["pin_layer_vertical"]
    wrong_side, wrong_layer = [], []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != settings["supply_top_layer"]:
                wrong_layer.append(name)
            continue
        x, y = pin["at"]
        side = "W" if x <= die[0] + 2 * dbu else "S" if y <= die[1] + 2 * dbu else "other"
        want = "W" if any(fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*")) or name == pattern
                          for pattern in west) else "S"
        if side != want:
            wrong_side.append(f"{name} on {side}, wants {want}")
        if pin["layer"] != (horizontal if want == "W" else vertical):
            wrong_layer.append(name)
    report.check(not wrong_side, f"pin sides, sample bus west and all else south: {len(wrong_side)} misplaced {wrong_side[:4]}")
    report.check(not wrong_layer, f"pin layers: {len(wrong_layer)} pins on other layers {wrong_layer[:4]}")

    # layers
    signal_low, signal_high = settings["signal_layers"].split("-")
    supply_top = settings["supply_top_layer"]
    layer_order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    above = layer_order[layer_order.index(supply_top) + 1:]
    report.check((signal_low, signal_high) == ("Metal2", "Metal5"), f"signal layers {signal_low} to {signal_high}")
    report.check(supply_top == "TopMetal1" and not design["special_layers"] & set(above),
                 f"supply on {sorted(design['special_layers'])}, nothing above {supply_top}")

    # scan chains
    lef_pins = {name: master["pins"] for name, master in masters.items()}
    net_of = {}
    driver_of = {}
    readers = defaultdict(list)
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver_of[net] = ("PIN", pin)
                else:
                    readers[net].append(("PIN", pin))
                continue
            master = design["components"].get(owner, {}).get("master")
            direction = lef_pins.get(master, {}).get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                driver_of[net] = (owner, pin)
            else:
                readers[net].append((owner, pin))

    def clock_port(instance):
        pin = "CLK"
        for _ in range(16):
            net = net_of.get((instance, pin))
            owner, out = driver_of.get(net, (None, None))
            if owner is None:
                return None
            if owner == "PIN":
                return out
            instance = owner
            pins = lef_pins[design["components"][owner]["master"]]
            pin = "CLK" if "CLK" in pins else "A" if "A" in pins else None
            if pin is None:
                return None
        return None

    scan_out_gate = settings["scan_out_gate"]

    def through_buffers(net):
        """Readers of a net, looking through the buffers and inverter pairs that repair added."""
        found, queue = [], [(net, 0)]
        while queue:
            net, inversions = queue.pop()
            for owner, pin in readers.get(net, []):
                master = design["components"].get(owner, {}).get("master", "")
                if owner != "PIN" and re.search(r"_buf_|_dlygate", master):
                    queue.append((net_of.get((owner, "X")), inversions))
                elif owner != "PIN" and re.search(r"_inv_", master):
                    queue.append((net_of.get((owner, "Y")), inversions + 1))
                elif owner != "PIN" and master == scan_out_gate and pin == "A" \
                        and _driven_by(net_of.get((owner, "B")), "scan_mode", driver_of, net_of, design, lef_pins):
                    queue.append((net_of.get((owner, "X")), inversions))
                elif inversions % 2 == 0:
                    found.append((owner, pin))
        return found

    # spare flops are tied off and belong to no chain, so they are counted apart by name
    scan_flops = {name for name, component in cells.items() if SCAN_DATA in lef_pins.get(component["master"], {})}
    spare_flops = {name for name in scan_flops if fnmatch.fnmatchcase(name, SPARE)}
    scan_flops -= spare_flops
    chain_words = tcl_list(settings["scan_chains"])
    chain_clock = {int(chain): clock for clock, chains in zip(chain_words[0::2], chain_words[1::2]) for chain in chains.split()}
    sync_first = settings["sync_first_stage"]
    on_chain = set()
    for chain, clock in sorted(chain_clock.items()):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        while net is not None:
            sinks = through_buffers(net)
            nexts = [owner for owner, pin in sinks if pin == SCAN_DATA]
            ends = [pin for owner, pin in sinks if owner == "PIN" and pin == f"scan_out[{chain}]"]
            if ends or len(nexts) != 1:
                break
            order.append(nexts[0])
            if len(order) > len(scan_flops):
                break
            net = net_of.get((nexts[0], "Q"))
        ended = net is not None and ("PIN", f"scan_out[{chain}]") in through_buffers(net)
        clocks = {clock_port(flop) for flop in order}
        last = order[-1].replace("\\", "") if order else ""
        report.check(ended and order and clocks == {clock} and not fnmatch.fnmatchcase(last, sync_first),
                     f"chain {chain}: scan_in[{chain}] to scan_out[{chain}] through {len(order)} flops on {sorted(map(str, clocks))}, "
                     f"wants {clock}; ends on {last or 'nothing'}")
        on_chain.update(order)
    off_chain = scan_flops - on_chain
    report.check(not off_chain and len(chain_clock) == 8,
                 f"{len(on_chain)} of {len(scan_flops)} scan flops on {len(chain_clock)} chains, {len(off_chain)} off chain "
                 f"{sorted(off_chain)[:3]}")
    print(f"note  {len(spare_flops)} spare flops ({SPARE}) set apart from the chains and the scan enable, "
          "since their inputs are tied and nothing reads them")
    enables = {flop: net_of.get((flop, SCAN_ENABLE)) for flop in scan_flops}
    stray = sorted(flop for flop, net in enables.items()
                   if not (net and _driven_by(net, "scan_en", driver_of, net_of, design, lef_pins)))
    report.check(not stray, f"every scan enable comes from scan_en: {len(stray)} do not {stray[:3]}")

    if report.failures:
        sys.exit(f"check_floorplan: FAIL, {len(report.failures)} checks failed")
    print("check_floorplan: pass")


def _driven_by(net, port, driver_of, net_of, design, lef_pins):
    # timing repair can string dozens of buffers on the scan enable, so the walk ends only at a port or a loop
    seen = set()
    while net not in seen:
        seen.add(net)
        owner, pin = driver_of.get(net, (None, None))
        if owner == "PIN":
            return pin == port
        if owner is None:
            return False
        pins = lef_pins[design["components"][owner]["master"]]
        if "A" not in pins or len([p for p in pins.values() if p["direction"] == "INPUT" and p["use"] == "SIGNAL"]) != 1:
            return False
        net = net_of.get((owner, "A"))
    return False


if __name__ == "__main__":
    main()
