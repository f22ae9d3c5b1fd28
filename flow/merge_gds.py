import os
import re
import sys

import klayout.db as db

PLATFORM = "/opt/orfs/flow/platforms/asap7"
MACRO_MASTERS = ("fakeram_256x64", "fakeram7_64x256", "fakeram7_64x28")

def_file, gds_file = sys.argv[1], sys.argv[2]

# The platform's technology names its LEF relative to the DEF's folder, and a DEF read from anywhere else loses
# its vias with a warning only. Every LEF is therefore given by its full path.
technology = db.Technology()
technology.load(f"{PLATFORM}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    f"{PLATFORM}/lef/asap7_tech_1x_201209.lef",
    f"{PLATFORM}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{PLATFORM}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
] + [f"{PLATFORM}/lef/{master}.lef" for master in MACRO_MASTERS]

layout = db.Layout()
layout.read(def_file, options)
top_name = layout.top_cell().name

# cell outlines from the LEF give way to the kit's layouts; vias stay as the DEF made them
for cell in layout.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        cell.clear()
for library in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(f"{PLATFORM}/gds/{library}")

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(layout.cell(top_name))

# the SRAMs have no layout in the kit and stay as empty cells, which the checks treat as black boxes
faults = 0
for cell in merged.each_cell():
    if cell.is_empty() and not re.fullmatch("fakeram.*", cell.name):
        print(f"gds: cell {cell.name} has no layout")
        faults += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is placed nowhere")
        faults += 1
if faults:
    sys.exit(1)

merged.write(gds_file)
print(f"gds: {top_name}, {merged.cells()} cells, written to {os.path.relpath(gds_file)}")
