import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology names its LEF relative to the DEF's folder, and a DEF read
# from elsewhere then loses its vias with a warning only. Every LEF is given
# by its full path instead.
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeram7_128x64")]
options.lefdef_config.lef_files = lefs

layout = pya.Layout()
layout.read(def_file, options)
design = layout.top_cell()

# CELL LAYOUTS
# The kit's cell layouts replace the abstracts from the LEF. The platform has
# no layout of the SRAM macros, so they keep their LEF pins.
cells = pya.LoadLayoutOptions()
cells.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"), cells)
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.delete()

# VIA CHECK
vias = 0
for number in (21, 25, 35, 45, 55, 65):
    layer = layout.find_layer(number, 0)
    if layer is None:
        continue
    shapes = design.begin_shapes_rec(layer)
    while not shapes.at_end():
        vias += 1
        shapes.next()
print(f"gds: {design.name}, {vias} via shapes on V1 to V6")
if vias == 0:
    raise SystemExit("gds: no vias in the merged layout")

layout.write(gds_file)
