import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]
def_file = os.environ["DEF"]
out_file = os.environ["GDS"]

# layer map and reader settings from the platform's technology, LEF paths made absolute
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_names = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_2048x39.lef",
    "fakeram7_64x256.lef",
]
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lef_names]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_regions = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {def_file}")

# cells keep their names and placements; their LEF views give way to the library layout
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]:
    layout.read(os.path.join(platform, "gds", name))

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# The kit ships no layout for the SRAMs, so they stay empty cells that sign-off reads as
# black boxes. Any other empty cell is a fault.
black_box = re.compile(r"^fakeram7_")
empty = []
for cell in result.each_cell():
    if cell.is_empty():
        if black_box.match(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays a black box")
        else:
            empty.append(cell.name)
if empty:
    sys.exit("gds: cells without layout: " + ", ".join(sorted(empty)))

save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
result.write(out_file, save_options)
print(f"gds: wrote {out_file} with {sum(1 for _ in result.each_cell())} cells")
