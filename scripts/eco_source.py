#!/usr/bin/env python3
"""Patched copy of the RTL and bench for an ECO"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("eco", help="the ECO's description, eco/NAME.json")
parser.add_argument("--out", required=True, help="folder of the patched copy")
parser.add_argument("--bench-only", action="store_true",
                    help="keep the unpatched RTL beside the patched bench, to show the bench failing on it")
args = parser.parse_args()
eco = json.load(open(args.eco))
out = pathlib.Path(args.out)

# Copy the RTL and the bench afresh
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
shutil.copytree("rtl", out / "rtl")
shutil.copytree("tb", out / "tb")

# Apply the patch, which must take every hunk exactly
patch = pathlib.Path(eco["patch"]).resolve()
result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-F", "0", "-d", str(out), "-i", str(patch)],
                        capture_output=True, text=True)
print(result.stdout, end="")
if result.returncode != 0:
    print(result.stderr, end="", file=sys.stderr)
    sys.exit(f"eco: {patch.name} does not apply to rtl and tb")

# Put the unpatched RTL back where asked
if args.bench_only:
    shutil.rmtree(out / "rtl")
    shutil.copytree("rtl", out / "rtl")
    print(f"eco: {eco['name']} bench applied in {out}, beside the unpatched RTL")
else:
    print(f"eco: {eco['name']} applied in {out}")
