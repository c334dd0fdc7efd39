import pya

layout = pya.Layout()
layout.read(kit_gds)
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    raise RuntimeError("sg13g2_inv_1 not in " + kit_gds)
# An input net of about 99 um2 of Metal1 on 0.2418 um2 of gate, with no diode
top = layout.create_cell("antenna_bad")
top.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans(0, 0)))
metal1 = layout.layer(8, 0)
# Pin A of sg13g2_inv_1 spans x 0.31 to 0.625 um and y 1.52 to 1.85 um
top.shapes(metal1).insert(pya.DBox(-300.0, 1.52, 0.625, 1.85))
# Drop the rest of the library
for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(index, -1)
layout.write(output)
