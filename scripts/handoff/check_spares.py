#!/usr/bin/env python3
"""Spare cell list of a level, held to its hand-off netlist"""

import argparse
import collections
import csv
import gzip
import pathlib
import re
import sys

COLUMNS = ["name", "master", "cluster", "x_um", "y_um", "orientation", "clock", "chain", "place"]
# A list after a metal-only change marks each spare as used or not
USED_COLUMNS = COLUMNS + ["used"]
# The compact derivative's list gives each spare's dont_touch mark as its
# database holds it: logic and tie cells marked, flops free for the tree
MARKED_COLUMNS = COLUMNS + ["dont_touch"]
PREFIX = "spare_"
UNITS_NW = {"1pW": 1e-3, "1nW": 1.0, "1uW": 1e3}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--level", required=True)
parser.add_argument("--list", required=True, help="the level's spare list")
parser.add_argument("--netlist", required=True, help="the level's hand-off netlist")
parser.add_argument("--lefs", nargs="+", required=True, help="abstracts that give each cell's size and pins")
parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty at the typical corner")
arguments = parser.parse_args()

failures = []


def say(text):
    print(f"handoff: {arguments.level}: {text}", flush=True)


def cell_abstracts(paths):
    """{master: (area in um2, {pin: direction})} from LEF abstracts"""
    found = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            pins = dict(re.findall(r"^\s*PIN (\S+)\s.*?DIRECTION (\w+)", body, re.S | re.M))
            found[macro] = (float(size.group(1)) * float(size.group(2)) if size else 0.0, pins)
    return found


def leakage(paths, masters):
    """{master: leakage in nW}, each cell's figure without a state condition"""
    found = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?', text)
        scale = UNITS_NW.get(unit.group(1)) if unit else None
        for master in masters - found.keys():
            start = re.search(rf"\bcell\s*\(\s*\"?{re.escape(master)}\"?\s*\)", text)
            if not start:
                continue
            if scale is None:
                failures.append(f"{path} gives no leakage unit that this check reads")
                continue
            body = text[start.end():]
            following = re.search(r"\n\s*cell\s*\(", body)
            body = body[:following.start()] if following else body
            values = [float(value) for group in re.findall(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body)
                      if "when" not in group for value in re.findall(r"value\s*:\s*([-\d.eE+]+)", group)]
            if values:
                found[master] = sum(values) * scale
    return found


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def netlist_instances(path):
    """{instance: (master, {pin: net})} of a flat netlist"""
    text = re.sub(r"//.*", "", pathlib.Path(path).read_text())
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        instances[name.lstrip("\\")] = (master, {pin: net.lstrip("\\") for pin, net in PIN.findall(body)})
    return instances


abstracts = cell_abstracts(arguments.lefs)
say(f"reading {arguments.netlist}")
instances = netlist_instances(arguments.netlist)
loads = collections.Counter(net for _master, pins in instances.values() for net in pins.values() if net)
say(f"{len(instances)} instances in the netlist")

# Read the list
rows = []
with open(arguments.list, newline="") as handle:
    reader = csv.reader(handle)
    header = next(reader, None)
    columns = header if header in (COLUMNS, USED_COLUMNS, MARKED_COLUMNS) else COLUMNS
    if header not in (COLUMNS, USED_COLUMNS, MARKED_COLUMNS):
        failures.append(f"{arguments.list} has the columns {header}, not {COLUMNS}, {USED_COLUMNS} "
                        f"or {MARKED_COLUMNS}")
    for number, row in enumerate(reader, start=2):
        if len(row) != len(columns):
            failures.append(f"{arguments.list} line {number} has {len(row)} fields")
            continue
        rows.append(dict(zip(columns, row)))
        if rows[-1].get("used", "no") not in ("yes", "no"):
            failures.append(f"{arguments.list} line {number} marks its cell used as {rows[-1]['used']!r}")
        if "dont_touch" in rows[-1]:
            mark = rows[-1]["dont_touch"]
            wanted = "no" if rows[-1]["name"].endswith("_flop") else "yes"
            if mark != wanted:
                failures.append(f"{arguments.list} line {number} gives {rows[-1]['name']} the dont_touch mark "
                                f"{mark!r}, where a free spare of its kind has {wanted!r}")
used_count = sum(1 for row in rows if row.get("used") == "yes")
say(f"{len(rows)} spare cells in {arguments.list}, {used_count} marked used")

# Every listed spare is in the netlist as listed, and every spare there is listed
listed = {row["name"] for row in rows}
for name in sorted(name for name in instances if name.startswith(PREFIX) and name not in listed):
    failures.append(f"the netlist has {name}, which the list leaves out")

clusters = collections.defaultdict(list)
for row in rows:
    name, master = row["name"], row["master"]
    if name not in instances:
        failures.append(f"{name} is listed but not in the netlist")
        continue
    if instances[name][0] != master:
        failures.append(f"{name} is a {instances[name][0]} in the netlist, listed as {master}")
        continue
    if master not in abstracts:
        failures.append(f"no abstract gives the pins of {master}")
        continue
    clusters[row["cluster"]].append(row)

def check_used(row, directions, pins, low):
    """A used spare: an input off the tie net, every input on a net, outputs loaded, a flop still on its chain"""
    inputs = {pin: pins.get(pin, "") for pin, direction in directions.items() if direction == "INPUT"}
    functional = {pin: net for pin, net in inputs.items() if pin not in ("CLK", "SE", "SI")}
    if all(net == low for net in functional.values()):
        failures.append(f"{row['name']} is marked used but has every input on its tie net {low}")
    for pin, net in inputs.items():
        if not net:
            failures.append(f"{row['name']}/{pin} is used and open")
    for pin, direction in directions.items():
        if direction == "OUTPUT" and (not pins.get(pin) or loads[pins.get(pin)] < 2):
            failures.append(f"{row['name']}/{pin} is used and drives nothing")
    if row["name"].endswith("_flop") and (not row["clock"] or not row["chain"] or not row["place"]):
        failures.append(f"{row['name']} is used and listed with no clock or chain")


# Each cluster: a tie cell, logic tied to it with outputs open, one flop on a chain
for cluster, members in sorted(clusters.items()):
    ties = [row for row in members if row["name"].endswith("_tie")]
    flops = [row for row in members if row["name"].endswith("_flop")]
    if len(ties) != 1 or len(flops) != 1:
        failures.append(f"cluster {cluster} has {len(ties)} tie cells and {len(flops)} flops, not one each")
        continue
    tie_pins = instances[ties[0]["name"]][1]
    low = next((net for pin, net in tie_pins.items() if abstracts[ties[0]["master"]][1].get(pin) == "OUTPUT"), "")
    if not low:
        failures.append(f"the tie cell of cluster {cluster} drives no net")
        continue
    for row in members:
        if row is ties[0]:
            continue
        directions = abstracts[row["master"]][1]
        pins = instances[row["name"]][1]
        if row.get("used") == "yes":
            check_used(row, directions, pins, low)
            continue
        if row is flops[0]:
            if pins.get("D") != low:
                failures.append(f"{row['name']} has D on {pins.get('D')!r}, not on its tie net {low}")
            for pin in ("CLK", "SE", "SI", "QN"):
                if not pins.get(pin):
                    failures.append(f"{row['name']} has {pin} open")
            if not row["clock"] or not row["chain"] or not row["place"]:
                failures.append(f"{row['name']} is listed with no clock or chain")
            continue
        for pin, direction in directions.items():
            net = pins.get(pin, "")
            if direction == "INPUT" and net != low:
                failures.append(f"{row['name']}/{pin} is on {net!r}, not on its tie net {low}")
            if direction == "OUTPUT" and net and loads[net] > 1:
                failures.append(f"{row['name']}/{pin} drives {net}")
    say(f"cluster {cluster}: {len(members)} cells, flop {flops[0]['master']} on {flops[0]['clock']}, "
        f"chain {flops[0]['chain']} place {flops[0]['place']}")

# Sizes of the clusters, their area and leakage
sizes = {len(members) for members in clusters.values()}
if len(sizes) > 1:
    failures.append(f"clusters differ in size: {sorted(sizes)}")
masters = collections.Counter(row["master"] for row in rows)
leaks = leakage(arguments.liberty, set(masters))
for master in sorted(set(masters) - leaks.keys()):
    failures.append(f"no typical Liberty gives the leakage of {master}")
area = sum(abstracts[master][0] * count for master, count in masters.items() if master in abstracts)
power = sum(leaks.get(master, 0.0) * count for master, count in masters.items())
flop_count = sum(1 for row in rows if row["name"].endswith("_flop"))
say(f"{len(rows)} spare cells ({flop_count} flops) in {len(clusters)} clusters, "
    f"{100.0 * len(rows) / max(1, len(instances)):.2f}% of the netlist's {len(instances)} instances")
say(f"spare area {area:.2f} um2, leakage {power:.2f} nW at the typical corner")

if failures:
    for failure in failures:
        say(f"FAIL: {failure}")
    sys.exit(1)
say(f"{arguments.list}: passed")
