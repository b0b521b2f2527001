# ============================================================================
# merge_gds.py                     Routed DEF and cell layouts into one GDS
# ============================================================================
# Run as: klayout -zz -r flow/merge_gds.py -rd design_def=FILE
#         -rd technology_file=FILE -rd lef_files="TECH CELLS..."
#         -rd gds_files="FILES..." -rd top=NAME -rd empty=REGEX -rd out=FILE
import re
import sys

import pya

# ----------------------------------------------------------------------------
# DEF with the kit's layer map
# ----------------------------------------------------------------------------
# The technology file names its LEF relative to the DEF's folder, so the LEF
# list is given in full here, or the signal vias are lost.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in the DEF")

# ----------------------------------------------------------------------------
# Cell layouts in place of the LEF views
# ----------------------------------------------------------------------------
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for file in gds_files.split():
    layout.read(file)

# ----------------------------------------------------------------------------
# Port shapes on the drawn layers
# ----------------------------------------------------------------------------
# The DEF reader puts the block's port shapes on the pin datatype alone
# (M5.PIN, 50/251). They are copied to the drawn layer of the same metal, so
# that the metal of a port exists where the wiring of the level above lands
# on it.
named = {layout.get_info(index).name: index for index in layout.layer_indexes()}
copied = 0
for name, index in named.items():
    if not name.endswith(".PIN") or name[:-4] not in named:
        continue
    drawn = named[name[:-4]]
    for shape in top_cell.shapes(index).each(pya.Shapes.SBoxes | pya.Shapes.SPolygons):
        top_cell.shapes(drawn).insert(shape)
        copied += 1
print(f"port shapes copied to the drawn layers: {copied}")
if copied == 0:
    sys.exit("no port shape found on the pin datatype")

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------
# Only the memories, which the kit ships without a layout, may stay empty.
allowed_empty = re.compile(empty)
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"{errors} faults in the merged layout")
result.write(out)
print(f"wrote {out}")
