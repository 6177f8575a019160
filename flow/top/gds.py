import re
import sys

import pya

# Arguments come from klayout -rd: def_file, gds_file, tech_file, lef_files
# and cell_gds_files (separated by spaces), block_gds_files, the GDS of the
# hardened blocks whose top cells replace their LEF outlines, and
# empty_cells, a pattern of the cells that have no layout.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# standard cells come from the kit's GDS, never from their LEF outlines
cell_layouts = []
for path in cell_gds_files.split():
    cell_layout = pya.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
config.macro_resolution_mode = 2
config.macro_layouts = cell_layouts

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# blocks
# Each block's GDS is read into the same layout, and its cells overwrite the
# empty ones of the same name. The standard cells it holds are the kit's
# own, so overwriting them changes nothing.
blocks = []
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in block_gds_files.split():
    block_layout = pya.Layout()
    block_layout.read(path)
    name = block_layout.top_cell().name
    if layout.cell(name) is None:
        print("gds: %s holds %s, which the top does not place" % (path, name))
        sys.exit(1)
    layout.read(path, block_options)
    blocks.append(name)
if layout.top_cell().cell_index() != top.cell_index():
    print("gds: the blocks changed the top cell")
    sys.exit(1)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if not re.fullmatch(empty_cells, cell.name):
        missing.append(cell.name)
if missing:
    print("gds: no layout for %d cells: %s" % (len(missing), " ".join(sorted(missing)[:20])))
    sys.exit(1)

# Port shapes come from DEF on the pin purpose alone. A copy on the drawn
# metal lets the wires and the trace of the layout reach them.
pin_datatype = 251
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(drawn).insert(shapes)

layout.write(gds_file)
print("gds: %s with %d cells, blocks %s, %d port shapes copied to drawn metal"
      % (gds_file, layout.cells(), " ".join(blocks) or "none", copied))
