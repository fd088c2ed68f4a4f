#!/usr/bin/env python3
"""Write the sign-off feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="DEF with the power grid")
parser.add_argument("--config", required=True, help="sign-off configuration whose [power] sources are written")
parser.add_argument("--pitch", type=float, default=120.0, help="pitch of each rail's chip straps, um")
parser.add_argument("--first", nargs=2, type=float, default=[60.0, 120.0], metavar=("VDD", "VSS"),
                    help="height of each rail's first chip strap, um")
parser.add_argument("--check", action="store_true", help="fail if the configuration differs, write nothing")
args = parser.parse_args()

text = open(args.def_file).read()
if "\nSPECIALNETS " not in text:
    sys.exit(f"power_sources: no SPECIALNETS section in {args.def_file}")
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
special = text[text.index("\nSPECIALNETS "):text.index("END SPECIALNETS")]

# full-height TopMetal1 straps of each rail
straps = {}
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    if net not in ("VDD", "VSS"):
        continue
    for match in re.finditer(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
        width, x0, y0, x1, y1 = (int(value) for value in match.groups())
        if x0 == x1 and y1 - y0 > 1000 * units:
            straps.setdefault(net, []).append((x0 / units, y0 / units, y1 / units))
for net in ("VDD", "VSS"):
    if not straps.get(net):
        sys.exit(f"power_sources: no full-height TopMetal1 strap of {net} in {args.def_file}")

# one feed point at each crossing
lines = []
for net, first in zip(("VDD", "VSS"), args.first):
    lines.append(f"sources.{net} = [")
    bottom = min(y0 for x, y0, y1 in straps[net])
    top = max(y1 for x, y0, y1 in straps[net])
    y = first
    while y <= top:
        if y >= bottom:
            points = [f'["TopMetal1", {x:.2f}, {y:.1f}]' for x, y0, y1 in sorted(straps[net]) if y0 <= y <= y1]
            lines.append("  " + ", ".join(points) + ",")
        y += args.pitch
    lines.append("]")
block = "\n".join(lines) + "\n"

config = open(args.config).read()
pattern = re.compile(r"sources\.VDD = \[\n.*?\n\]\nsources\.VSS = \[\n.*?\n\]\n", re.S)
if not pattern.search(config):
    sys.exit(f"power_sources: no sources.VDD and sources.VSS lists in {args.config}")
updated = pattern.sub(lambda match: block, config, count=1)
count = sum(line.count("TopMetal1") for line in lines)
if args.check:
    if updated != config:
        sys.exit(f"power_sources: FAIL, the feed points of {args.config} differ from the straps of {args.def_file}")
    print(f"power_sources: pass, {count} feed points match the straps")
else:
    open(args.config, "w").write(updated)
    print(f"power_sources: {count} feed points written to {args.config}")
