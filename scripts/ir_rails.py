#!/usr/bin/env python3
"""Static IR drop per rail across both levels, at 1.25 times the worst-load power"""

import argparse
import json
import os
import pathlib
import re
import sys

TAG = "ir-rails"
SCALE = 1.25
LIMIT_PCT = 3.0

LEVELS = ("tss_partition", "riesa_tss")

# A speed grade's sign-off runs carry its suffix, such as _1ghz
GRADE_SUFFIX = os.environ.get("GRADE_SUFFIX", "")
SIGNOFF_SUFFIX = os.environ.get("SIGNOFF_SUFFIX", GRADE_SUFFIX)

# Sign-off gives the drop of each supply net of a level at 1.0 times the
# workload's power and judges it against the level's share. The drops of the
# top's mesh down to the partition pins and of the partition's own grid add.
RAILS = {
    "VDD_SHD": [("riesa_tss", "VDD_SHD"), ("tss_partition", "VDD")],
    "VDD_AON": [("riesa_tss", "VDD_AON")],
    "VSS":     [("riesa_tss", "VSS"), ("tss_partition", "VSS")],
}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--report", dest="reports", nargs="+", default=[], metavar="LEVEL=FILE",
                    help="a sign-off report in place of a level's own, such as a bad input from tests/cases")
arguments = parser.parse_args()


def say(text):
    print(f"{TAG}: {text}", flush=True)


def net_drops(path):
    """{net: drop in percent of the supply} from the items of sign-off's ir check, and the items without a figure"""
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"{path} has no ir check; was the layout group run?")
    drops, faults = {}, []
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([-+\d.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not match:
            faults.append(f"{path}: {name} has no figure ({item.get('text', '')!r})")
            continue
        drops[name[len("drop/"):]] = float(match.group(1))
    return drops, faults


failures = []
drops = {}
overrides = dict(item.split("=", 1) for item in arguments.reports)
for level in LEVELS:
    path = pathlib.Path(overrides.get(level, f"build/signoff/{level}{SIGNOFF_SUFFIX}/report.json"))
    try:
        drops[level], faults = net_drops(path)
        failures += [f"{level}: {fault}" for fault in faults]
        say(f"{level}: " + ", ".join(f"{net} {value:.3f}%" for net, value in sorted(drops[level].items()))
            + f" at 1.0x, from {path}")
    except (OSError, ValueError) as error:
        failures.append(f"{level}: {error}")
        drops[level] = {}

# Add each rail's drops, scale them to 1.25 times the power, and hold them to the limit
print(f"{'rail':10}{'top %':>9}{'partition %':>13}{'sum 1.0x %':>12}{'sum 1.25x %':>13}{'limit %':>9}")
for rail, parts in RAILS.items():
    figures = []
    for level, net in parts:
        if net not in drops[level]:
            failures.append(f"{rail}: no drop figure for net {net} of {level}")
            continue
        figures.append(drops[level][net])
    if len(figures) != len(parts):
        continue
    top = figures[0]
    total = sum(figures)
    partition = f"{figures[1]:13.3f}" if len(figures) > 1 else f"{'-':>13}"
    print(f"{rail:10}{top:9.3f}{partition}{total:12.3f}{SCALE * total:13.3f}{LIMIT_PCT:9.1f}")
    if SCALE * total > LIMIT_PCT:
        failures.append(f"{rail}: {SCALE * total:.3f}% at {SCALE}x, over {LIMIT_PCT}%")

if failures:
    for failure in failures:
        say(f"FAIL: {failure}")
    say(f"FAILED ({len(failures)} failures)")
    sys.exit(1)
say("PASSED")
