# Probe of sign-off's routing check (runs/routing_check.rst): clips of a GDS
# around given points, flattened, for the kit's DRC deck.
# $PYTHON_EXE runs/probes/clip.py IN.gds x0,y0,x1,y1 [...] (um); writes
# clip0.gds, clip1.gds ... in the current folder, top cells clip0, clip1 ...
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for index, text in enumerate(sys.argv[2:]):
    box = db.DBox(*[float(v) for v in text.split(",")])
    clipped = layout.clip(top.cell_index(), box)
    out = db.Layout()
    out.dbu = layout.dbu
    cell = out.create_cell("clip%d" % index)
    cell.copy_tree(layout.cell(clipped))
    cell.flatten(True)
    out.write("clip%d.gds" % index)
    print("clip%d.gds" % index, box)
