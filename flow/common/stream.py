# GDS merge of a routed level

import glob
import os
import re
import sys

import pya

# Arguments from the command line (klayout -rd NAME=VALUE)
platform = platform_dir  # noqa: F821
top_name = design  # noqa: F821
block_files = blocks.split()  # noqa: F821
print(f"stream: {def_file} to {gds_file}")  # noqa: F821

# SRAMs have no layout in the kit and stay as empty cells, which sign-off
# treats as black boxes
allowed_empty = re.compile(r"^fakeram")

# Read the platform's technology and layer map
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# Name every LEF with its full path, since the technology's own paths count
# from the DEF's folder and would lose the vias; read no LEF that merely
# lies beside the DEF, such as the level's own abstract
lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(lef_dir, name + ".lef") for name in ("fakeram7_64x256", "fakeram7_128x64", "fakeram_256x64")]
lefs += [re.sub(r"\.gds$", ".lef", name) for name in block_files]
config.lef_files = lefs
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# Take each cell's layout from the kit's GDS and each block's from its own,
# so that cells stay instances. A block's GDS holds its own copies of the
# kit's cells, so it is read into one library with the kit, keeping the
# kit's cell wherever the names meet.
library = pya.Layout()
for name in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library.read(name)
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name in block_files:
    library.read(name, block_options)
config.macro_resolution_mode = 0
config.macro_layouts = [library]

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(top_name)
if top is None:
    print(f"stream: no cell {top_name} in the DEF")
    sys.exit(1)

# Drop cells that the top does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        print(f"stream: dropping unplaced cell {cell.name}")
        layout.delete_cell_rec(cell.cell_index())

# Fail on a placed cell without layout
faults = 0
placed = set()
for index in top.called_cells():
    cell = layout.cell(index)
    placed.add(cell.name)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        if allowed_empty.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream: {cell.name} has no layout")
            faults += 1
if faults:
    print(f"stream: {faults} cells without layout")
    sys.exit(1)

# Leave the write time out, so that the same layout gives the same file
options = pya.SaveLayoutOptions()  # noqa: F821
options.gds2_write_timestamps = False
layout.write(gds_file, options)  # noqa: F821
print(f"stream: wrote {gds_file} with {len(placed)} cells under {top_name}")  # noqa: F821
