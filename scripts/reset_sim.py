#!/usr/bin/env python3
"""Four-state reset simulation of the top"""

import argparse
import json
import os
import pathlib
import re

import gate_views as views

TAG = "reset-sim"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--views", nargs="+", choices=("rtl", "synth"), default=["rtl", "synth"])
parser.add_argument("--edit", help="a bad input: an edit of an RTL file or a netlist, from tests/cases")
arguments = parser.parse_args()

failures = []
try:
    edit = views.load_edit(arguments.edit)
    models = views.cell_models()
    bench = pathlib.Path(__file__).with_name("reset_sim_tb.sv")
    for view in arguments.views:
        folder = views.CHECKS / "reset_sim" / (f"{view}.{edit['name']}" if edit else view)
        folder.mkdir(parents=True, exist_ok=True)

        # Collect the RTL of the design description, or the netlists of both levels
        if view == "rtl":
            design = json.loads(pathlib.Path(os.environ.get("CHECK_DESIGN", "designs/riesa_tss.json")).read_text())
            sources = [views.apply_edit(edit, name, name, folder) for name in design["files"]]
        else:
            sources = [views.apply_edit(edit, level, views.netlist(level, "synth"), folder)
                       for level in (views.PARTITION, "riesa_tss")]
        views.say(TAG, f"{view}: {len(sources)} source files")

        # Reset both domains from an unknown start and watch the control outputs.
        # The design's assertions are left out: they are disabled by the
        # synchronized resets, which are unknown for the first three edges.
        files = [*sources, *views.sram_models(), bench]
        options = ["--gate", "--library", str(models), "--include", str(bench.parent), "--no-assertions"]
        status, log = views.simulate(TAG, "reset_sim_tb", files, folder / "reset.log", options)
        done = re.search(r"^RESET DONE CONTROLS (\d+) CYCLES (\d+) UNKNOWN (\d+)", log, re.M)
        if not done:
            failures.append(f"{view}: the run ended early (status {status}), see {folder / 'reset.log'}")
            continue
        controls, cycles, unknown = (int(value) for value in done.groups())
        for name, first, count in re.findall(r"^UNKNOWN (\S+) FROM (\d+) CYCLES (\d+)", log, re.M):
            failures.append(f"{view}: {name} is unknown in {count} of {cycles} cycles, first in cycle {first}")
        views.say(TAG, f"{view}: {controls} control outputs over {cycles} cycles after the reset took effect, "
                       f"{unknown} ever unknown")
        if status != 0:
            failures.append(f"{view}: the simulator exited with {status}, see {folder / 'reset.log'}")
except views.CheckError as error:
    failures.append(str(error))

views.finish(TAG, failures)
