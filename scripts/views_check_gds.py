import sys

import klayout.db as db

# GDS layers of the ASAP7 metals, as the kit's layer map gives them
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}


def fail(message):
    print(f"views_check: FAIL gds {message}")
    sys.exit(1)


layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["zincite_itp"]:
    fail(f"top cells {tops}, not zincite_itp alone")
top = layout.top_cell()
box = top.dbbox()
print(f"views_check: gds top zincite_itp, {layout.cells()} cells, outline {box.width():.3f} x {box.height():.3f} um")

# The outline must match the abstract's
size = None
for line in open(lef):
    words = line.split()
    if words[:1] == ["SIZE"]:
        size = (float(words[1]), float(words[3]))
        break
if size is None:
    fail(f"no SIZE in {lef}")
if abs(box.width() - size[0]) > 0.001 or abs(box.height() - size[1]) > 0.001:
    fail(f"outline {box.width():.3f} x {box.height():.3f} against the LEF's {size[0]:.3f} x {size[1]:.3f}")

missing = []
for name, number in METALS.items():
    index = layout.find_layer(number, 0)
    if index is None or top.begin_shapes_rec(index).at_end():
        missing.append(name)
if missing:
    fail(f"no shapes on {' '.join(missing)}")
print(f"views_check: gds shapes on {' '.join(METALS)}")
print("views_check: PASS gds")
