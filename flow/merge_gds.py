# Run as: klayout -zz -r flow/merge_gds.py -rd def=DEF -rd out=GDS -rd platform=DIR -rd sram=DIR -rd macro=NAME
import re
import sys

import pya

TOP = "coconut_ine"
SRAM = macro
# The SRAM library holds a few placeholder cells with no shapes of their own.
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

tech = pya.Technology()
tech.load(f"{platform}/sg13g2.lyt")
options = tech.load_layout_options
# LEF paths in the technology file count from the DEF's folder, so name them in full.
options.lefdef_config.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{sram}/lef/{SRAM}.lef",
]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = f"{platform}/sg13g2.map"

layout = pya.Layout()
layout.read(globals()["def"], options)
top_index = layout.cell(TOP).cell_index()

# CELL BODIES
# Abstracts from LEF give way to the drawn cells of the same names.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(f"{platform}/gds/sg13g2_stdcell.gds")
layout.read(f"{sram}/gds/{SRAM}.gds")

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(TOP).copy_tree(layout.cell(TOP))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
        print(f"ERROR cell {cell.name} has no drawn layout")
        errors += 1
    if cell.name != TOP and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed anywhere")
        errors += 1

merged.write(out)
print(f"wrote {out}, {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
