#!/usr/bin/env python3
"""Figures of an ECO's changed layouts for its run record"""

import argparse
import collections
import csv
import json
import pathlib
import re
import sys

GRADES = (("800 MHz", "", "build"), ("1 GHz", "_1ghz", "build/1ghz"))
LEVELS = ("tss_partition", "riesa_tss")
KINDS = {"SDFH": "flop", "INV": "inv", "NAND2": "nand2", "NOR2": "nor2", "XOR2": "xor2", "AOI21": "aoi21",
         "OAI21": "oai21", "BUF": "buf", "TIELO": "tie"}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("eco", help="the ECO's description, eco/NAME.json")
parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
parser.add_argument("--figures", default="runs/signoff.csv", help="figures that sign-off recorded")
parser.add_argument("--run", required=True, help="name of the run that made the layouts")
parser.add_argument("--out", required=True)
args = parser.parse_args()
name = json.load(open(args.eco))["name"]
faults = []


def read(path):
    """Text of a file that must exist"""
    path = pathlib.Path(path)
    if not path.is_file():
        faults.append(f"no {path}")
        return None
    return path.read_text()


def kind_of(master):
    """Short kind of a spare's master"""
    for prefix, kind in KINDS.items():
        if master.startswith(prefix):
            return kind
    faults.append(f"unknown spare master {master}")
    return master


def timing(text):
    """Scenes, run-state ends and ready ports of a timing report"""
    scenes, run_state, ready = {}, {}, {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] == "net":
            continue
        if words[0] == "scene" and len(words) == 8:
            scenes[words[1]] = (float(words[3]), float(words[6]))
        elif words[0] == "run_state" and len(words) == 8:
            run_state[words[1]] = (float(words[3]), float(words[6]))
        elif words[0] == "ready" and len(words) == 8:
            ready[words[1]] = (float(words[3]), float(words[6]))
        else:
            faults.append(f"unparsed timing line: {line.strip()}")
    return scenes, run_state, ready


def found(tree, key):
    """Every value of a key anywhere in a JSON tree"""
    if isinstance(tree, dict):
        for item_key, value in tree.items():
            if item_key == key and not isinstance(value, (dict, list)):
                yield value
            yield from found(value, key)
    elif isinstance(tree, list):
        for value in tree:
            yield from found(value, key)


def signed(value):
    return f"{value:+.1f}"


# Sign-off figures, revision 1's from release 1.3 and the ECO's
figures = {}
text = read(args.figures)
if text:
    for row in csv.DictReader(text.splitlines()):
        figures[(row["name"], row["figure"])] = float(row["value"])

edit_rows, timing_rows, ready_rows = [], [], []
for grade, suffix, build in GRADES:
    for level in LEVELS:
        layout = pathlib.Path(f"{build}/{name}/{level}/layout")
        final = pathlib.Path(f"{build}/{name}/{level}/final")
        config = f"{level}{suffix}_{name}"
        print(f"{name}-record: {grade} {level}", flush=True)

        # Spares used, by kind and by cluster
        by_kind, by_cluster = collections.Counter(), collections.Counter()
        text = read(final / f"{level}_spares.csv")
        if text:
            rows = list(csv.DictReader(text.splitlines()))
            if rows and "used" not in rows[0]:
                faults.append(f"{final}/{level}_spares.csv has no used column")
            for row in rows:
                if row.get("used") == "yes":
                    by_kind[kind_of(row["master"])] += 1
                    by_cluster[row["cluster"]] += 1
                elif row.get("used") != "no":
                    faults.append(f"{row['name']}: used is {row.get('used')!r}")
        spares = ", ".join(f"{count} {kind}" for kind, count in sorted(by_kind.items())) or "none"
        clusters = ", ".join(f"{cluster} {count}" for cluster, count in sorted(by_cluster.items())) or "none"

        # Nets edited, rewired and rerouted, and the layers of the new wiring
        text = read(layout / "edited_nets.txt")
        edited = len(text.split()) if text else None
        changed, layers = None, None
        text = read(layout / "reports" / "2_route.rpt")
        if text:
            match = re.search(r"nets with changed wiring: (\d+)", text)
            changed = int(match.group(1)) if match else None
            match = re.search(r"^\s+all edited nets\s+(.+)$", text, re.M)
            layers = match.group(1).split() if match else None
            if changed is None or layers is None:
                faults.append(f"{layout}/reports/2_route.rpt lacks the changed nets or the layers")
        report = pathlib.Path(f"{args.signoff}/{config}/report.json")
        rerouted = None
        if report.is_file():
            values = list(found(json.loads(report.read_text()), "nets_rerouted"))
            rerouted = int(values[0]) if values else None
        if rerouted is None:
            faults.append(f"no nets_rerouted in {report}")
        metals = " ".join(layer for layer in layers if layer.startswith("M")) if layers else "not read"
        edit_rows.append([grade, level, spares, clusters, edited, changed, rerouted, metals])

        # Slack before and after, from the layout's own timing session
        before = read(layout / "reports" / "timing_before.rpt")
        after = read(layout / "reports" / "timing_after.rpt")
        if not before or not after:
            continue
        (scenes_1, run_1, ready_1), (scenes_2, run_2, ready_2) = timing(before), timing(after)
        setup = (min(value[0] for value in scenes_1.values()), min(value[0] for value in scenes_2.values()))
        hold = (min(value[1] for value in scenes_1.values()), min(value[1] for value in scenes_2.values()))
        cells = [grade, level, f"{signed(setup[0])} to {signed(setup[1])}", f"{signed(hold[0])} to {signed(hold[1])}"]
        for figure in ("setup_slack_ns", "hold_slack_ns"):
            pair = [figures.get((f"{level}{suffix}", figure)), figures.get((config, figure))]
            cells.append(" to ".join("not recorded" if value is None else signed(value * 1000) for value in pair))
        if run_1:
            worst_1 = min(run_1, key=lambda end: run_1[end][0])
            worst_2 = min(run_2, key=lambda end: run_2[end][0])
            cells.append(f"{signed(run_1[worst_1][0])} to {signed(run_2[worst_2][0])} "
                         f"({worst_2.split('$')[0]}), hold {signed(min(v[1] for v in run_2.values()))}")
        else:
            cells.append("-")
        timing_rows.append(cells)
        for port in sorted(ready_2):
            ready_rows.append([grade, port, f"{signed(ready_1[port][0])} to {signed(ready_2[port][0])}",
                               f"{signed(ready_1[port][1])} to {signed(ready_2[port][1])}"])


def table(title, header, rows):
    """A list table"""
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {'-' if cell is None else cell}" for cell in row[1:])
    return lines + [""]


lines = [f".. Generated by scripts/eco_record.py from run {args.run}; do not edit", ""]
lines += table(f"Edits of {name}, run {args.run}",
               ["Grade", "Level", "Spares used", "By cluster", "Nets edited", "Nets rewired", "nets_rerouted",
                "Metals of the new wiring"], edit_rows)
lines += table(f"Slack before and after {name} (ps), run {args.run}, release 1.3 to revision 2",
               ["Grade", "Level", "Setup, layout", "Hold, layout", "Setup, sign-off", "Hold, sign-off",
                "Run state to clamp enables, setup"], timing_rows)
lines += table(f"Commit ready, top port to partition pin (ps), layout timing, run {args.run}",
               ["Grade", "Port", "Hold", "Setup"], ready_rows)
pathlib.Path(args.out).write_text("\n".join(lines))
print(f"{name}-record: wrote {args.out}")
if faults:
    print(f"{name}-record: FAIL: " + "; ".join(faults))
    sys.exit(1)
print(f"{name}-record: PASS")
