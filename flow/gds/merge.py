# Stream-out of the final DEF with the layouts of every cell it places
#
# Run as: klayout -zz -r flow/gds/merge.py -rd def_file=... -rd lef_files=...
#   -rd gds_files=... -rd tech_file=... -rd design_name=... -rd allow_empty=...
#   -rd out_file=...
import mmap
import os
import re
import sys

import pya

# Reader settings
# The LEF and map paths of a .lyt are taken relative to the DEF's folder, so
# every path is given here in full and the LEF files beside the DEF are not read.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)),
                                              options.lefdef_config.map_file)
print(f"Layer map {options.lefdef_config.map_file}")

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design_name).cell_index()

# Cell views
# The LEF abstracts are emptied and the GDS of each cell is read over them.
# Vias made from the DEF and LEF via definitions stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for gds_file in gds_files.split():
    print(f"GDS {gds_file}")
    layout.read(gds_file)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design_name)
top.copy_tree(layout.cell(design_name))

errors = []

# Cells without a layout
allowed_empty = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if allowed_empty and allowed_empty.match(cell.name):
            print(f"Empty cell {cell.name} is allowed")
        else:
            errors.append(f"cell {cell.name} has no layout")
    elif cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed")

# Vias
# A via that the reader could not resolve is dropped with a warning only, so
# every via name that the DEF routing uses must come back as a cell with cuts.
cut_layers = [(19, 0), (29, 0), (49, 0), (66, 0), (125, 0), (133, 0), (6, 0)]
cut_indexes = [result.find_layer(layer, datatype) for layer, datatype in cut_layers]
cut_indexes = [index for index in cut_indexes if index is not None]

keywords = {b"N", b"S", b"E", b"W", b"FN", b"FS", b"FE", b"FW", b"NEW", b"RECT",
            b"MASK", b"VIRTUAL", b"DO", b"BY", b"STEP", b"SHAPE", b"STYLE"}
via_pattern = re.compile(rb"\)\s+([A-Za-z_][^\s;()]*)")
used_vias = set()
with open(def_file, "rb") as stream:
    text = mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ)
    for section in (b"SPECIALNETS", b"NETS"):
        start = re.search(rb"^" + section + rb"\s+\d+\s*;", text, re.M)
        if start is None:
            continue
        end = text.find(b"END " + section, start.end())
        for match in via_pattern.finditer(text, start.end(), end):
            name = match.group(1)
            if name not in keywords:
                used_vias.add(name.decode())

via_cells = 0
for name in sorted(used_vias):
    cell = result.cell("VIA_" + name)
    if cell is None:
        errors.append(f"via {name} of the DEF has no cell")
        continue
    cuts = sum(cell.shapes(index).size() for index in cut_indexes)
    if cuts == 0:
        errors.append(f"via {name} has no cut shapes")
    via_cells += 1

via_instances = sum(1 for inst in top.each_inst() if inst.cell.name.startswith("VIA_"))
print(f"Vias: {len(used_vias)} names in the DEF routing, {via_cells} cells, {via_instances} placements in the top cell")
if used_vias and via_instances == 0:
    errors.append("no via is placed in the top cell")

# Pad ring and pins
masters = {}
for inst in top.each_inst():
    masters[inst.cell.name] = masters.get(inst.cell.name, 0) + inst.size()
for pattern in ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_", "RM_IHPSG13"):
    count = sum(number for name, number in masters.items() if name.startswith(pattern))
    print(f"Placed {pattern}*: {count}")

for layer in (8, 10, 30, 50, 67, 126, 134):
    pins = result.find_layer(layer, 2)
    labels = result.find_layer(layer, 25)
    pin_count = top.shapes(pins).size() if pins is not None else 0
    label_count = top.shapes(labels).size() if labels is not None else 0
    if pin_count or label_count:
        print(f"Top pins on {layer}/2: {pin_count}, labels on {layer}/25: {label_count}")

for error in errors:
    print(f"MERGE ERROR {error}")
if errors:
    sys.exit(1)

result.write(out_file)
print(f"Wrote {out_file}")
