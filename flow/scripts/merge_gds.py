# GDS of a routed level: the DEF's wires and placements, with the layout of
# every cell and macro merged in from their own GDS files.
import re

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# The DEF reader draws each cell from its LEF. Those drawings are cleared,
# apart from the vias, and left as ghost cells, which a GDS file fills. A cell
# that is already drawn, such as a standard cell inside a hardened block's GDS,
# is not drawn again by the next file.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in gds_files.split():
    layout.read(gds, gds_options)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# The platform ships no layout for its fakeram macros, which stay black boxes.
black_boxes = re.compile(allow_empty) if allow_empty else None
empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and cell.name != design and not (black_boxes and black_boxes.match(cell.name))]
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    raise RuntimeError("cells without layout: %s, orphan cells: %s" % (empty[:10], orphans[:10]))
# Without timestamps the same database always gives the same file, so that a
# level's sign-off stays valid when its GDS is merged again.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
result.write(out_file, save_options)
print("wrote %s with %d cells" % (out_file, result.cells()))
