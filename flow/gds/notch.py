# Metal notches of the routed wires, filled in the GDS
#
# The detailed route leaves a few wires 5 nm off the centre of the via they
# join (a wire at x = 705.595 um on a via at 705.600), so the merged Metal2
# shape has a notch 5 to 20 nm wide and 0.175 um deep, which the kit's M2.b
# (space or notch, 0.21 um) flags: 13 markers on the first ECO's GDS, none
# of them in the router's own check. Each notch of a metal layer's merged
# shapes is filled here with the box that spans it, in the top cell, on the
# layer itself. The box lies in the notch of one polygon, so it joins metal
# of one net only and adds no connection.
#
# klayout -zz -r flow/gds/notch.py -rd in_file=IN.gds -rd out_file=OUT.gds -rd threads=N
import sys
import time

import klayout.db as db

# Layer, datatype and the kit's space-or-notch rule (M1.b to M5.b), in um
LAYERS = [
    ("Metal1", 8, 0, 0.18),
    ("Metal2", 10, 0, 0.21),
    ("Metal3", 30, 0, 0.21),
    ("Metal4", 50, 0, 0.21),
    ("Metal5", 67, 0, 0.21),
]

try:
    in_file, out_file  # noqa: F821 (set by -rd)
except NameError:
    sys.stderr.write("notch.py needs -rd in_file=... -rd out_file=...\n")
    sys.exit(1)
try:
    threads = int(threads)  # noqa: F821
except NameError:
    threads = 4

layout = db.Layout()
layout.read(in_file)
top = layout.top_cell()
if top is None:
    sys.stderr.write(f"{in_file} has no single top cell\n")
    sys.exit(1)
store = db.DeepShapeStore()
store.threads = threads
total = 0
for name, layer, datatype, space in LAYERS:
    start = time.time()
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.stderr.write(f"{in_file} has no {name} ({layer}/{datatype})\n")
        sys.exit(1)
    region = db.Region(top.begin_shapes_rec(index), store)
    pairs = region.notch_check(int(round(space / layout.dbu)))
    boxes = pairs.extents().merged()
    count = boxes.count()
    total += count
    flat = boxes.dup()
    flat.flatten()
    top.shapes(index).insert(flat)
    first = [polygon.bbox() for polygon in flat.each()][:5]
    where = ", ".join(f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f})" for box in first)
    print(f"{name:8s} {count} notches under {space} um filled{': ' + where if count else ''}"
          f"{' and more' if count > 5 else ''}, {time.time() - start:.0f} s")
layout.write(out_file)
print(f"Wrote {out_file} with {total} notch fills")
