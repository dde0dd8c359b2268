import os

import klayout.db as db

build = os.environ["FLOW_BUILD"]
files = [line.split(None, 1) for line in open(f"{build}/layout_files.txt").read().splitlines()]
lefs = [path for kind, path in files if kind == "lef"]
gds_files = [path for kind, path in files if kind == "gds"]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = True
options.lefdef_config.produce_cell_outlines = False
layer_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
options.lefdef_config.map_file = layer_map

layout = db.Layout()
layout.read(f"{build}/final.def", options)
top = layout.top_cell()

# CELL LAYOUTS
# The abstract cells from the LEFs are replaced by the kit's GDS, matched by name.
for path in gds_files:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)

missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
for name in missing:
    if not name.startswith("RM_IHPSG13_2P_BITKIT"):
        print(f"no layout for cell {name}")

save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(f"{build}/final.gds.tmp", save_options)
os.replace(f"{build}/final.gds.tmp", f"{build}/final.gds")
