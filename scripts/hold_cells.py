#!/usr/bin/env python3
"""Hold cells of a routed level by the stage that put them in and by what they drive"""

import argparse
import gzip
import pathlib
import re
import sys
from collections import Counter, defaultdict

STAGES = ("5_cts", "6_1_global_route", "8_eco")
HOLD = re.compile(r"^hold\d+$")
UNITS_NW = {"1pW": 1e-3, "1nW": 1.0, "1uW": 1e3, "1mW": 1e6}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--layout", required=True, type=pathlib.Path, help="the level's layout folder")
parser.add_argument("--final", required=True, type=pathlib.Path, help="the level's final DEF")
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--liberty", nargs="+", required=True, help="typical-corner Liberty of the cells")
arguments = parser.parse_args()


def fail(message):
    print(f"hold-cells: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def section(text, name, path):
    found = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.M | re.S)
    if not found:
        fail(f"{path} has no {name} section")
    return found.group(2)


def hold_names(path):
    """Hold cell instances of a stage DEF"""
    if not path.is_file():
        fail(f"missing stage DEF {path}")
    body = section(path.read_text(errors="replace"), "COMPONENTS", path)
    return {name for name in re.findall(r"^\s*-\s+(\S+)\s", body, re.M) if HOLD.match(name)}


def read_final(path):
    """{instance: master} and {net: [(instance or PIN, pin)]} of the final DEF"""
    if not path.is_file():
        fail(f"missing final DEF {path}")
    text = path.read_text(errors="replace")
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section(text, "COMPONENTS", path), re.M))
    nets = {}
    for entry in section(text, "NETS", path).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if head:
            nets[head.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
    return masters, nets


def cell_areas(paths):
    areas = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for macro, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            areas[macro] = float(width) * float(height)
    return areas


def leakage(paths, wanted):
    """{master: leakage in nW}, each cell's figure without a state condition"""
    found = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?', text)
        if not unit or unit.group(1) not in UNITS_NW:
            fail(f"{path} gives no leakage unit that this script reads")
        for master in wanted - found.keys():
            start = re.search(rf"\bcell\s*\(\s*\"?{re.escape(master)}\"?\s*\)", text)
            if not start:
                continue
            body = text[start.end():]
            following = re.search(r"\n\s*cell\s*\(", body)
            body = body[:following.start()] if following else body
            values = [float(value) for group in re.findall(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body)
                      if "when" not in group for value in re.findall(r"value\s*:\s*([-\d.eE+]+)", group)]
            if values:
                found[master] = sum(values) * UNITS_NW[unit.group(1)]
    return found


def load_class(instance, pin, masters):
    if instance == "PIN":
        return "output port"
    master = masters.get(instance, "")
    if master.startswith("fakeram"):
        return "SRAM pin"
    if "_ASAP7_" not in master:
        return "partition pin"
    if pin == "SI":
        return "scan input"
    if re.match(r"^(SDF|DFF|DHL|DLL|ICG)", master):
        return "register or clock gate"
    return "other logic"


# Read the stages and the final layout
masters, nets = read_final(arguments.final)
holds = {name for name in masters if HOLD.match(name)}
stage_of = {}
for stage in STAGES:
    for name in hold_names(arguments.layout / f"{stage}.def"):
        stage_of.setdefault(name, stage)
driven = defaultdict(list)
output_net = {}
for net, pins in nets.items():
    for instance, pin in pins:
        if instance in holds and pin == "Y":
            output_net[instance] = net

# Class each hold cell by the loads at the end of its chain
def chain_class(name, seen):
    classes = set()
    for instance, pin in nets.get(output_net.get(name, ""), []):
        if instance == name:
            continue
        if instance in holds and instance not in seen:
            seen.add(instance)
            classes |= chain_class(instance, seen)
        elif instance not in holds:
            classes.add(load_class(instance, pin, masters))
    return classes


table = Counter()
for name in holds:
    classes = chain_class(name, {name})
    label = " and ".join(sorted(classes)) if classes else "nothing"
    table[(label, stage_of.get(name, "after 8_eco"))] += 1

# Price them
areas = cell_areas(arguments.lefs)
used = Counter(masters[name] for name in holds)
leaks = leakage(arguments.liberty, set(used))
missing = [master for master in used if master not in areas or master not in leaks]
if missing:
    fail(f"no area or leakage for {', '.join(sorted(missing))}")
area = sum(areas[master] * count for master, count in used.items())
power = sum(leaks[master] * count for master, count in used.items())

# Report
stages = list(STAGES) + (["after 8_eco"] if any(key[1] == "after 8_eco" for key in table) else [])
print("class," + ",".join(stages) + ",all")
for label in sorted({key[0] for key in table}):
    counts = [table[(label, stage)] for stage in stages]
    print(f"{label}," + ",".join(str(count) for count in counts) + f",{sum(counts)}")
totals = [sum(count for key, count in table.items() if key[1] == stage) for stage in stages]
print("all," + ",".join(str(count) for count in totals) + f",{sum(totals)}")
print(f"hold-cells: {len(holds)} cells, {area:.2f} um2, {power:.1f} nW leakage at the typical corner")
