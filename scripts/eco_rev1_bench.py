#!/usr/bin/env python3
"""Patched bench on revision 1's RTL"""

import argparse
import json
import os
import pathlib
import re
import signal
import subprocess
import sys
import time

TAG = "eco-rev1-bench"

# Tell the checkers apart by their error lines
CHECKERS = [("ID read", lambda line: "[tb] ERROR: register 0x000 " in line),
            ("bench", lambda line: "[tb] ERROR:" in line),
            ("reference model", lambda line: "[model] ERROR:" in line),
            ("invariants", lambda line: "[invariant" in line)]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", type=pathlib.Path, help="description of the patched bench beside revision 1's RTL")
parser.add_argument("out", type=pathlib.Path, help="folder of the runs and the report")
parser.add_argument("simulator", help="simulator hook")
parser.add_argument("tests", nargs="+", help="tests that must fail there")
parser.add_argument("--timeout", type=int, default=600, help="seconds for one test")
arguments = parser.parse_args()
design = json.loads(arguments.design.read_text())
out = arguments.out
out.mkdir(parents=True, exist_ok=True)


def clean(line):
    return re.sub(r"\s+", " ", line.strip())[:220]


def run_test(name):
    """Run one test of the description, and give its verdict, first error line, first line by checker and seconds"""
    # Take the test's own run, or else run it by name at the first run's period
    plusargs = design["bench"]["plusargs"]
    entries = [entry for entry in plusargs if entry.split()[0] == f"+test={name}"]
    if not entries:
        period = [word for word in (plusargs or [""])[0].split() if word.startswith("+period_ns=")]
        entries = [" ".join([f"+test={name}", *period])]
    if len(entries) != 1:
        return "NOT RUN", f"{len(entries)} runs named {name} in {arguments.design}", {}, 0.0
    single = dict(design, bench=dict(design["bench"], plusargs=entries))
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "design.json").write_text(json.dumps(single, indent=2) + "\n")

    # Run in a session of its own, so that a time-out also stops the simulator
    began = time.time()
    process = subprocess.Popen([sys.executable, "scripts/bench.py", str(folder / "design.json"), str(folder),
                                arguments.simulator], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    try:
        stdout, _ = process.communicate(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return "NOT RUN", f"timed out after {arguments.timeout} s", {}, time.time() - began
    seconds = time.time() - began

    # Read the log: a failure counts only where the bench started and gave an error
    found = re.search(r"bench: \S+ (passed|FAILED) \((.*)\)", stdout)
    if not found:
        return "NOT RUN", clean(stdout[-300:]), {}, seconds
    if found.group(1) == "passed":
        return "PASSED", "", {}, seconds
    lines = pathlib.Path(found.group(2)).read_text(errors="replace").splitlines()
    if f"[tb] test {name}" not in lines:
        return "NOT RUN", "the bench did not start: " + clean(" ".join(lines[:3])), {}, seconds
    errors = [clean(line) for line in lines if "ERROR:" in line or "FATAL:" in line]
    if not errors:
        return "NOT RUN", "failed with no error line", {}, seconds
    if f"unknown test {name}" in errors[0]:
        return "NOT RUN", errors[0], {}, seconds

    # Note each checker's first error, the ID read apart from the bench's other checks
    by_checker = {}
    for line in errors:
        if re.match(r"FATAL: .*: \d+ errors$", line):
            continue
        checker = next((checker for checker, matches in CHECKERS if matches(line)), "other")
        by_checker.setdefault(checker, line)
    return "failed", errors[0], by_checker, seconds


# Run each test, which must fail on revision 1's RTL
print(f"{TAG}: {len(arguments.tests)} tests of the patched bench on revision 1's RTL", flush=True)
rows = []
for name in arguments.tests:
    print(f"{TAG}: {name} ...", flush=True)
    verdict, first, by_checker, seconds = run_test(name)
    rows.append((name, verdict, first, by_checker, seconds))
    print(f"{TAG}: {name} {verdict} ({seconds:.1f} s): {first}", flush=True)

# Write the report
report = [f"Patched bench on revision 1's RTL ({arguments.design})", ""]
for name, verdict, first, by_checker, seconds in rows:
    report.append(f"{name}: {verdict} ({seconds:.1f} s)")
    report.append(f"  first error: {first or 'none'}")
    for checker, line in by_checker.items():
        report.append(f"  {checker}: {line}")
(out / "report.txt").write_text("\n".join(report) + "\n")
print(f"{TAG}: report in {out / 'report.txt'}")

# Pass only if every test ran and failed
wrong = [name for name, verdict, *_ in rows if verdict != "failed"]
if wrong:
    print(f"{TAG}: FAIL: {', '.join(wrong)} did not fail on revision 1's RTL")
    sys.exit(1)
print(f"{TAG}: PASS: all {len(rows)} tests fail on revision 1's RTL")
