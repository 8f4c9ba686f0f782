import sys

import pya

# layer map and lef/def settings of the platform
# The technology's own LEF list is empty, so the LEFs are given by absolute
# path; relative ones would be looked up beside the DEF and the vias lost.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design_name).cell_index()

# cell views from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# top cell and its tree only
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design_name)
top.copy_tree(layout.cell(design_name))

# placed masters without a layout
# Only the cells that the DEF places are judged, since the SRAM layouts hold
# empty leaf cells of their own.
errors = 0
placed = {result.cell(index).name for index in top.each_child_cell()}
for cell in result.each_cell():
    if cell.name in placed and not cell.name.startswith("VIA_") and cell.is_empty():
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design_name and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

result.write(out_file)
print(f"wrote {out_file} with {sum(1 for _ in result.each_cell())} cells")
