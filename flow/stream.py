import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
design_def, keep_out_file, output = sys.argv[1:4]

# abstracts and layouts
lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{kit}/sg13g2_io/lef/sg13g2_io.lef",
    f"{platform}/lef/bondpad_70x70.lef",
    f"{kit}/sg13g2_sram/lef/{sram}.lef",
]
gds_files = [
    f"{platform}/gds/sg13g2_stdcell.gds",
    f"{kit}/sg13g2_io/gds/sg13g2_io.gds",
    f"{platform}/gds/bondpad_70x70.gds",
    f"{kit}/sg13g2_sram/gds/{sram}.gds",
]

# The .lyt resolves its LEF and map paths from the DEF's folder, and a DEF streamed from
# elsewhere silently loses its vias. Every path is given in full here.
technology = db.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = False

layout = db.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# kit layouts replace the abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# cells without layout
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        missing.append(cell.name)
# the SRAM's bit-cell kit has a few cells that are empty by design
missing = [name for name in missing if not re.match(r"RM_IHPSG13_\dP_BITKIT_", name)]
if missing:
    sys.exit(f"cells without layout: {' '.join(sorted(set(missing))[:20])}")

# no-fill markers over the keep-out
with open(keep_out_file) as handle:
    x1, y1, x2, y2 = (float(value) for value in handle.read().split())
keep_out = db.DBox(x1, y1, x2, y2)
no_fill_layers = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
for name, number in no_fill_layers.items():
    top.shapes(layout.layer(number, 23)).insert(keep_out)

# top cell copy
result = db.Layout()
result.dbu = layout.dbu
copy = result.create_cell(top.name)
copy.copy_tree(top)
result.write(output)
print(f"wrote {output} with top cell {top.name}")
