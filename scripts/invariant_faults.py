#!/usr/bin/env python3
"""Planted faults for the testbench's ordering invariants"""

import argparse
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

import gate_views as views

TAG = "invariant-faults"
FOLDER = views.CHECKS / "invariants"
BUILDS = FOLDER / "builds"
CHECKER = "tb/tss_invariants.sv"
MESSAGE = re.compile(r"\[invariant (\d)\] (.*)")

# One line of one RTL file changed for each invariant, and the bench run that must meet the fault
FAULT_CASES = pathlib.Path("tests/cases/invariant_faults.json")
if not FAULT_CASES.is_file():
    sys.exit(f"{TAG}: FAIL: no {FAULT_CASES}")
FAULTS = json.loads(FAULT_CASES.read_text())

# Verilator builds the bench once for each set of sources, with the kit's clock gate model
VERILATOR = os.environ.get("VERILATOR", "verilator")
VERILATOR_OPTIONS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "-Wno-SPECIFYIGN", "--x-initial", "unique", "--x-assign", "unique"]
CLOCK_GATE_MODELS = views.PLATFORM / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Starts of the unmodified design with every register, memory and unset bench variable random or all ones,
# as in the sign-off's gate-level runs, so that a check that fires before reset would show
STARTS = {"seed1": ["+verilator+rand+reset+2", "+verilator+seed+1"],
          "seed2": ["+verilator+rand+reset+2", "+verilator+seed+2"],
          "seed3": ["+verilator+rand+reset+2", "+verilator+seed+3"],
          "ones": ["+verilator+rand+reset+1"]}


def run_verilator(top, file_list, plusargs):
    """Simulator hook for scripts/bench.py: build the bench if its sources changed, then run it"""
    sources = [line.strip() for line in pathlib.Path(file_list).read_text().splitlines() if line.strip()]
    digest = hashlib.sha256(" ".join([VERILATOR, *VERILATOR_OPTIONS, top]).encode())
    for source in [*sources, str(CLOCK_GATE_MODELS)]:
        digest.update(source.encode())
        digest.update(pathlib.Path(source).read_bytes())
    build = BUILDS / digest.hexdigest()[:16]
    binary = build / "bench"
    if not binary.exists():
        build.mkdir(parents=True, exist_ok=True)
        log = build / "build.log"
        print(f"verilator: building {top} in {build}", flush=True)
        with open(log, "w") as handle:
            status = subprocess.run([VERILATOR, *VERILATOR_OPTIONS, "--top-module", top, "-Mdir", str(build),
                                     "-o", "bench", "--build-jobs", os.environ.get("THREADS", "2"),
                                     "-f", file_list, "-v", str(CLOCK_GATE_MODELS)],
                                    stdout=handle, stderr=subprocess.STDOUT).returncode
        if status != 0 or not binary.exists():
            print(f"verilator: build failed with status {status}, see {log}", flush=True)
            print(log.read_text(errors="replace")[-3000:], flush=True)
            return 1
    os.utime(binary)
    start = STARTS.get(os.environ.get("INVARIANT_START", ""), [])
    return subprocess.run([str(binary), *start, *plusargs]).returncode


def prune_builds(since):
    """Remove the Verilator builds that this pass did not use, about 200 MB each"""
    for build in BUILDS.glob("*"):
        binary = build / "bench"
        if not binary.exists() or binary.stat().st_mtime < since:
            shutil.rmtree(build)


def verilator_hook():
    """Executable that scripts/bench.py calls as its simulator"""
    hook = FOLDER / "verilator_run.sh"
    hook.parent.mkdir(parents=True, exist_ok=True)
    hook.write_text(f'#!/bin/sh\nexec "{sys.executable}" "{pathlib.Path(__file__).resolve()}" --verilator-run "$@"\n')
    hook.chmod(0o755)
    return hook


def bench(design, folder, simulator, start=""):
    """Run the bench of a design description; return whether it passed and the checker's messages"""
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "bench.log"
    with open(log, "w") as handle:
        status = subprocess.run([sys.executable, "scripts/bench.py", str(design), str(folder), str(simulator)],
                                env=dict(os.environ, INVARIANT_START=start), stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    summary = log.read_text(errors="replace")
    if not re.search(r"^bench: \d+ passed, \d+ failed$", summary, re.M):
        raise views.CheckError(f"the bench ended early, see {log}")
    messages = []
    for run_log in sorted(folder.glob("test=*.log")):
        for line in run_log.read_text(errors="replace").splitlines():
            found = MESSAGE.search(line)
            if found:
                messages.append((run_log.stem, int(found.group(1)), found.group(2)))
    return status == 0, summary, messages


def check_bench_has_checker(design):
    """The checker must be in the bench's files and instantiated in one of them"""
    files = design["bench"]["files"]
    if CHECKER not in files:
        raise views.CheckError(f"{CHECKER} is not in the bench's file list")
    if not any(re.search(r"^\s*tss_invariants\s+\w+\s*\(", pathlib.Path(name).read_text(), re.M)
               for name in files if name != CHECKER):
        raise views.CheckError("no bench file instantiates tss_invariants")


if len(sys.argv) > 1 and sys.argv[1] == "--verilator-run":
    sys.exit(run_verilator(sys.argv[2], sys.argv[3], sys.argv[4:]))

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--simulator", action="append",
                    help="'verilator' or a simulator hook such as tools/sim_run.sh; may be given twice "
                         "(default: verilator)")
parser.add_argument("--design", default="designs/riesa_tss.json")
parser.add_argument("--faults", nargs="*", choices=[fault["name"] for fault in FAULTS],
                    help="planted faults to run (default: all)")
parser.add_argument("--no-clean", action="store_true", help="skip the runs of the unmodified design")
arguments = parser.parse_args()

failures = []
passed = 0
began = time.time()
try:
    design = json.loads(pathlib.Path(arguments.design).read_text())
    check_bench_has_checker(design)
    chosen = [fault for fault in FAULTS if not arguments.faults or fault["name"] in arguments.faults]
    for simulator_name in arguments.simulator or ["verilator"]:
        simulator = verilator_hook() if simulator_name == "verilator" else pathlib.Path(simulator_name).resolve()
        label = "verilator" if simulator_name == "verilator" else simulator.stem
        views.say(TAG, f"{label}: simulator hook {simulator}")

        # Run every bench run of the unmodified design, which must pass with no message from the checker
        starts = [""] + (list(STARTS) if simulator_name == "verilator" else [])
        for start in starts if not arguments.no_clean else []:
            name = f"unmodified{'.' + start if start else ''}"
            views.say(TAG, f"{label}: unmodified design{', start ' + start if start else ''}, "
                           f"{len(design['bench']['plusargs'])} runs")
            ok, summary, messages = bench(arguments.design, FOLDER / label / name, simulator, start)
            views.say(TAG, f"{label}: {name}: {summary.strip().splitlines()[-1]}")
            for run, invariant, text in messages:
                failures.append(f"{label}: {name}, {run}: invariant {invariant} fired: {text}")
            if not ok:
                failures.append(f"{label}: {name} fails its bench, see {FOLDER / label / name}")
            elif not messages:
                passed += 1

        # Run each fault's bench run on a copy of the design with one line changed
        for fault in chosen:
            folder = FOLDER / label / fault["name"]
            folder.mkdir(parents=True, exist_ok=True)
            copy = views.apply_edit({**fault, "count": 1}, fault["target"], fault["target"], folder)
            faulty = dict(design)
            faulty["files"] = [str(copy) if name == fault["target"] else name for name in design["files"]]
            faulty["bench"] = {**design["bench"], "plusargs": [fault["run"]]}
            faulty_design = folder / "design.json"
            faulty_design.write_text(json.dumps(faulty, indent=2))
            views.say(TAG, f"{label}: fault {fault['name']} ({fault['what']}), run {fault['run']}")
            ok, _, messages = bench(faulty_design, folder, simulator)
            if not messages:
                failures.append(f"{label}: fault {fault['name']}: the checker did not fire"
                                f"{' and the bench passed' if ok else ''}, see {folder}")
                continue
            run, invariant, text = messages[0]
            others = sorted({number for _, number, _ in messages} - {fault["invariant"]})
            views.say(TAG, f"{label}: fault {fault['name']}: invariant {invariant} fired first: {text}")
            if others:
                views.say(TAG, f"{label}: fault {fault['name']}: invariants {others} fired too")
            if ok:
                failures.append(f"{label}: fault {fault['name']}: the checker fired but the bench passed")
            elif invariant != fault["invariant"]:
                failures.append(f"{label}: fault {fault['name']}: invariant {invariant} fired first, "
                                f"invariant {fault['invariant']} was planted")
            else:
                passed += 1
except views.CheckError as error:
    failures.append(str(error))
if "verilator" in (arguments.simulator or ["verilator"]):
    prune_builds(began)

print(f"{TAG}: {passed} passed, {len(failures)} failed", flush=True)
views.finish(TAG, failures)
