"""Draw a layout dump from scripts/layout_dump.tcl as a small PNG."""
import sys

import klayout.db as db
import klayout.lay as lay

dump, png = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("kfme")
colours = {"die": 0x000000, "cell": 0x3070d0, "macro": 0x909090, "pin": 0xd02020, "pin_edge": 0xe0a000}
layers = {name: layout.layer(number, 0) for number, name in enumerate(colours)}

for line in open(dump):
    fields = line.split()
    kind = fields[0]
    x1, y1, x2, y2 = map(int, fields[1:5])
    if kind == "pin":
        cx = (x1 + x2) // 2
        cy = (y1 + y2) // 2
        top.shapes(layers["pin"]).insert(db.Box(cx - 5000, cy - 5000, cx + 5000, cy + 5000))
        continue
    top.shapes(layers[kind]).insert(db.Box(x1, y1, x2, y2))

    # macro signal pins: bottom edge in R0, top edge when mirrored
    if kind == "macro":
        if fields[5] in ("R0", "MY"):
            top.shapes(layers["pin_edge"]).insert(db.Box(x1, y1, x2, y1 + 10000))
        else:
            top.shapes(layers["pin_edge"]).insert(db.Box(x1, y2 - 10000, x2, y2))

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
view.save_image(png, 1200, 760)
