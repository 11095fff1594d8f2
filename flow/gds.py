import glob
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
level = os.environ["LEVEL"]
out = os.environ["FLOW_OUT"]
# the flow's folder of one revision, where the partitions' layouts lie
flow_dir = os.environ.get("FLOW_DIR", os.path.join("build", "flow"))
with open(f"flow/levels/{level}.tcl") as settings:
    text = settings.read()
top_layer = int(re.search(r"^set routing_layers M\d+-M(\d+)", text, re.M).group(1))
listed = re.search(r"^set partitions \{([^}]*)\}", text, re.M)
partitions = listed.group(1).split() if listed else []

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
    *[os.path.abspath(os.path.join("build", "flow", name, "views", name + ".lef")) for name in partitions],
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


# a partition's streamed layout, copied into the empty cell of its name. cells of the same name and content are
# shared, so the standard cells stay one each; a cell of the same name with other content is an error.
def merge(source, name):
    copied = {}

    def content(cell):
        return (cell.bbox(), sum(cell.shapes(layer).size() for layer in cell.layout().layer_indexes()))

    def copy(cell, target):
        for layer in source.layer_indexes():
            if not cell.shapes(layer).is_empty():
                target.shapes(final.layer(source.get_info(layer))).insert(cell.shapes(layer))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapped(source.cell(array.cell_index)).cell_index()
            target.insert(array)

    def mapped(cell):
        if cell.cell_index() not in copied:
            existing = final.cell(cell.name)
            if existing is None:
                existing = final.create_cell(cell.name)
                copy(cell, existing)
            elif content(existing) != content(cell):
                errors.append(f"cell {cell.name} of {name} differs from the top's")
            copied[cell.cell_index()] = existing
        return copied[cell.cell_index()]

    target = final.cell(name)
    if target is None or not target.is_empty():
        errors.append(f"the top has no empty cell {name} to take its layout")
        return
    copy(source.cell(name), target)


for name in partitions:
    source = pya.Layout()
    source.read(os.path.join(flow_dir, name, "6_final.gds"))
    if source.dbu != final.dbu:
        errors.append(f"{name} is drawn in units of {source.dbu} um, the top in {final.dbu}")
        continue
    merge(source, name)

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
