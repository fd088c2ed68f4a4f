#!/usr/bin/env python3
"""Finish the block's LEF abstract for the chip top: pin order, origin and obstructions."""

import argparse
import re
import sys

OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")


def fail(message):
    print(f"abstract: {message}")
    sys.exit(1)


def table_names(path):
    """Port names of the interface specification's port table, in its order."""
    lines = open(path).read().splitlines()
    try:
        start = lines.index("Ports")
    except ValueError:
        fail(f"{path} has no Ports section")
    names, in_first_column, seen_header = [], False, False
    for line in lines[start + 2:]:
        if re.match(r"^\S", line) and line.strip() and not line.startswith(".."):
            break
        if line.startswith("   * - "):
            in_first_column = True
            if not seen_header:
                seen_header = True
                in_first_column = False
                continue
            names += re.findall(r"``([^`]+)``", line)
        elif line.startswith("     - "):
            in_first_column = False
        elif in_first_column:
            names += re.findall(r"``([^`]+)``", line)
    if not names:
        fail(f"no ports found in the port table of {path}")
    return names


def die_area(path):
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                return [value / dbu for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                break
    fail(f"no DIEAREA in {path}")


def layer_spacing(path):
    """Widest spacing rule of each metal layer, from its SPACING or SPACINGTABLE."""
    spacing, layer = {}, None
    text = open(path).read()
    for block in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        layer, body = block.group(1), block.group(2)
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)]
        table = re.search(r"SPACINGTABLE(.*?);", body, re.S)
        if table:
            for row in re.findall(r"WIDTH\s+[\d.]+((?:\s+[\d.]+)+)", table.group(1)):
                values += [float(value) for value in row.split()]
        if values:
            spacing[layer] = max(values)
    return spacing


def read_abstract(path):
    """Header lines, macro lines before the pins, each pin's lines, and the closing lines."""
    lines = open(path).read().splitlines()
    head, macro, pins, tail = [], [], {}, []
    index = 0
    while index < len(lines) and not lines[index].startswith("MACRO "):
        head.append(lines[index])
        index += 1
    if index == len(lines):
        fail(f"{path} has no MACRO")
    while index < len(lines) and not lines[index].strip().startswith("PIN "):
        macro.append(lines[index])
        index += 1
    while index < len(lines) and lines[index].strip().startswith("PIN "):
        name = lines[index].split()[1]
        block = []
        while True:
            if index == len(lines):
                fail(f"pin {name} of {path} has no END")
            block.append(lines[index])
            index += 1
            if block[-1].strip() == f"END {name}":
                break
        pins[name] = block
    while index < len(lines) and lines[index].strip() != "OBS":
        if lines[index].strip().startswith("END "):
            break
        index += 1
    if index < len(lines) and lines[index].strip() == "OBS":
        while index < len(lines) and lines[index].strip() != "END":
            index += 1
        index += 1
    tail = lines[index:]
    return head, macro, pins, tail


def shifted(lines, dx, dy):
    """Lines with every RECT moved by dx, dy; shapes other than rectangles are refused."""
    out = []
    for line in lines:
        if re.match(r"^\s*(POLYGON|PATH)\b", line):
            fail(f"pin shape other than a rectangle: {line.strip()}")
        match = RECT.match(line)
        if match:
            x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
            line = f"{match.group(1)}{x1 + dx:.3f} {y1 + dy:.3f} {x2 + dx:.3f} {y2 + dy:.3f}{match.group(6)}"
        out.append(line)
    return out


def pin_shapes(block):
    shapes, layer = [], None
    for line in block:
        words = line.split()
        if words[:1] == ["LAYER"] and words[1] != ";" and "PORT" not in line:
            layer = words[1]
        match = RECT.match(line)
        if match and layer:
            shapes.append((layer, *(float(value) for value in match.group(2, 3, 4, 5))))
    return shapes


def blocked_rects(width, height, keepouts):
    """The die less the keep-outs, as rectangles in vertical slabs, merged along x."""
    xs = sorted({0.0, width} | {min(max(x, 0.0), width) for box in keepouts for x in (box[0], box[2])})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        if right - left < 1e-6:
            continue
        cuts = sorted((max(box[1], 0.0), min(box[3], height)) for box in keepouts
                      if box[0] < right - 1e-6 and box[2] > left + 1e-6)
        bottom = 0.0
        for low, high in cuts:
            if low > bottom + 1e-6:
                slabs.append([left, bottom, right, low])
            bottom = max(bottom, high)
        if bottom < height - 1e-6:
            slabs.append([left, bottom, right, height])
    merged = []
    for rect in sorted(slabs, key=lambda r: (r[1], r[3], r[0])):
        last = merged[-1] if merged else None
        if last and abs(last[1] - rect[1]) < 1e-6 and abs(last[3] - rect[3]) < 1e-6 and abs(last[2] - rect[0]) < 1e-6:
            last[2] = rect[2]
        else:
            merged.append(rect)
    return merged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="LEF abstract as the layout tool wrote it")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die = die_area(args.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    dx, dy = 0.0 - die[0], 0.0 - die[1]
    spacing = layer_spacing(args.tech_lef)
    head, macro, pins, tail = read_abstract(args.abstract)

    # pins by interface, in the order of the port table, buses from the top bit down
    order = []
    for name in table_names(args.interface):
        base = re.sub(r"\[\d+:\d+\]$", "", name)
        if base in pins:
            found = [base]
        else:
            found = sorted((pin for pin in pins if re.fullmatch(re.escape(base) + r"\[\d+\]", pin)),
                           key=lambda pin: -int(pin.rsplit("[", 1)[1][:-1]))
        if not found:
            fail(f"port {name} of the port table is not in the abstract")
        order += [pin for pin in found if pin not in order]
    supplies = [name for name, block in pins.items() if re.search(r"USE (POWER|GROUND)", "\n".join(block))]
    left_out = [name for name in pins if name not in order and name not in supplies]
    if left_out:
        fail(f"pins missing from the port table: {left_out[:5]}")
    if sorted(supplies) != ["VDD", "VSS"]:
        fail(f"supply pins {supplies}, wants VDD and VSS")
    order += ["VDD", "VSS"]

    # outline from the origin; the GDS cell keeps the layout's own origin, which FOREIGN carries
    out = list(head)
    for line in macro:
        words = line.split()
        if words[:1] == ["FOREIGN"]:
            line = f"  FOREIGN {words[1]} {dx:.3f} {dy:.3f} ;"
        elif words[:1] == ["SIZE"]:
            line = f"  SIZE {width:.3f} BY {height:.3f} ;"
        out.append(line)
    # supply pins are the straps alone; short pieces of the supply layer stay under the obstructions
    stubs = 0
    for name in supplies:
        kept = []
        for line in pins[name]:
            match = RECT.match(line)
            if match and float(match.group(5)) - float(match.group(3)) < height / 2:
                stubs += 1
                continue
            kept.append(line)
        pins[name] = kept

    shapes = []
    for name in order:
        block = shifted(pins[name], dx, dy)
        shapes += pin_shapes(block)
        out += block

    # every layer closed over the die, with a spacing's clearance round each pin
    out.append("  OBS")
    for layer in OBSTRUCTED_LAYERS:
        if layer not in spacing:
            fail(f"no spacing rule for {layer} in {args.tech_lef}")
        clearance = spacing[layer]
        keepouts = [(x1 - clearance, y1 - clearance, x2 + clearance, y2 + clearance)
                    for shape_layer, x1, y1, x2, y2 in shapes if shape_layer == layer]
        out.append(f"    LAYER {layer} ;")
        for x1, y1, x2, y2 in blocked_rects(width, height, keepouts):
            out.append(f"      RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;")
    out.append("  END")
    out += tail
    with open(args.out, "w") as lef:
        lef.write("\n".join(out) + "\n")
    print(f"abstract: {len(order)} pins, outline {width:.2f} x {height:.2f} um, "
          f"obstructions on {', '.join(OBSTRUCTED_LAYERS)}, {stubs} short supply shapes left to them")


if __name__ == "__main__":
    main()
