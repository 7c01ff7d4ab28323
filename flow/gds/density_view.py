# Copy of a final GDS for the kit's density deck
#
# Run as: klayout -zz -r flow/gds/density_view.py -rd in_file=... -rd out_file=...
#
# The deck runs in deep mode, in which the local density windows took over
# twenty minutes per layer on the flat sea of standard cells. The copy keeps
# only the layers that the deck reads and flattens everything but the SRAMs,
# whose arrays stay hierarchical. The geometry is unchanged.
import sys

import pya

DENSITY_LAYERS = {1, 5, 8, 10, 30, 50, 67, 126, 134, 157, 189, 39}
MACRO_PREFIX = "RM_IHPSG13_"

layout = pya.Layout()
layout.read(in_file)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"VIEW ERROR {in_file} has {len(tops)} top cells")
    sys.exit(1)
top = tops[0]

for index in list(layout.layer_indexes()):
    if layout.get_info(index).layer not in DENSITY_LAYERS:
        layout.delete_layer(index)

# Macros
# A holder cell keeps the SRAM cells referenced while the top is flattened.
holder = layout.create_cell("DENSITY_VIEW_MACROS")
macros = []
for inst in list(top.each_inst()):
    if inst.cell.name.startswith(MACRO_PREFIX):
        macros.append(inst.cell_inst.dup())
        holder.insert(inst.cell_inst.dup())
        inst.delete()
top.flatten(-1, True)
for array in macros:
    top.insert(array)
holder.delete()

print(f"Density view: {len(macros)} macros kept, "
      f"{sum(top.shapes(index).size() for index in layout.layer_indexes())} shapes in the top cell")
layout.write(out_file)
