# GDS of the final layout: the DEF's wiring with the kit's own layouts of the cells and SRAMs.
# klayout -zz -r flow/merge_gds.py -rd in_def=.. -rd lefs=".." -rd gds=".." -rd map=.. -rd out=..

import os
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map
# The reader looks for relative LEF paths beside the DEF, so every path is made absolute
lefdef.lef_files = [os.path.abspath(name) for name in lefs.split()]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()

# Cells read from LEF hold only their abstracts: empty them, so that the kit's layouts
# take their place under the same names. Via cells of the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in gds.split():
    layout.read(name)

# Block pins come as pin shapes (datatype 16) only; a copy on the drawing datatype (20)
# makes them metal for the checks and for routes that end on them at the next level
copied = 0
for metal in range(68, 73):
    pins = layout.find_layer(metal, 16)
    if pins is None:
        continue
    drawing = layout.layer(metal, 20)
    for shape in top.shapes(pins).each():
        top.shapes(drawing).insert(shape)
        copied += 1

# The libraries' GDS files hold every cell they have: keep only those that the design uses
used = set(top.called_cells()) | {top.cell_index()}
layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used])

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(empty)[:10]))
layout.write(out)
print("merge_gds: %s, top cell %s, %d pin shapes copied to drawing" % (out, top.name, copied))
