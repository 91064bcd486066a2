#!/usr/bin/env python3
"""Design description of a level's ECO, read from the patched copy"""

import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("eco", help="the ECO's description, eco/NAME.json")
parser.add_argument("design", help="the level's own description, designs/LEVEL.json")
parser.add_argument("--source", required=True, help="folder of the patched copy")
parser.add_argument("--out", required=True)
args = parser.parse_args()
eco = json.load(open(args.eco))
design = json.load(open(args.design))
source = args.source.rstrip("/")

# Point every RTL and bench file at the patched copy
def patched(name):
    if name.startswith(("rtl/", "tb/")) and not name.startswith("rtl/macros/"):
        return f"{source}/{name}"
    return name

design["files"] = [patched(name) for name in design["files"]]
bench = design.get("bench")
if bench:
    bench["files"] = [patched(name) for name in bench["files"]]
    period = [word for word in (bench.get("plusargs") or [""])[0].split() if word.startswith("+period_ns=")]
    bench["plusargs"] = [*bench.get("plusargs", []), *(" ".join([test, *period]) for test in eco["bench_plusargs"])]
for key in ("model",):
    if key in design:
        design[key] = patched(design[key])

out = pathlib.Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(json.dumps(design, indent=2) + "\n")
print(f"eco: {out}")
