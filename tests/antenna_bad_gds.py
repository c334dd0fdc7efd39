# Writes the bad input of the strict antenna check: one kit inverter whose
# input pin carries a Metal1 strip of about 99 um2, over 400 times its gate
# area of 0.2418 um2, with no diode on the net. Run by KLayout:
#   klayout -b -r tests/antenna_bad_gds.py -rd kit_gds=KIT_GDS -rd output=OUT.gds
import pya

layout = pya.Layout()
layout.read(kit_gds)
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    raise RuntimeError("sg13g2_inv_1 not in " + kit_gds)
top = layout.create_cell("antenna_bad")
top.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans(0, 0)))
metal1 = layout.layer(8, 0)
# Pin A of sg13g2_inv_1 spans x 0.31 to 0.625 um and y 1.52 to 1.85 um
top.shapes(metal1).insert(pya.DBox(-300.0, 1.52, 0.625, 1.85))
# Keep only the two cells, so the check reads a small file
for cell in list(layout.each_cell()):
    if cell.cell_index() not in (top.cell_index(), inverter.cell_index()):
        if cell.parent_cells() == 0 and cell.cell_index() != top.cell_index():
            cell.prune_cell()
layout.write(output)
