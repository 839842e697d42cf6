"""Draw the overflowing GCells of a global-route congestion report over a layout dump."""
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# dump from scripts/layout_dump.tcl, report from global_route -congestion_report_file
dump, report, png = sys.argv[1:4]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("kfme")
# overflow red horizontal, blue vertical, dark where a GCell has no capacity
colours = {"die": 0x000000, "macro": 0xb0b0b0, "pin_edge": 0xe0a000,
           "H": 0xff6060, "V": 0x6080ff, "H0": 0xa00000, "V0": 0x002080}
layers = {name: layout.layer(number, 0) for number, name in enumerate(colours)}

for line in open(dump):
    fields = line.split()
    if fields[0] not in ("die", "macro"):
        continue
    x1, y1, x2, y2 = map(int, fields[1:5])
    top.shapes(layers[fields[0]]).insert(db.Box(x1, y1, x2, y2))
    if fields[0] == "macro":
        if fields[5] in ("R0", "MY"):
            top.shapes(layers["pin_edge"]).insert(db.Box(x1, y1, x2, y1 + 4000))
        else:
            top.shapes(layers["pin_edge"]).insert(db.Box(x1, y2 - 4000, x2, y2))

totals = collections.Counter()
kind = capacity = overflow = None
for line in open(report):
    line = line.strip()
    if line.startswith("violation type"):
        kind = line.split(":")[1].split()[0][0]
    elif line.startswith("comment"):
        capacity, overflow = (int(value) for value in re.search(r"capacity:(\d+) usage:\d+ overflow:(\d+)", line).groups())
    elif line.startswith("bbox"):
        x1, y1, x2, y2 = (round(float(value) * 1000) for value in re.findall(r"-?\d+\.\d+", line)[:4])
        name = kind + ("0" if capacity == 0 else "")
        top.shapes(layers[name]).insert(db.Box(x1, y1, x2, y2))
        totals[name] += overflow

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for name, layer in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0"
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(png, 1600, 1000)
print("overflow: horizontal %d (%d at no capacity), vertical %d (%d at no capacity)"
      % (totals["H"] + totals["H0"], totals["H0"], totals["V"] + totals["V0"], totals["V0"]))
