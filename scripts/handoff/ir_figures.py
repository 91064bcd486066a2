#!/usr/bin/env python3
"""Static IR drop per rail from the last sign-off of each level"""

import argparse
import csv
import json
import pathlib
import re
import sys

TAG = "handoff"
SCALE = 1.25

# Supply nets of each level that make up a rail of the chip. The top's mesh
# down to the partition pins and the partition's own grid add.
RAILS = {
    "VDD_SHD": [("riesa_tss", "VDD_SHD"), ("tss_partition", "VDD")],
    "VDD_AON": [("riesa_tss", "VDD_AON")],
    "VSS":     [("riesa_tss", "VSS"), ("tss_partition", "VSS")],
}
GROUNDS = {"VSS"}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--signoff", nargs="+", required=True, metavar="LEVEL=FOLDER",
                    help="each level's sign-off folder, with report.json and ir/")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(text):
    print(f"{TAG}: FAIL: {text}", flush=True)
    pathlib.Path(arguments.out).unlink(missing_ok=True)
    sys.exit(1)


def net_figures(folder, net):
    """Drop at 1.0x in % and mV, the power the analysis rests on, and the worst instance"""
    report = folder / "report.json"
    log = folder / "ir" / f"{net}.log"
    voltages = folder / "ir" / f"{net}.voltage.csv"
    for path in (report, log, voltages):
        if not path.exists():
            fail(f"{path} is missing; the level needs a sign-off run with its ir check")
    items = {item.get("name"): item for item in json.loads(report.read_text()).get("checks", {}).get("ir", {}).get("items", [])}
    item = items.get(f"drop/{net}")
    match = re.match(r"\s*([-+\d.eE]+) % .*?, ([\d.]+) mV", item.get("text", "")) if item else None
    if not match:
        fail(f"{report} has no drop figure for {net}")
    text = log.read_text()
    power = re.search(r"^Total power\s*:\s*(\S+) W", text, re.M)
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
    if not power or not supply:
        fail(f"{log} has no total power or supply voltage")
    with open(voltages) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail(f"{voltages} lists no instance")
    pick = max if net in GROUNDS else min
    worst = pick(rows, key=lambda row: float(row["Voltage"]))
    drop_mv = 1000 * abs(float(worst["Voltage"]) - (0.0 if net in GROUNDS else float(supply.group(1))))
    return {"percent": float(match.group(1)), "mv": float(match.group(2)), "power_mw": 1000 * float(power.group(1)),
            "worst": f"{worst['Instance']} ({float(worst['X location']):.1f}, {float(worst['Y location']):.1f})",
            "worst_mv": drop_mv, "status": item.get("status"), "report": str(report)}


folders = dict(item.split("=", 1) for item in arguments.signoff)
lines = ["Static IR drop per rail, from the last sign-off of each level (ir check, static, at the workload's power)",
         ""]
for level, folder in folders.items():
    report = pathlib.Path(folder) / "report.json"
    if not report.exists():
        fail(f"{report} is missing")
    verdict = json.loads(report.read_text()).get("verdict")
    lines.append(f"{level}: {report}, verdict {verdict}")
lines += ["", f"{'level':15}{'net':9}{'power mW':>10}{'drop mV':>9}{'drop %':>8}  worst instance (um)"]
figures = {}
for rail, parts in RAILS.items():
    for level, net in parts:
        if level not in folders:
            fail(f"no sign-off folder given for {level}")
        figures[level, net] = net_figures(pathlib.Path(folders[level]), net)
        entry = figures[level, net]
        lines.append(f"{level:15}{net:9}{entry['power_mw']:10.1f}{entry['mv']:9.2f}{entry['percent']:8.3f}  "
                     f"{entry['worst']}, {entry['worst_mv']:.2f} mV")
lines += ["", f"Both levels added, at 1.0x and at {SCALE}x the workload's power",
          f"{'rail':9}{'1.0x %':>8}{f'{SCALE}x %':>9}{f'{SCALE}x mV':>9}  nets"]
for rail, parts in RAILS.items():
    percent = sum(figures[part]["percent"] for part in parts)
    millivolts = sum(figures[part]["mv"] for part in parts)
    names = " + ".join(f"{level} {net}" for level, net in parts)
    lines.append(f"{rail:9}{percent:8.3f}{SCALE * percent:9.3f}{SCALE * millivolts:9.2f}  {names}")
lines += ["", "Power is each net's total in its level's analysis; at the top VDD_SHD carries the four partitions' "
          "own sign-off power."]
pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
print("\n".join(f"{TAG}: {line}" for line in lines if line), flush=True)
