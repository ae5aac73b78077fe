# GDS outline and pin labels

import sys

import klayout.db as db


def say(message):
    print(f"gds: {message}", flush=True)


if len(sys.argv) != 2:
    sys.exit("usage: handoff_gds.py GDS")
path = sys.argv[1]

# Read the layout
layout = db.Layout()
layout.read(path)
tops = layout.top_cells()
if len(tops) != 1:
    say(f"FAIL {path} has {len(tops)} top cells")
    sys.exit(1)
top = tops[0]
say(f"top {top.name}")
say(f"dbu {layout.dbu:g}")

# Give the outline in database units
box = top.bbox()
say(f"bbox {box.left} {box.bottom} {box.right} {box.top}")

# List the pin names
# The stream puts each name on datatype 25 of its pin layer, and copies it
# onto datatype 2 for Magic, so only datatype 25 is read.
names = set()
for index in layout.layer_indexes():
    if layout.get_info(index).datatype != 25:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        names.add(shape.text.string)
for name in sorted(names):
    say(f"label {name}")
say(f"{len(names)} pin names")
