import os
import re
import pya

technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["GDS_LEF_FILES"].split()
lefdef.macro_layout_files = os.environ["GDS_CELL_FILES"].split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.top_cell()

# a cell without drawn layout would leave a hole that the decks read as missing metal
allowed = os.environ.get("GDS_ALLOW_EMPTY", "")
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or (allowed and re.fullmatch(allowed, cell.name)):
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)
if empty:
    raise RuntimeError("cells without layout: " + " ".join(sorted(empty)))

layout.write(os.environ["GDS_OUT"])
print("gds: %s, top %s, %d cells" % (os.environ["GDS_OUT"], top.name, layout.cells()))
