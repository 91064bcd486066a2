#!/usr/bin/env python3
"""Where the static drop of a supply net builds, from a sign-off run's reports.

Reads the drop analysis's own files in OUT/ir (NET.current.csv with every
resistor's current, NET.voltage.csv with every pin's voltage, and NET.tcl for
the resistances and feed points that the analysis used) and the routed DEF for
the width of each strap and the cut count of each via. Each resistor's drop is
its current times its resistance: a wire's sheet resistance times its length
over the width of the strap that holds it, a via's cut resistance over its
cuts. The analysis splits a via array into several resistors, so each takes
its share of the array's cuts. A macro's own pins (a partition's M6 straps)
take the width that --pin-width gives. Prints, for each net, the resistors
with the largest drop, and the power that each layer dissipates, which shows
where along the stack the drop builds. A resistor whose width or cuts can't be
found fails the run."""

import argparse
import collections
import csv
import os
import re
import sys

WIRE_LINE = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+) [^()]*\( (-?\d+) (-?\d+) \S* ?\) "
                       r"(?:\( (\S+) (\S+) \S* ?\)|(\S+))")


# Half the size of a technology via, within which the analysis's node lies
SMALL_VIA_HALF_UM = 0.1
# How far beyond its own outline a via array may lie from the analysis's node
VIA_REACH_UM = 0.3


def fail(message):
    sys.exit(f"ir_segments: FAIL: {message}")


def read_def(def_path, nets):
    """Strap boxes {net: {layer: [box]}} and via arrays {net: [(lower, upper, box, cuts)]}, in um."""
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no UNITS line in {def_path}")
    scale = float(units.group(1))
    arrays = {}
    vias_section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    if vias_section:
        # One via a line; an array without ROWCOL has one cut
        for entry in re.split(r"\n\s*(?=- )", vias_section.group(1)):
            name = re.match(r"\s*- (\S+)", entry)
            layers = re.search(r"LAYERS (\w+) \w+ (\w+)", entry)
            if not name or not layers:
                continue
            rowcol = re.search(r"ROWCOL (\d+) (\d+)", entry)
            cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            arrays[name.group(1)] = (layers.group(1), layers.group(2), cuts)
    special = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not special:
        fail(f"no SPECIALNETS in {def_path}")
    boxes = {net: collections.defaultdict(list) for net in nets}
    vias = {net: [] for net in nets}
    current = None
    for line in special.group(1).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            current = start.group(1) if start.group(1) in nets else None
        if current is None:
            continue
        for match in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) "
                                 r"(?:\( (\S+) (\S+) \)|(\S+))", line):
            layer, width = match.group(1), int(match.group(2)) / scale
            x0, y0 = int(match.group(3)) / scale, int(match.group(4)) / scale
            if match.group(7):
                # A via array at one point; its name gives its size in nm
                name = match.group(7)
                size = re.match(r"via\d+_\d+_(\d+)_(\d+)_", name)
                fixed = re.match(r"VIA(\d)(\d)(?:_(\d+)_(\d+)_|$)", name)
                if name in arrays and size:
                    lower, upper, cuts = arrays[name]
                    lower, upper = sorted([lower, upper], key=lambda layer_name: int(layer_name[1:]))
                    half_w, half_h = int(size.group(1)) / 2000, int(size.group(2)) / 2000
                elif fixed:
                    # A small fixed via of the technology: rows and columns in its name
                    lower, upper = f"M{fixed.group(1)}", f"M{fixed.group(2)}"
                    cuts = int(fixed.group(3)) * int(fixed.group(4)) if fixed.group(3) else 1
                    half_w = half_h = SMALL_VIA_HALF_UM
                else:
                    fail(f"via {name} has no size or cut count in {def_path}")
                vias[current].append((lower, upper, (x0 - half_w, y0 - half_h, x0 + half_w, y0 + half_h), cuts))
                continue
            x1 = x0 if match.group(5) == "*" else int(match.group(5)) / scale
            y1 = y0 if match.group(6) == "*" else int(match.group(6)) / scale
            half = width / 2
            boxes[current][layer].append((min(x0, x1) - half, min(y0, y1) - half,
                                          max(x0, x1) + half, max(y0, y1) + half))
    return boxes, vias


def read_analysis(run, net):
    """Resistances per layer, feed boxes and the solver's files of one net."""
    script = os.path.join(run, "ir", f"{net}.tcl")
    if not os.path.isfile(script):
        fail(f"no {script}")
    with open(script) as handle:
        text = handle.read()
    ohms_match = re.search(r"set ::so::ohms \[list (.*?)\]\n", text)
    if not ohms_match:
        fail(f"no resistances in {script}")
    words = re.findall(r'"([^"]*)"', ohms_match.group(1))
    ohms = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    sources = []
    for match in re.finditer(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', text):
        sources.append((match.group(1), [int(match.group(k)) / 1000 for k in range(2, 6)]))
    volts = re.search(r'set ::so::volts "([\d.]+)"', text)
    if not volts:
        fail(f"no supply voltage in {script}")
    return ohms, sources, float(volts.group(1))


def via_layer(lower, upper):
    """The cut layer between two adjacent metals, such as V8 between M8 and M9."""
    low, high = sorted([lower, upper], key=lambda name: int(name[1:]))
    return f"V{low[1:]}"


def containing_width(box_list, x0, y0, x1, y1):
    """Width, across the segment, of the straps that hold it: one strap that
    holds both ends, else abutting pieces that cover it together (a strap and
    its bridge), taking the narrowest."""
    horizontal = y0 == y1
    best = None
    pieces = []
    for bx0, by0, bx1, by1 in box_list:
        across_ok = (by0 - 1e-3 <= y0 <= by1 + 1e-3) if horizontal else (bx0 - 1e-3 <= x0 <= bx1 + 1e-3)
        if not across_ok:
            continue
        width = (by1 - by0) if horizontal else (bx1 - bx0)
        lo, hi = (bx0, bx1) if horizontal else (by0, by1)
        if lo - 1e-3 <= min((x0, x1) if horizontal else (y0, y1)) and \
           max((x0, x1) if horizontal else (y0, y1)) <= hi + 1e-3:
            best = width if best is None else max(best, width)
        pieces.append((lo, hi, width))
    if best is not None:
        return best
    # Pieces that cover the segment between them
    start, end = sorted((x0, x1) if horizontal else (y0, y1))
    reach, narrowest = start, None
    for lo, hi, width in sorted(pieces):
        if lo - 1e-3 <= reach < hi:
            reach = hi
            narrowest = width if narrowest is None else min(narrowest, width)
    return narrowest if reach >= end - 1e-3 else None


def inside(box, x, y):
    return box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3


def analyse(run, def_boxes, def_vias, net, pin_widths, count):
    ohms, sources, volts = read_analysis(run, net)
    path = os.path.join(run, "ir", f"{net}.current.csv")
    if not os.path.isfile(path):
        fail(f"no {path}")
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            a = (row["Node0 Layer"], float(row["Node0 X location"]), float(row["Node0 Y location"]))
            b = (row["Node1 Layer"], float(row["Node1 X location"]), float(row["Node1 Y location"]))
            rows.append((a, b, abs(float(row["Current"]))))
    if not rows:
        fail(f"no resistor in {path}")

    # Each via resistor to its array, and the number of resistors of each array
    arrays_by_pair = collections.defaultdict(list)
    for index, (lower, upper, box, cuts) in enumerate(def_vias[net]):
        arrays_by_pair[(lower, upper)].append(index)
    owner = {}
    shares = collections.Counter()
    for number, (a, b, amps) in enumerate(rows):
        if a[0] == b[0]:
            continue
        lower, upper = sorted([a[0], b[0]], key=lambda name: int(name[1:]))
        # The array that holds the node, else the nearest within its own size
        best, best_distance = None, None
        for index in arrays_by_pair.get((lower, upper), []):
            box = def_vias[net][index][2]
            if inside(box, a[1], a[2]):
                best = index
                break
            cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            distance = abs(cx - a[1]) + abs(cy - a[2])
            near = distance <= max(box[2] - box[0], box[3] - box[1]) + VIA_REACH_UM
            if near and (best_distance is None or distance < best_distance):
                best, best_distance = index, distance
        if best is not None:
            owner[number] = best
            shares[best] += 1

    segments = []
    unknown = collections.Counter()
    for number, (a, b, amps) in enumerate(rows):
        if a[0] == b[0]:
            layer = a[0]
            length = abs(a[1] - b[1]) + abs(a[2] - b[2])
            width = containing_width(def_boxes[net].get(layer, []), a[1], a[2], b[1], b[2])
            if width is None:
                width = pin_widths.get(layer)
            if width is None or layer not in ohms:
                unknown[layer] += 1
                continue
            ohm = ohms[layer] * length / width
        else:
            layer = via_layer(a[0], b[0])
            if number not in owner or layer not in ohms:
                unknown[layer] += 1
                print(f"  no via array of {net} holds the {layer} resistor at ({a[1]:g}, {a[2]:g})")
                continue
            index = owner[number]
            ohm = ohms[layer] * shares[index] / def_vias[net][index][3]
        segments.append((amps * ohm, amps, ohm, layer, a, b))

    # The worst pin
    path = os.path.join(run, "ir", f"{net}.voltage.csv")
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path) as handle:
        pins = list(csv.DictReader(handle))
    if not pins:
        fail(f"no pins in {path}")
    is_ground = all(float(p["Voltage"]) < volts / 2 for p in pins)
    worst = max(pins, key=lambda p: float(p["Voltage"])) if is_ground else min(pins, key=lambda p: float(p["Voltage"]))
    worst_drop = float(worst["Voltage"]) if is_ground else volts - float(worst["Voltage"])

    loss = collections.Counter()
    for drop, amps, ohm, layer, a, b in segments:
        loss[layer] += drop * amps
    total_loss = sum(loss.values())
    print(f"{net}: worst pin {worst['Instance']} at ({float(worst['X location']):g}, "
          f"{float(worst['Y location']):g}), drop {worst_drop * 1000:.2f} mV ({100 * worst_drop / volts:.2f}%), "
          f"{len(segments)} of {len(rows)} resistors read, {len(sources)} feed boxes")
    print(f"  largest drops of single resistors:")
    print(f"  {'layer':5} {'from':>24} {'to':>24} {'mA':>7} {'ohm':>7} {'mV':>6}")
    for drop, amps, ohm, layer, a, b in sorted(segments, reverse=True)[:count]:
        print(f"  {layer:5} {a[0]:>3} ({a[1]:7.2f}, {a[2]:7.2f}) {b[0]:>3} ({b[1]:7.2f}, {b[2]:7.2f}) "
              f"{amps * 1000:7.3f} {ohm:7.4f} {drop * 1000:6.3f}")
    print("  power dissipated by layer: " + ", ".join(
        f"{layer} {100 * value / total_loss:.0f}%" for layer, value in loss.most_common() if value / total_loss >= 0.005))
    return not unknown, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="a sign-off run's output folder")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--pin-width", action="append", default=[],
                        help="LAYER=UM, the width of a macro's own supply pins on LAYER")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    pin_widths = {}
    for item in args.pin_width:
        layer, _, value = item.partition("=")
        pin_widths[layer] = float(value)
    boxes, vias = read_def(args.def_path, set(args.nets))
    missing = collections.Counter()
    for net in args.nets:
        _, unknown = analyse(args.run, boxes, vias, net, pin_widths, args.count)
        missing.update({f"{net} {layer}": n for layer, n in unknown.items()})
    if missing:
        fail(f"resistors with no width or cut count: {dict(missing)}")


if __name__ == "__main__":
    main()
