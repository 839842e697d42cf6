"""Stream a routed DEF to GDS with the kit's KLayout technology."""
import os
import re
import sys

import klayout.db as db

# Cells that the SRAM layouts leave empty on purpose
ALLOWED_EMPTY = ("RM_IHPSG13_1P_BITKIT_16x2_", "RM_IHPSG13_2P_BITKIT_16x2_")

# TECH.lyt IN.def OUT.gds LEF... -- GDS...
tech_file, def_file, gds_file = sys.argv[1:4]
rest = sys.argv[4:]
split = rest.index("--")
lef_files = [os.path.abspath(path) for path in rest[:split]]
gds_files = [os.path.abspath(path) for path in rest[split + 1:]]

# The .lyt names its LEFs and map file relative to the DEF's folder, and a
# DEF read without its LEFs loses the signal vias with only a warning. So
# every path is given here in full.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), config.map_file)

# vias that the signal routing uses: the name after a point
keywords = {"NEW", "MASK", "RECT", "VIRTUAL", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHAPE", "STYLE"}
after_point = re.compile(r"\)\s+([A-Za-z_]\S*)")
used_vias = set()
with open(def_file) as design:
    in_nets = False
    for line in design:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            used_vias.update(name for name in after_point.findall(line) if name not in keywords)

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# LEF abstracts give way to the real layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top.name)
final_top.copy_tree(top)

errors = 0
for via in sorted(used_vias):
    cell = final.cell("VIA_" + via)
    if cell is None or cell.is_empty():
        print(f"def_to_gds: signal via {via} has no layout")
        errors += 1
for cell in final.each_cell():
    if cell.is_empty() and not cell.name.startswith(ALLOWED_EMPTY):
        print(f"def_to_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        print(f"def_to_gds: orphan cell {cell.name}")
        errors += 1

final.write(gds_file)
print(f"def_to_gds: {gds_file}, {final.cells()} cells, {len(used_vias)} signal vias, {errors} errors")
sys.exit(1 if errors else 0)
