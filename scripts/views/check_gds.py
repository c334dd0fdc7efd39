import re
import sys
import pya

gds_path = globals()["gds"]
lef_path = globals()["lef"]
top_name = globals()["top"]
macros = globals()["macros"].split()

failed = 0


def result(ok, item, detail):
    global failed
    print("%s  %-14s %s" % ("PASS" if ok else "FAIL", item, detail))
    if not ok:
        failed += 1


# The LEF gives the size and the ports that the GDS must match
with open(lef_path) as file:
    lef = file.read()
size = re.search(r"^  SIZE ([0-9.]+) BY ([0-9.]+) ;", lef, re.M)
ports = re.findall(r"^  PIN (\S+)", lef, re.M)
if not size or not ports:
    print("FAIL  lef            no SIZE or PIN in %s" % lef_path)
    sys.exit(1)

layout = pya.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
result(tops == [top_name], "top-cell", "top cells %s" % tops)
top = layout.cell(top_name)
if top is None:
    sys.exit(1)

# OUTLINE
box = top.dbbox()
expected = (float(size.group(1)), float(size.group(2)))
result(abs(box.width() - expected[0]) < 0.001 and abs(box.height() - expected[1]) < 0.001 and box.left == 0 and box.bottom == 0,
       "outline", "%.3f x %.3f um at (%.3f, %.3f), LEF %.3f x %.3f um" % (box.width(), box.height(), box.left, box.bottom, *expected))

# LAYERS
# Drawing layers of the kit's map: Activ, GatPoly, Cont, Metal1 to TopMetal1,
# and TopMetal2, which belongs to the chip and must stay empty
drawn = {"Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Metal2": 10, "Metal3": 30,
         "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}


def shapes(cell, number):
    layer = layout.find_layer(number, 0)
    if layer is None:
        return 0
    return sum(1 for _ in cell.begin_shapes_rec(layer))


counts = {name: shapes(top, number) for name, number in drawn.items()}
empty = [name for name, count in counts.items() if name != "TopMetal2" and count == 0]
result(not empty, "layers", "empty: %s" % empty if empty else "Activ to TopMetal1 drawn")
result(counts["TopMetal2"] == 0, "topmetal2", "%d shapes on TopMetal2" % counts["TopMetal2"])

# SRAMS
# Each macro must carry its full layout, with devices, not an empty abstract
for macro in macros:
    cell = layout.cell(macro)
    if cell is None:
        result(False, "sram", "%s missing" % macro)
        continue
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == macro)
    inside = {name: shapes(cell, drawn[name]) for name in ("Activ", "GatPoly", "Metal1", "Metal4")}
    result(placed > 0 and all(inside.values()), "sram",
           "%s placed %d times, shapes %s" % (macro, placed, " ".join("%s %d" % item for item in inside.items())))

# PIN LABELS
labels = set()
for layer_index in layout.layer_indexes():
    if layout.get_info(layer_index).datatype != 25:
        continue
    for shape in top.shapes(layer_index).each(pya.Shapes.STexts):
        labels.add(shape.text.string)
missing = [port for port in ports if port not in labels]
result(not missing, "pin-labels", "%d of %d LEF pins labelled%s" % (len(ports) - len(missing), len(ports),
                                                                    ", missing %s" % missing[:5] if missing else ""))

print("GDS %s: %s" % ("FAIL" if failed else "PASS", gds_path))
sys.exit(1 if failed else 0)
