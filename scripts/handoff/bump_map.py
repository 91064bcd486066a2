#!/usr/bin/env python3
"""Bump map of the top: the sites' check against the floorplan, and a drawing"""

import argparse
import csv
import pathlib
import re
import shutil
import sys

import klayout.db as db
import klayout.lay as lay

TAG = "handoff: riesa_tss"

# Bump pads are 16 um squares on the 50 um pitch
PAD_UM = 16.0

# Nets that the specification allows over the partitions and elsewhere
PARTITION_NETS = {"VDD_SHD", "VSS"}
OTHER_NETS = {"VDD_AON", "VSS"}

# Drawing: colours by net and by object, and the picture's size in pixels
NET_COLOURS = {"VDD_SHD": 0xd62728, "VDD_AON": 0xff9f1c, "VSS": 0x1f77b4}
COLOUR_NAMES = {"VDD_SHD": "red", "VDD_AON": "orange", "VSS": "blue"}
DIE_COLOUR = 0x404040
PARTITION_COLOUR = 0x9ecae1
MACRO_COLOUR = 0xbdbdbd
TEXT_COLOUR = 0x000000
PICTURE_WIDTH = 2400
PICTURE_HEIGHT = 1300
LABEL_UM = 3.0
TITLE_UM = 6.0

# DEF orientations as KLayout rotations and mirrors
ORIENTATIONS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--bumps", required=True, help="bump sites, x_um, y_um and net")
parser.add_argument("--def", dest="top_def", required=True, help="the top's final DEF")
parser.add_argument("--partition-def", required=True, help="the partition's final DEF, for its SRAMs")
parser.add_argument("--partition-lef", required=True)
parser.add_argument("--platform", required=True, help="the kit's platform folder, for the SRAM abstracts")
parser.add_argument("--partition-master", default="tss_partition")
parser.add_argument("--out-csv", required=True)
parser.add_argument("--out-png", required=True)
arguments = parser.parse_args()


def say(text):
    print(f"{TAG}: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    for path in (arguments.out_csv, arguments.out_png):
        pathlib.Path(path).unlink(missing_ok=True)
    sys.exit(1)


def lef_size(path, master):
    """Width and height of a macro in a LEF, in um"""
    text = pathlib.Path(path).read_text()
    match = re.search(rf"MACRO {re.escape(master)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"{path} gives no size for {master}")
    return float(match.group(1)), float(match.group(2))


def read_def(path, masters):
    """Die box and {instance: (master, box)} of the named masters, in um"""
    units, die, placed = None, None, {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = db.DBox(*[value / units for value in numbers[:4]])
            elif line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match and match.group(2) in masters:
                name, master, x, y, orientation = match.groups()
                width, height = masters[master]
                rotated = db.DBox(0, 0, width, height).transformed(db.DTrans(ORIENTATIONS[orientation]))
                origin = db.DVector(float(x) / units, float(y) / units)
                placed[name.replace("\\", "")] = (master, rotated.moved(origin - rotated.p1), orientation)
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    return die, placed


# Floorplan: die, partitions, and the SRAMs of the top and of each partition
platform = pathlib.Path(arguments.platform)
sram_sizes = {lef.stem: lef_size(lef, lef.stem) for lef in sorted((platform / "lef").glob("fakeram*.lef"))}
partition_size = lef_size(arguments.partition_lef, arguments.partition_master)
die, top_placed = read_def(arguments.top_def, {arguments.partition_master: partition_size, **sram_sizes})
partitions = {name: box for name, (master, box, _) in top_placed.items() if master == arguments.partition_master}
macros = {name: box for name, (master, box, _) in top_placed.items() if master != arguments.partition_master}
if not partitions:
    fail(f"{arguments.top_def} places no {arguments.partition_master}")
_, inner = read_def(arguments.partition_def, sram_sizes)
for partition, (_, box, orientation) in top_placed.items():
    if partition not in partitions:
        continue
    rotation = db.DCplxTrans(db.DTrans(ORIENTATIONS[orientation]))
    frame = db.DBox(0, 0, *partition_size).transformed(rotation)
    place = db.DCplxTrans(box.p1 - frame.p1) * rotation
    for name, (_, sram, _) in inner.items():
        macros[f"{partition}/{name}"] = sram.transformed(place)
say(f"floorplan: die {die.width():.3f} x {die.height():.3f} um, {len(partitions)} partitions, {len(macros)} SRAMs")

# Check every bump against the die and its region's rule
with open(arguments.bumps) as handle:
    bumps = [(float(row["x_um"]), float(row["y_um"]), row["net"]) for row in csv.DictReader(handle)]
if not bumps:
    fail(f"{arguments.bumps} lists no bump")
faults = []
crossings = []
half = PAD_UM / 2
print(f"{'x um':>8}{'y um':>8}  {'net':8}{'region':16}{'overlap of the pad with partitions':s}")
for x, y, net in bumps:
    pad = db.DBox(x - half, y - half, x + half, y + half)
    if not die.contains(pad.p1) or not die.contains(pad.p2):
        faults.append(f"the {net} bump at ({x:g}, {y:g}) has its pad outside the die")
    over = [name for name, box in partitions.items() if box.contains(db.DPoint(x, y))]
    region = over[0] if over else "column or strip"
    allowed = PARTITION_NETS if over else OTHER_NETS
    if net not in allowed:
        faults.append(f"a {net} bump at ({x:g}, {y:g}) over the {region}, where only {sorted(allowed)} may stand")
    overlaps = []
    for name, box in sorted(partitions.items()):
        common = pad & box
        if not common.empty() and common.area() > 0:
            overlaps.append(f"{name} {common.width():.2f} x {common.height():.2f}")
            if common != pad:
                crossings.append(f"{net} ({x:g}, {y:g}) {common.width():.2f} x {common.height():.2f} um over {name}")
    print(f"{x:8g}{y:8g}  {net:8}{region:16}{', '.join(overlaps) or 'none'}")
if faults:
    fail("; ".join(faults))
say(f"{len(bumps)} bumps inside the die, each net allowed where it stands "
    f"({', '.join(f'{net} {sum(1 for bump in bumps if bump[2] == net)}' for net in sorted(NET_COLOURS))})")
say(f"pads across a partition edge: {'; '.join(crossings) or 'none'}")

# Draw the floorplan and the bumps, one layer for each kind of object
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("bump_map")
kinds = {}


def layer(kind, colour, solid):
    if kind not in kinds:
        kinds[kind] = (layout.layer(len(kinds) + 1, 0), colour, solid)
    return kinds[kind][0]


def label(kind, text, x, y, height):
    generator = db.TextGenerator.default_generator()
    glyphs = generator.text(text, layout.dbu, height / generator.dheight())
    glyphs.move(db.DVector(x, y).to_itype(layout.dbu))
    cell.shapes(layer(kind, TEXT_COLOUR, True)).insert(glyphs)


cell.shapes(layer("die", DIE_COLOUR, False)).insert(die)
for name, box in partitions.items():
    cell.shapes(layer("partitions", PARTITION_COLOUR, True)).insert(box)
    label("text", name, box.left + 1, box.top - LABEL_UM - 1, LABEL_UM)
for box in macros.values():
    cell.shapes(layer("macros", MACRO_COLOUR, True)).insert(box)
for x, y, net in bumps:
    cell.shapes(layer(net, NET_COLOURS.get(net, TEXT_COLOUR), True)).insert(
        db.DBox(x - half, y - half, x + half, y + half))
    label("bump text", net, x - half, y - half - LABEL_UM - 0.5, LABEL_UM)
legend = ", ".join(f"{net} {COLOUR_NAMES[net]}" for net in sorted(NET_COLOURS))
label("text", f"Riesa-TSS bumps, {PAD_UM:g} um pads: {legend}. Partitions light blue, SRAMs grey", die.left,
      die.top + 2, TITLE_UM)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for kind, (index, colour, solid) in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if solid else 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
margin = 0.03 * die.width()
view.zoom_box(die.enlarged(margin, margin + TITLE_UM + 4))
view.save_image(arguments.out_png, PICTURE_WIDTH, PICTURE_HEIGHT)
shutil.copyfile(arguments.bumps, arguments.out_csv)
if pathlib.Path(arguments.out_png).stat().st_size == 0:
    fail(f"{arguments.out_png} is empty")
say(f"wrote {arguments.out_csv} and {arguments.out_png}")
