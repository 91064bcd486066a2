#!/usr/bin/env python3
"""Hand-off GDS of one level, with the SRAM abstracts merged"""

import argparse
import pathlib
import shutil
import sys

import klayout.db as db

TAG = "handoff"

# Drawn layers (GDS layer numbers) of the metals each level routes on
METAL_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--top", required=True, help="top cell, the level's name")
parser.add_argument("--source", required=True, help="the flow's GDS of the level")
parser.add_argument("--out", required=True)
parser.add_argument("--platform", required=True, help="the kit's platform folder")
parser.add_argument("--metals", nargs="+", required=True, help="metal layers that the level must hold")
parser.add_argument("--cells", nargs="*", default=[], help="cells that the level must place, such as its partitions")
arguments = parser.parse_args()
platform = pathlib.Path(arguments.platform)


def say(text):
    print(f"{TAG}: {arguments.top}: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    pathlib.Path(arguments.out).unlink(missing_ok=True)
    sys.exit(1)


def lef_options():
    """The kit's LEF reading options, which put pins, labels and outline on its GDS layers"""
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(platform / "lef" / "asap7_tech_1x_201209.lef")]
    options.lefdef_config.paths_relative_to_cwd = True
    options.lefdef_config.macro_resolution_mode = 1
    return options


# Copy the flow's stream
shutil.copyfile(arguments.source, arguments.out)
layout = db.Layout()
layout.read(arguments.out)

# Give each SRAM, which the kit ships without layout, its LEF abstract:
# outline, pins and pin labels
options = lef_options()
for cell in list(layout.each_cell()):
    if not cell.is_empty() or not cell.name.startswith("fakeram"):
        continue
    lef = platform / "lef" / f"{cell.name}.lef"
    if not lef.exists():
        fail(f"{cell.name} has no layout and no abstract at {lef}")
    abstract = db.Layout()
    abstract.read(str(lef), options)
    source = abstract.cell(cell.name)
    if source is None or abstract.dbu != layout.dbu:
        fail(f"{lef} gives no cell {cell.name} in {layout.dbu} um units")
    for index in abstract.layer_indexes():
        target = layout.layer(abstract.get_info(index))
        cell.shapes(target).insert(source.shapes(index))
    say(f"merged the abstract of {cell.name} from {lef}")
layout.write(arguments.out)

# Read the written stream back
written = db.Layout()
written.read(arguments.out)
tops = [cell.name for cell in written.top_cells()]
if tops != [arguments.top]:
    fail(f"top cells {tops}, not {arguments.top} alone")
top = written.cell(arguments.top)
placed = [written.cell(index) for index in top.called_cells()]
empty = sorted(cell.name for cell in placed if cell.is_empty())
if top.is_empty() or empty:
    fail(f"empty cells {empty or [arguments.top]}")
names = {cell.name for cell in placed}
missing = [name for name in arguments.cells if name not in names]
if missing:
    fail(f"no cell {missing} under {arguments.top}")
layers = {(info.layer, info.datatype) for info in (written.get_info(index) for index in written.layer_indexes())}
absent = [metal for metal in arguments.metals if (METAL_LAYERS[metal], 0) not in layers]
if absent:
    fail(f"no drawn shapes layer for {absent}")
box = top.dbbox()
say(f"{arguments.out}: top {arguments.top} {box.width():.3f} x {box.height():.3f} um, "
    f"{len(placed)} cells none empty, {len(layers)} layers, metals {' '.join(arguments.metals)} present")
