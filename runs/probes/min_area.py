# Probe of the routed metal's minimum area (runs/routing_check.rst)
#
# Counts the merged shapes of Metal2 to Metal5 under the kit's minimum area
# of 0.144 um2 (rule Mn.d, which the kit's maximal deck checks and its main
# deck does not), outside the seal ring, and prints the first places.
# $PYTHON_EXE runs/probes/min_area.py IN.gds
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
limit = 0.144 / layout.dbu ** 2
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0)))
for name, number in (("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    metal = db.Region(top.begin_shapes_rec(layout.layer(number, 0)))
    metal.merge()
    if not seal.is_empty():
        metal = metal.outside(seal)
    small = metal.with_area(0, limit, False)
    places = ["(%.3f, %.3f)" % (p.bbox().center().x * layout.dbu, p.bbox().center().y * layout.dbu)
              for p in list(small.each())[:5]]
    print("%-7s %6d shapes under 0.144 um2 of %d: %s" % (name, small.count(), metal.count(), ", ".join(places)))
