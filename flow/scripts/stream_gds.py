# GDS of the routed design, with the kit's cell layouts placed as instances.
import re
import sys

import pya

# The technology file names its LEF relative to the DEF's folder, so a DEF streamed from
# elsewhere would lose its vias with only a warning. The LEFs are given in full instead.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"error: {top} is not in the DEF")
    sys.exit(1)

# Cells come in as LEF abstracts. Empty them, keep the vias, and read their layouts in their place.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for library in gds.split():
    layout.read(library)

# Block pins come only on the pin datatype. The metal deck reads drawn shapes alone, so each
# pin is drawn on its metal too.
pin_datatype, drawn_datatype = 251, 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        drawn = layout.layer(info.layer, drawn_datatype)
        top_cell.shapes(drawn).insert(top_cell.shapes(index))

# Only the design's own tree is written, so orphans of the cell libraries stay behind.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)

errors = 0
allowed = re.compile(empty)
for cell in output.each_cell():
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
# KLayout exits with 0 on a message, so the failure is given as a number.
if errors:
    print(f"error: {errors} cells have no layout")
    sys.exit(1)

# No time stamp, so the same layout always gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
output.write(out, save_options)
print(f"wrote {out}: {output.cells()} cells")
