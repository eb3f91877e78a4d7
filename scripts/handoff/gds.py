import os
import sys

import klayout.db as db

level = os.environ["LEVEL"]
gds_file = os.path.join(os.environ["VIEW_DIR"], level + ".gds")
with open(os.environ["MASTER_LIST"]) as masters_file:
    masters = set(masters_file.read().split())

layout = db.Layout()
layout.read(gds_file)
errors = []

tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    errors.append("top cells %s, not %s alone" % (tops, level))
top = layout.cell(level)

names = set(cell.name for cell in layout.each_cell())
missing = sorted(masters - names)
if missing:
    errors.append("%d cells of the DEF missing, such as %s" % (len(missing), missing[0]))

layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
box = top.dbbox() if top else db.DBox()

with open(os.environ["FIGURES"], "a") as figures:
    figures.write("gds_cells %d\n" % layout.cells())
    figures.write("gds_layers %d\n" % len(layers))
    figures.write("gds_bbox_um %.3f %.3f %.3f %.3f\n" % (box.left, box.bottom, box.right, box.top))
print("top cell %s, %d cells, dbu %g um" % (",".join(tops), layout.cells(), layout.dbu))
print("layers " + " ".join("%d/%d" % layer for layer in layers))

for error in errors:
    print("Error: %s: %s" % (level, error))
sys.exit(1 if errors else 0)
