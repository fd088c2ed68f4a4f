#!/usr/bin/env python3
"""Count the nets that cross the macro wall between band A and band B."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--wall", nargs=2, metavar=("MASTER_LOW", "MASTER_HIGH"),
                    default=["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
                    help="masters of the wall's lowest and highest rows")
args = parser.parse_args()

text = open(args.def_file).read()
for section in ("COMPONENTS", "PINS", "NETS"):
    if f"\n{section} " not in text:
        sys.exit(f"crossing_nets: no {section} section in {args.def_file}")
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# cells and macros
components = {}
body = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body):
    name, master, x, y, orient = match.groups()
    components[name] = (master, int(x) / units, int(y) / units)

# wall from the accumulator row's bottom to the middle row's top
macro_sizes = {"RM_IHPSG13_1P_256x64_c2_bm_bist": 118.78, "RM_IHPSG13_2P_512x32_c2_bm_bist": 219.77}
low_rows = [y for master, x, y in components.values() if master == args.wall[0]]
high_rows = sorted(y for master, x, y in components.values() if master == args.wall[1])
if not low_rows or len(high_rows) != 2:
    sys.exit("crossing_nets: the wall's macros were not found")
wall_low = min(low_rows)
wall_high = high_rows[0] + macro_sizes[args.wall[1]]

# ports
ports = {}
body = text[text.index("\nPINS "):text.index("END PINS")]
for match in re.finditer(r"- (\S+) \+ NET[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body):
    ports[match.group(1)] = int(match.group(3)) / units

# nets with pins on both sides
crossing = 0
body = text[text.index("\nNETS "):text.index("END NETS")]
for match in re.finditer(r"\n\s*- (\S+)(.*?);", body, re.S):
    heights = []
    for owner, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
        if owner == "PIN" and pin in ports:
            heights.append(ports[pin])
        elif owner in components and not components[owner][0].startswith("RM_"):
            heights.append(components[owner][2])
    if heights and min(heights) < wall_low and max(heights) > wall_high:
        crossing += 1

print(f"wall from y {wall_low:.2f} to {wall_high:.2f} um, {crossing} nets cross it")
