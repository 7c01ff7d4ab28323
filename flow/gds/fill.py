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

# Metal1 and top metal fill is chosen per tile from boxes of one pitch, so
# that the tile's drawn metal and fill come close to the layer's target
# density. Where even the largest box falls short, smaller boxes at a finer
# pitch go into what is left. Metal1 boxes sit in the rows, between the supply
# rails.
ROW_HEIGHT = 3.78
METALS = [
    {"name": "Metal1", "layer": 8, "keepout": 0.5, "target": 0.50, "pitch": (4.2, ROW_HEIGHT),
     "sizes": [(1.8, 2.2), (2.2, 2.2), (2.6, 2.2), (3.0, 2.2)], "small": ((1.4, 1.4), (2.1, ROW_HEIGHT))},
    {"name": "Metal2", "layer": 10, "keepout": 0.42, "target": 0.45},
    {"name": "Metal3", "layer": 30, "keepout": 0.42, "target": 0.45},
    {"name": "Metal4", "layer": 50, "keepout": 0.42, "target": 0.45},
    {"name": "Metal5", "layer": 67, "keepout": 0.42, "target": 0.45},
    {"name": "TopMetal1", "layer": 126, "keepout": 3.05, "target": 0.45, "pitch": (11.05, 11.05),
     "sizes": [(5.0, 5.0), (6.5, 6.5), (8.0, 8.0)], "small": None},
    {"name": "TopMetal2", "layer": 134, "keepout": 3.05, "target": 0.45, "pitch": (11.05, 11.05),
     "sizes": [(5.0, 5.0), (6.5, 6.5), (8.0, 8.0)], "small": None},
]
FILL_YIELD = 0.8        # share of a pattern's density that a ragged free area takes

# Metal2 to Metal5 fill is cut out of the free area itself, which keeps the
# kit's fill spaces (MFil.c to the wires, MFil.b between fill) and so reaches
# between the routed wires: the free area less a grid of slots is opened to
# the minimum fill width and split into boxes. The slot width sets the density
# and each tile takes the slot that brings it closest to the target.
CUT_PITCH = 5.0         # MFil.a2, largest fill width
CUT_WIDTH = 1.0         # MFil.a1
CUT_SPACE = 0.42        # MFil.b
CUT_SLOTS = [0.42, 0.8, 1.2, 1.6, 2.0, 2.5, 3.0]
GRID = 0.005            # manufacturing grid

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


def run_tiles(name, pitch, phase, keepout, inputs, script, outputs):
    processor = pya.TilingProcessor()
    processor.dbu = DBU
    processor.frame = die.to_dtype(DBU)
    processor.tile_origin(phase[0] * DBU, phase[1] * DBU)
    processor.tile_size(round(um(TILE) / um(pitch[0])) * um(pitch[0]) * DBU,
                        round(um(TILE) / um(pitch[1])) * um(pitch[1]) * DBU)
    processor.tile_border(keepout + 1.0, keepout + 1.0)
    processor.threads = THREADS
    processor.input("frame", frame)
    for key, value in inputs.items():
        processor.input(key, value)
    processor.var("keepout", um(keepout))
    # One unit under half the width, so that boxes of exactly the width stay.
    # Sizing along slanted edges can reach out of the sized area, so openings
    # are cut back to it.
    processor.var("half", um(CUT_WIDTH) // 2 - 1)
    stores = {key: {} for key in outputs}
    for key in outputs:
        processor.output(key, Collector(stores[key]))
    processor.queue(script)
    processor.execute(name)
    return [stores[key] for key in outputs]


def free_tiles(name, pitch, phase, keepout, extra, metal=None):
    if metal is None:
        free, drawn = run_tiles(f"Free area of {name}", pitch, phase, keepout, {"extra": extra},
                                "_output(free, (_tile & frame) - extra)", ["free", "drawn"])
    else:
        free, drawn = run_tiles(f"Free area of {name}", pitch, phase, keepout, {"extra": extra, "metal": metal},
                                "_output(drawn, (metal & _tile).area); "
                                "_output(free, (_tile & frame) - extra - metal.sized(keepout))", ["free", "drawn"])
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

def pattern_fill(spec, phase, extra, metal, own_macros):
    name, number, pitch = spec["name"], spec["layer"], spec["pitch"]
    free, drawn = free_tiles(name, pitch, phase, spec["keepout"], extra, metal)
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
    return count_area([number]), f"boxes {tiles} tiles"


def slots(gap):
    # Centred on the lines of the pitch, on which the tile edges lie too
    pitch, width = um(CUT_PITCH), um(gap)
    region = pya.Region()
    for x in range(die.left // pitch * pitch, die.right + pitch, pitch):
        region.insert(pya.Box(x - width // 2, die.bottom - pitch, x + width - width // 2, die.top + pitch))
    for y in range(die.bottom // pitch * pitch, die.top + pitch, pitch):
        region.insert(pya.Box(die.left - pitch, y - width // 2, die.right + pitch, y + width - width // 2))
    return region


def on_grid(extent):
    # Inwards, for the edges that sizing along slanted metal leaves off the grid
    grid = um(GRID)
    return pya.Box(-(-extent.left // grid) * grid, -(-extent.bottom // grid) * grid,
                   extent.right // grid * grid, extent.top // grid * grid)


def split_boxes(pieces):
    # A piece that is no box gives up its largest box band, and what stays
    # clear of that band by the fill space goes round again.
    found = [part.bbox() for part in pieces.rectangles().each()]
    todo = list(pieces.non_rectangles().each())
    while todo:
        polygon = todo.pop()
        best = None
        for mode in (pya.Polygon.TD_htrapezoids, pya.Polygon.TD_vtrapezoids):
            for band in polygon.decompose_trapezoids(mode):
                if not band.is_box():
                    continue
                extent = on_grid(band.bbox())
                if min(extent.width(), extent.height()) >= um(CUT_WIDTH) and (best is None or extent.area() > best.area()):
                    best = extent
        if best is None:
            continue
        found.append(best)
        rest = pya.Region(polygon) - pya.Region(best).sized(um(CUT_SPACE))
        rest = rest.sized(-(um(CUT_WIDTH) // 2 - 1)).sized(um(CUT_WIDTH) // 2 - 1) & rest
        found += [part.bbox() for part in rest.rectangles().each()]
        todo.extend(rest.non_rectangles().each())
    boxes = pya.Region()
    for extent in found:
        extent = on_grid(extent)
        if min(extent.width(), extent.height()) >= um(CUT_WIDTH):
            boxes.insert(extent)
    # Where the keep-outs of two wires overlap at their corners, the free area
    # on either side can come closer than the fill space. Boxes that do are
    # dropped.
    boxes.merged_semantics = False
    clusters = boxes.sized(um(CUT_SPACE) // 2 - 1).merged()
    kept = boxes.interacting(clusters.interacting(boxes, 1, 1))
    return kept, boxes.count() - kept.count()


def cut_fill(spec, extra, metal, own_macros):
    name, number, keepout = spec["name"], spec["layer"], spec["keepout"]
    pitch = (CUT_PITCH, CUT_PITCH)
    prelude = "var free = (_tile & frame) - extra - metal.sized(keepout); "
    inputs = {"extra": extra, "metal": metal}
    for index, gap in enumerate(CUT_SLOTS):
        inputs[f"slot{index}"] = slots(gap)
    areas = [f"area{index}" for index in range(len(CUT_SLOTS))]
    script = prelude + "_output(drawn, (metal & _tile).area); " + "; ".join(
        f"var cut{index} = free - slot{index}; _output(area{index}, (cut{index}.sized(-half).sized(half) & cut{index}).area)"
        for index in range(len(CUT_SLOTS)))
    drawn, *room = run_tiles(f"Fill of {name}", pitch, (0, 0), keepout, inputs, script, ["drawn"] + areas)

    picks = [pya.Region() for _ in CUT_SLOTS]
    chosen = {}
    for key, (tile, value) in drawn.items():
        area = (pya.Region(tile & die) - own_macros).area()
        if area <= 0:
            continue
        best = (None, value / area)
        for index in range(len(CUT_SLOTS)):
            total = (value + room[index][key][1]) / area
            if abs(total - spec["target"]) < abs(best[1] - spec["target"]):
                best = (index, total)
        index = best[0]
        label = "none" if index is None else f"{CUT_SLOTS[index]:g} um"
        chosen[label] = chosen.get(label, 0) + 1
        if index is not None:
            picks[index].insert(tile)

    used = [index for index, pick in enumerate(picks) if not pick.is_empty()]
    for index in used:
        inputs[f"pick{index}"] = picks[index]
    script = prelude + "var cut = " + " + ".join(f"((free & pick{index}) - slot{index})" for index in used) + "; " \
        "_output(fill, cut.sized(-half).sized(half) & cut)"
    fill, = run_tiles(f"Fill of {name}", pitch, (0, 0), keepout, inputs, script, ["fill"]) if used else [{}]

    area = 0
    dropped = 0
    shapes = top.shapes(layer(number, 22))
    for _, pieces in fill.values():
        boxes, lost = split_boxes(pieces)
        shapes.insert(boxes)
        area += boxes.area()
        dropped += lost
    tiles = ", ".join(f"{label} in {count}" for label, count in sorted(chosen.items()))
    return area * DBU * DBU, f"slots {tiles} tiles, {dropped} boxes dropped closer than the fill space"


for spec in METALS:
    step_start = time.time()
    number = spec["layer"]
    phase = (0, row_phase) if number == 8 else (0, 0)
    metal = top.begin_shapes_rec(layer(number))
    extra = blocked + all_shapes(number, 23) + all_shapes(number, 24)
    own_macros = pya.Region()
    if number in MACRO_LAYERS:
        metal.unselect_cells(MACRO_PREFIX + "*")
        extra += macros.sized(um(spec["keepout"]))
        own_macros = macros
    if "sizes" in spec:
        area, summary = pattern_fill(spec, phase, extra, metal, own_macros)
    else:
        area, summary = cut_fill(spec, extra, metal, own_macros)
    print(f"{spec['name']:10s} fill {100 * area / die_area:5.1f}% of the die, {summary}, "
          f"{time.time() - step_start:.0f} s", flush=True)

# Fill as plain boxes
# The kit's density deck runs in deep mode, which took ten times longer on the
# same fill placed as cell instances.
fill_top.flatten(-1, True)
for index in fill_layout.layer_indexes():
    top.shapes(layout.layer(fill_layout.get_info(index))).insert(fill_top.shapes(index))

layout.write(out_file)
print(f"Wrote {out_file} in {time.time() - started:.0f} s")
