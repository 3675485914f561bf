# GDS stream from the final DEF

import sys

import pya

# Read the DEF with the platform's layer map
# The technology file names its LEF relative to the DEF's folder, so the LEFs
# are given here with full paths. A LEF it can't find would drop the vias
# with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
print(f"stream: reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design_name)
if top is None:
    print(f"stream: {def_file} has no cell {design_name}")
    sys.exit(1)

# Replace the cells' LEF outlines with their GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    print(f"stream: merging {gds}")
    layout.read(gds)

# Keep the design's own tree only
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design_name).copy_tree(top)

# Stop on a cell that no GDS filled, or a cell that nothing uses
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        print(f"stream: cell {cell.name} has no layout in the GDS files")
        errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not used")
        errors += 1
if errors:
    print(f"stream: {errors} faults, no GDS written")
    sys.exit(1)

final.write(out_file)
print(f"stream: wrote {out_file} with {final.cells()} cells")
