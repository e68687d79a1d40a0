import os
import sys

import klayout.db as db

design, def_file, gds_file = sys.argv[1:4]
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")
macros = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# LEF AND DEF
# The LEF files are named in full, because the technology file would look for them beside the DEF.
technology = db.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"] + [
    f"{sram}/lef/{macro}.lef" for macro in macros
]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELL LAYOUTS
# The abstracts that the DEF brought in are emptied and refilled from the kit's GDS. Vias stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in [f"{platform}/gds/sg13g2_stdcell.gds"] + [f"{sram}/gds/{macro}.gds" for macro in macros]:
    layout.read(gds)

# TOP CELL ONLY
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)

placed = output.cell(design)
empty = [output.cell(index).name for index in placed.each_child_cell() if output.cell(index).is_empty()]
orphans = [cell.name for cell in output.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    sys.exit(f"stream: cells without layout {empty[:10]}, cells outside the design {orphans[:10]}")

output.write(gds_file)
print(f"stream: {gds_file}, {sum(1 for _ in output.each_cell())} cells")
