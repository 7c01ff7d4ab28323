# Final GDS with its TopMetal2 fill (134/22) taken out
# Run as: klayout -zz -r strip_fill.py -rd in_file=... -rd out_file=...
import pya

layout = pya.Layout()
layout.read(in_file)
fill = layout.find_layer(134, 22)
removed = 0
if fill is not None:
    for cell in layout.each_cell():
        removed += cell.shapes(fill).size()
        cell.shapes(fill).clear()
print(f"Removed {removed} TopMetal2 fill shapes")
if removed == 0:
    raise RuntimeError(f"{in_file} holds no TopMetal2 fill")
layout.write(out_file)
