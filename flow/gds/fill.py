# Seal ring and density fill of the merged layout
#
# Run as: klayout -zz -r flow/gds/fill.py -rd in_file=... -rd seal_file=...
#   -rd out_file=... [-rd threads=4]
import sys
import time

import pya

DBU = 0.001


def um(value):
    return int(round(value / DBU))


def fail(message):
    print(f"FILL ERROR {message}")
    sys.exit(1)


# Fill patterns
# A pattern is a list of (layer, datatype, box) drawn at a pitch. Activ and
# GatPoly fill share one pattern, two poly bars beside each Activ box. The kit's
# LVS joins fill to Activ and GatPoly, so poly fill that crossed Activ fill
# would come out as transistors.
def pattern(pitch_x, pitch_y, *shapes):
    return {"pitch": (pitch_x, pitch_y), "shapes": list(shapes)}


def box(number, size, pitch):
    return pattern(pitch[0], pitch[1], (number, 22, (0.0, 0.0, size[0], size[1])))


FEOL_PATTERN = pattern(5.0, 5.0, (1, 22, (0.0, 0.0, 1.8, 4.1)),
                       (5, 22, (2.3, 0.0, 3.05, 4.1)), (5, 22, (3.9, 0.0, 4.65, 4.1)))
FEOL_SMALL = box(1, (1.6, 1.6), (2.5, 2.5))

# Metal fill is chosen per tile from boxes of one pitch, so that the tile's
# drawn metal and fill come close to the layer's target density. Where even
# the largest box falls short, smaller boxes at a finer pitch go into what is
# left. Metal1 boxes sit in the rows, between the supply rails.
ROW_HEIGHT = 3.78
METAL_SIZES = [(1.8, 1.8), (2.2, 2.2), (2.6, 2.6), (3.0, 3.0)]
METALS = [
    {"name": "Metal1", "layer": 8, "keepout": 0.5, "target": 0.50, "pitch": (4.2, ROW_HEIGHT),
     "sizes": [(1.8, 2.2), (2.2, 2.2), (2.6, 2.2), (3.0, 2.2)], "small": ((1.4, 1.4), (2.1, ROW_HEIGHT))},
    {"name": "Metal2", "layer": 10, "keepout": 0.8, "target": 0.45, "pitch": (4.2, 4.2),
     "sizes": METAL_SIZES, "small": ((1.4, 1.4), (2.1, 2.1))},
    {"name": "Metal3", "layer": 30, "keepout": 0.8, "target": 0.45, "pitch": (4.2, 4.2),
     "sizes": METAL_SIZES, "small": ((1.4, 1.4), (2.1, 2.1))},
    {"name": "Metal4", "layer": 50, "keepout": 0.8, "target": 0.45, "pitch": (4.2, 4.2),
     "sizes": METAL_SIZES, "small": ((1.4, 1.4), (2.1, 2.1))},
    {"name": "Metal5", "layer": 67, "keepout": 0.8, "target": 0.45, "pitch": (4.2, 4.2),
     "sizes": METAL_SIZES, "small": ((1.4, 1.4), (2.1, 2.1))},
    {"name": "TopMetal1", "layer": 126, "keepout": 3.05, "target": 0.45, "pitch": (11.05, 11.05),
     "sizes": [(5.0, 5.0), (6.5, 6.5), (8.0, 8.0)], "small": None},
    {"name": "TopMetal2", "layer": 134, "keepout": 3.05, "target": 0.45, "pitch": (11.05, 11.05),
     "sizes": [(5.0, 5.0), (6.5, 6.5), (8.0, 8.0)], "small": None},
]
FILL_YIELD = 0.8        # share of a pattern's density that a ragged free area takes

# Activ and GatPoly fill stays out of every cell, which keeps it clear of
# the wells, implants, contacts and gates that the rules name.
CELL_KEEPOUT = 1.5      # AFil.i, the largest FEOL fill spacing
PAD_KEEPOUT = 11.2      # Pad.d1R, Activ from pad openings
SEAL_KEEPOUT = 5.0      # Seal.b, 4.9 um
TRANS_KEEPOUT = 4.9     # TM1Fil.d, the largest fill spacing to TRANS

# The SRAMs carry their own density on the metals they draw
MACRO_PREFIX = "RM_IHPSG13_"
MACRO_LAYERS = (8, 10, 30, 50)

TILE = 250.0
THREADS = int(globals().get("threads", 4))

started = time.time()

layout = pya.Layout()
layout.read(in_file)
top = layout.top_cell()
layout.read(seal_file)


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def top_shapes(number, datatype=0):
    region = pya.Region(top.shapes(layer(number, datatype)))
    region.merge()
    return region


def all_shapes(number, datatype=0):
    region = pya.Region()
    region.insert(top.begin_shapes_rec(layer(number, datatype)))
    region.merge()
    return region


# Seal ring
# The kit's PCell arrives in a top cell of its own, which is put under the
# design once it is seen to match the die and to clear the pad ring.
die_shapes = list(top.shapes(layer(189, 4)).each())
if len(die_shapes) != 1:
    fail(f"expected one die area shape on 189/4, found {len(die_shapes)}")
die = die_shapes[0].bbox()
die_area = die.area() * DBU * DBU

seal_top = [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
if len(seal_top) != 1:
    fail(f"expected one seal ring cell in {seal_file}")
seal_top = seal_top[0]
seal_boundary = pya.Region(seal_top.begin_shapes_rec(layer(39, 4)))
if seal_boundary.count() != 1 or seal_boundary.bbox() != die:
    fail(f"seal ring boundary {seal_boundary.bbox()} is not the die area {die}")

seal = pya.Region(seal_top.begin_shapes_rec(layer(39, 0)))
seal.merge()
seal_inside = seal.holes()
if seal_inside.count() != 1:
    fail("seal ring has no single inner edge")
inner = seal_inside.bbox()

design_box = pya.Box()
for inst in top.each_inst():
    design_box += inst.bbox()
for index in layout.layer_indexes():
    if index != layer(189, 4):
        design_box += pya.Region(top.shapes(index)).bbox()
clearance = min(design_box.left - inner.left, design_box.bottom - inner.bottom,
                inner.right - design_box.right, inner.top - design_box.top)
print(f"Seal ring: inner edge {inner.to_dtype(DBU)}, design {design_box.to_dtype(DBU)}, "
      f"clearance {clearance * DBU:.2f} um")
if clearance < um(SEAL_KEEPOUT):
    fail("the design reaches into the seal ring")

top.insert(pya.CellInstArray(seal_top.cell_index(), pya.Trans()))
frame = seal_inside.sized(-um(SEAL_KEEPOUT))

# Keep-outs shared by several layers
cells = pya.Region()
macros = pya.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if inst.cell_index == seal_top.cell_index() or name.startswith("VIA_"):
        continue
    cells.insert(inst.bbox())
    if name.startswith(MACRO_PREFIX):
        macros.insert(inst.bbox())
cells.merge()
macros.merge()

pads = all_shapes(9)
blocked = all_shapes(160) + all_shapes(26).sized(um(TRANS_KEEPOUT))
feol_keepout = (cells.sized(um(CELL_KEEPOUT)) + pads.sized(um(PAD_KEEPOUT)) + blocked
                + top_shapes(1).sized(um(CELL_KEEPOUT)) + top_shapes(5).sized(um(CELL_KEEPOUT))
                + top_shapes(31).sized(um(CELL_KEEPOUT)) + all_shapes(1, 23) + all_shapes(5, 23))


# Free area per tile
# Tiles are found on THREADS threads and their edges lie on the pattern pitch.
# Every pattern is placed half a space in from the tile edge, so boxes of
# neighbouring tiles keep at least the smaller of their spaces.
class Collector(pya.TileOutputReceiver):

    def __init__(self, store):
        self.store = store

    def put(self, ix, iy, tile, value, dbu, clip):
        # The tile's objects live only for this call
        if isinstance(value, pya.Region):
            value = value.dup()
        self.store[(ix, iy)] = (pya.Box(tile), value)


def free_tiles(name, pitch, phase, keepout, extra, metal=None):
    processor = pya.TilingProcessor()
    processor.dbu = DBU
    processor.frame = die.to_dtype(DBU)
    processor.tile_origin(phase[0] * DBU, phase[1] * DBU)
    processor.tile_size(round(um(TILE) / um(pitch[0])) * um(pitch[0]) * DBU,
                        round(um(TILE) / um(pitch[1])) * um(pitch[1]) * DBU)
    processor.tile_border(keepout + 1.0, keepout + 1.0)
    processor.threads = THREADS
    processor.input("frame", frame)
    processor.input("extra", extra)
    processor.var("keepout", um(keepout))
    free = {}
    drawn = {}
    processor.output("free", Collector(free))
    processor.output("drawn", Collector(drawn))
    if metal is None:
        processor.queue("_output(free, (_tile & frame) - extra)")
    else:
        processor.input("metal", metal)
        processor.queue("_output(drawn, (metal & _tile).area); "
                        "_output(free, (_tile & frame) - extra - metal.sized(keepout))")
    processor.execute(f"Free area of {name}")
    return free, drawn


fill_layout = pya.Layout()
fill_layout.dbu = DBU
fill_top = fill_layout.create_cell(top.name + "_FILL")
pattern_cells = {}


def pattern_cell(name, spec):
    key = (name, repr(spec))
    if key not in pattern_cells:
        cell = fill_layout.create_cell(f"FILL_{name}_{len(pattern_cells)}")
        for number, datatype, (left, bottom, right, top_edge) in spec["shapes"]:
            cell.shapes(fill_layout.layer(number, datatype)).insert(
                pya.Box(um(left), um(bottom), um(right), um(top_edge)))
        pattern_cells[key] = cell
    return pattern_cells[key]


def place(name, region, spec, phase, margin):
    # Returns the part of the region that the pattern did not take, less the
    # margin around every placed pattern.
    cell = pattern_cell(name, spec)
    extent = cell.bbox()
    pitch_x, pitch_y = (um(value) for value in spec["pitch"])
    origin = pya.Point(phase[0] + (pitch_x - extent.width()) // 2, phase[1] + (pitch_y - extent.height()) // 2)
    remaining = pya.Region()
    fill_top.fill_region(region, cell.cell_index(), extent, pya.Vector(pitch_x, 0), pya.Vector(0, pitch_y),
                         origin, remaining, pya.Vector(margin, margin), None)
    return remaining


def count_area(numbers):
    area = 0.0
    for cell in pattern_cells.values():
        placed = sum(parent.inst().size() for parent in cell.each_parent_inst())
        for index in cell.layout().layer_indexes():
            if cell.layout().get_info(index).layer in numbers:
                area += placed * pya.Region(cell.shapes(index)).area()
    return area * DBU * DBU


# Activ and GatPoly
step_start = time.time()
free, _ = free_tiles("Activ", FEOL_PATTERN["pitch"], (0, 0), 0.0, feol_keepout)
for _, region in free.values():
    remaining = place("FEOL", region, FEOL_PATTERN, (0, 0), um(0.9))
    place("Activ", remaining, FEOL_SMALL, (0, 0), 0)
print(f"Activ      fill {100 * count_area([1]) / die_area:5.1f}% of the die, "
      f"GatPoly fill {100 * count_area([5]) / die_area:5.1f}%, {time.time() - step_start:.0f} s", flush=True)

# Metals
# The row phase is read off the Metal1 rails of the power grid.
rails = {}
for rail in top.shapes(layer(8)).each():
    extent = rail.bbox()
    if extent.height() == um(0.44) and extent.width() > um(100):
        phase = (extent.center().y - die.bottom) % um(ROW_HEIGHT)
        rails[phase] = rails.get(phase, 0) + 1
row_phase = max(rails, key=rails.get) if rails else 0
print(f"Metal1 rails: {sum(rails.values())}, row phase {row_phase * DBU:.3f} um")

for spec in METALS:
    step_start = time.time()
    name, number, keepout = spec["name"], spec["layer"], spec["keepout"]
    pitch = spec["pitch"]
    phase = (0, row_phase) if number == 8 else (0, 0)
    metal = top.begin_shapes_rec(layer(number))
    extra = blocked + all_shapes(number, 23) + all_shapes(number, 24)
    own_macros = pya.Region()
    if number in MACRO_LAYERS:
        metal.unselect_cells(MACRO_PREFIX + "*")
        extra += macros.sized(um(keepout))
        own_macros = macros
    free, drawn = free_tiles(name, pitch, phase, keepout, extra, metal)

    chosen = {}
    for key, (tile, region) in free.items():
        # Density of the tile outside the macros, which keep their own
        area = (pya.Region(tile & die) - own_macros).area()
        if area <= 0 or region.is_empty():
            continue
        density = drawn[key][1] / area
        room = region.area() / area
        best = ((0.0, 0.0), density)
        for size in spec["sizes"]:
            total = density + FILL_YIELD * room * size[0] * size[1] / (pitch[0] * pitch[1])
            if abs(total - spec["target"]) < abs(best[1] - spec["target"]):
                best = (size, total)
        size = best[0]
        chosen[size[0]] = chosen.get(size[0], 0) + 1
        if size[0] == 0.0:
            continue
        space = min(pitch[0] - size[0], pitch[1] - size[1])
        remaining = place(name, region, box(number, size, pitch), phase, um(space))
        if spec["small"] and size == spec["sizes"][-1] and best[1] < spec["target"]:
            small_size, small_pitch = spec["small"]
            place(name, remaining, box(number, small_size, small_pitch), phase, 0)

    tiles = ", ".join(f"{size:g} um in {count}" for size, count in sorted(chosen.items()))
    print(f"{name:10s} fill {100 * count_area([number]) / die_area:5.1f}% of the die, boxes {tiles} tiles, "
          f"{time.time() - step_start:.0f} s", flush=True)

# Fill as plain boxes
# The kit's density deck runs in deep mode, which took ten times longer on the
# same fill placed as cell instances.
fill_top.flatten(-1, True)
for index in fill_layout.layer_indexes():
    top.shapes(layout.layer(fill_layout.get_info(index))).insert(fill_top.shapes(index))

layout.write(out_file)
print(f"Wrote {out_file} in {time.time() - started:.0f} s")
