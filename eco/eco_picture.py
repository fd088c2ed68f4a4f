import re

import pya

# cells of the ECO from the routed DEF, with their sizes from the cell LEF
sizes = {}
macro = None
for line in open(lef):
    words = line.split()
    if words[:1] == ["MACRO"]:
        macro = words[1]
    elif words[:1] == ["SIZE"] and macro:
        sizes[macro] = (float(words[1]), float(words[3]))

boxes = []
for line in open(design):
    match = re.match(r"\s*- (\S+) (\S+) .*PLACED \( (\d+) (\d+) \) (\S+)", line)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if not (name.startswith("eco_") or name.startswith("u_ahb.core_reset_")):
        continue
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    boxes.append(pya.DBox(int(x) / 1000, int(y) / 1000, int(x) / 1000 + width, int(y) / 1000 + height))
if not boxes:
    raise SystemExit("eco_picture: no ECO cell in " + design)

view = pya.LayoutView()
view.load_layout(gds, True)
layout = view.active_cellview().layout()
top = layout.top_cell()
marker = layout.layer(255, 0)
for box in boxes:
    top.shapes(marker).insert(box)
area = pya.DBox()
for box in boxes:
    area += box
area = area.enlarged(40, 40)
top.shapes(marker).insert(pya.DPath([area.p1, pya.DPoint(area.left, area.top), area.p2, pya.DPoint(area.right, area.bottom), area.p1], 4))
view.max_hier()
view.add_missing_layers()

# active, poly and Metal1 dimmed under the marked cells, which are filled red
shown = {1: 0x505050, 5: 0x703030, 8: 0x304070, 10: 0x305030}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    source = properties.source_layer
    if source == 255:
        properties.fill_color = 0xff2020
        properties.frame_color = 0xff2020
        properties.dither_pattern = 0
        properties.visible = True
    elif source in shown:
        properties.fill_color = shown[source]
        properties.frame_color = shown[source]
        properties.visible = True
    else:
        properties.visible = False
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_box(top.dbbox())
view.save_image(whole, 1100, 850)
view.zoom_box(area)
view.save_image(zoom, 1400, int(1400 * area.height() / area.width()))
print(f"eco_picture: {len(boxes)} cells marked, zoom on {area}")
