#!/usr/bin/env python3
import re
import sys

import klayout.db as db
import klayout.lay as lay

BIN = 2.0                 # um
LIMIT_MV = 16.8           # 2.4% of 0.7 V
STEPS = 8
COLORS = [0x1f3b9a, 0x2a66c8, 0x2f9bd6, 0x37c0a0, 0x8fd14f, 0xe3d53a, 0xf29b30, 0xd8402b]
NOMINAL = {"VDD": 0.7, "VSS": 0.0}

def_path, vdd_path, vss_path, title, out_path = sys.argv[1:6]

# DIE
header = open(def_path).read(20000)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
corners = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", header).groups()]
width, height = corners[2] - corners[0], corners[3] - corners[1]

# WORST DROP PER BIN
maps = {}
for net, path in (("VDD", vdd_path), ("VSS", vss_path)):
    worst = {}
    for line in open(path):
        fields = line.strip().split(",")
        if len(fields) < 6 or fields[0] == "Instance":
            continue
        x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
        key = (int((x - corners[0]) // BIN), int((y - corners[1]) // BIN))
        drop = abs(volts - NOMINAL[net]) * 1e3
        worst[key] = max(worst.get(key, 0.0), drop)
    if not worst:
        sys.exit(f"ir_map: no node voltages in {path}")
    maps[net] = worst

# LAYOUT OF THE PICTURE
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_map")
levels = [layout.layer(index + 1, 0) for index in range(STEPS)]
frame = layout.layer(20, 0)
text = layout.layer(21, 0)
# The colours span the worst drop of both rails, so that a small drop still shows its shape.
scale = max(max(worst.values()) for worst in maps.values())
gap = 0.15 * width
text_size = height / 30.0
for panel, net in enumerate(("VDD", "VSS")):
    left = panel * (width + gap)
    top.shapes(frame).insert(db.DBox(left, 0, left + width, height))
    for (column, row), drop in maps[net].items():
        level = min(int(drop / scale * STEPS), STEPS - 1)
        x = left + column * BIN
        y = row * BIN
        top.shapes(levels[level]).insert(db.DBox(x, y, x + BIN, y + BIN))
    worst = max(maps[net].values())
    top.shapes(text).insert(db.DText(f"{net} worst {worst:.2f} mV", db.DTrans(db.DVector(left, -1.5 * text_size))))
top.shapes(text).insert(db.DText(title, db.DTrans(db.DVector(0, height + 0.8 * text_size))))
legend = f"{scale / STEPS:.2f} mV a colour from blue to red, limit {LIMIT_MV} mV"
top.shapes(text).insert(db.DText(legend, db.DTrans(db.DVector(0, -3.0 * text_size))))

# RENDERING
view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("ir_map").cell_index(), index)
for layer_index, color in zip(levels + [frame, text], COLORS + [0x808080, 0xffffff]):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if layer_index not in (frame,) else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", f"{text_size}")
view.max_hier()
view.zoom_box(db.DBox(-0.05 * width, -4.5 * text_size, 2 * width + gap + 0.05 * width, height + 2.5 * text_size))
pixels_wide = 1200
pixels_high = int(pixels_wide * (height + 7 * text_size) / (2.1 * width + gap))
view.save_image(out_path, pixels_wide, pixels_high)
print(f"ir_map: {out_path}")
