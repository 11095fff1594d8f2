import glob
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
level = os.environ["LEVEL"]
out = os.environ["FLOW_OUT"]
with open(f"flow/levels/{level}.tcl") as settings:
    top_layer = int(re.search(r"^set routing_layers M\d+-M(\d+)", settings.read(), re.M).group(1))

# the platform's layer map, with every LEF named by its full path, since the
# technology file's own paths count from wherever the DEF happens to lie
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    *sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))),
    *[os.path.join(lef_dir, name + ".lef") for name in ("fakeram_256x64", "fakeregfile_32x46", "fakeram7_2048x39")],
]

# routed design, with the cells' drawn layout in place of their LEF outlines
layout = pya.Layout()
layout.read(os.path.join(out, "6_final.def"), options)
top = layout.cell(level)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(gds)

# the design's own tree alone, cells kept as instances
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(level)
final_top.copy_tree(top)

errors = []
for cell in final.each_cell():
    if cell.is_empty() and not cell.name.startswith("fake"):
        errors.append(f"cell {cell.name} has no layout")

# the router's vias are the technology LEF's; streamed without that LEF they are lost with only a warning
cut_layers = ((21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0))
placed = {}
for lower in range(1, top_layer):
    name = f"VIA{lower}{lower + 1}"
    cell = final.cell(f"VIA_{name}")
    layer = final.find_layer(*cut_layers[lower - 1])
    if cell is None or layer is None or cell.shapes(layer).is_empty():
        errors.append(f"the via {name} has no cut shapes")
        continue
    placed[name] = sum(parent.inst().size() for parent in cell.each_parent_inst())
    if placed[name] == 0:
        errors.append(f"the via {name} is never placed")
print("signal vias: " + ", ".join(f"{name} {count}" for name, count in placed.items()))

for error in errors:
    print(f"error: {error}")
if errors:
    sys.exit(1)
final.write(os.path.join(out, "6_final.gds"))
