# GDS stream from the final DEF

import fnmatch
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

# Merge each hardened block's GDS into its cell
# A block's cells that the design already has with layout are shared, so
# the block's own copies of the standard cells are not read twice. Its
# other cells, such as its vias, are copied in.
def merge_block(block, name):
    mapping = {}

    def place(index):
        if index in mapping:
            return mapping[index]
        source = block.cell(index)
        target = layout.cell(source.name)
        if target is not None and source.name != name and not target.is_empty():
            mapping[index] = target.cell_index()
            return mapping[index]
        if target is None:
            target = layout.create_cell(source.name)
        mapping[index] = target.cell_index()
        for layer in block.layer_indexes():
            target.shapes(layout.layer(block.get_info(layer))).insert(source.shapes(layer))
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = place(instance.cell_index)
            target.insert(array)
        return mapping[index]

    place(block.cell(name).cell_index())


for gds in globals().get("block_gds_files", "").split():
    block = pya.Layout()
    block.read(gds)
    names = [cell.name for cell in block.top_cells() if layout.cell(cell.name) is not None]
    if len(names) != 1:
        print(f"stream: {gds} has no single top cell that the design uses")
        sys.exit(1)
    if abs(block.dbu - layout.dbu) > 1e-9:
        print(f"stream: {gds} has a database unit of {block.dbu}, the design {layout.dbu}")
        sys.exit(1)
    if not layout.cell(names[0]).is_empty():
        print(f"stream: cell {names[0]} already has layout")
        sys.exit(1)
    print(f"stream: merging block {names[0]} from {gds}")
    merge_block(block, names[0])

# Keep the design's own tree only
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design_name).copy_tree(top)

# Stop on a cell that no GDS filled, or a cell that nothing uses
# The kit's SRAMs have no GDS, so cells named in empty_cells may stay empty.
errors = 0
empty_allowed = globals().get("empty_cells", "").split()
for cell in final.each_cell():
    if cell.is_empty():
        if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in empty_allowed):
            print(f"stream: cell {cell.name} is left empty, as allowed")
        else:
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
