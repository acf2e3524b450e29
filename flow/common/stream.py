# ============================================================================
# stream.py  GDS of a routed design from its DEF and the cell layouts
# ============================================================================

# Run by KLayout in batch mode, with these variables given by -rd:
#   tech_file    the platform's technology file, whose layer map is used
#   lef_files    technology LEF first, then cell and macro LEFs, by spaces
#   gds_files    cell layouts, separated by spaces
#   def_file     routed DEF
#   top          name of the design
#   black_boxes  regular expression of the cells that have no layout
#   out_file     GDS to write
# and optionally:
#   block_gds_files  GDS of hardened blocks placed in the design, by spaces

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config

# LEF paths are given whole, so the stream does not depend on the folder
# the DEF is read from.
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = True

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: {def_file} holds no cell {top}")

# The cells keep only their names from the LEF. Their layouts come from the
# kit's GDS, and vias from the DEF stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# A hardened block comes whole from its own GDS. Only the block's cell is
# filled from it: the kit cells and vias that it shares with the design keep
# the layout read above, so no shape is written twice.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in globals().get("block_gds_files", "").split():
    block = pya.Layout()
    block.read(path)
    for index in block.each_top_cell():
        name = block.cell(index).name
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"stream: {path} holds {name}, which the design does not place")
        cell.ghost_cell = True
    layout.read(path, block_options)
    print(f"stream: {path} read as a hardened block")

# Pin shapes are copied to the drawn datatype of their layer, so that the
# metal of a pin is whole in any check that reads drawn layers alone.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        drawn = top_cell.shapes(layout.layer(info.layer, 0))
        for shape in top_cell.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                drawn.insert(shape)

# Only the design and what it places are written
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

allowed = re.compile(black_boxes) if black_boxes else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != top:
        if allowed is not None and allowed.match(cell.name):
            print(f"stream: {cell.name} stays a black box")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: ERROR {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(f"stream: {errors} errors, nothing written")
result.write(out_file)
print(f"stream: wrote {out_file}")
