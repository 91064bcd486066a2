#!/usr/bin/env python3
"""Mutants of an ECO's changed RTL lines against its patched bench"""

import argparse
import concurrent.futures
import difflib
import json
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

TAG = "eco-mutants"
ROOT = pathlib.Path(__file__).resolve().parent.parent
MAX_JOBS = 3

# Runs of the sign-off bench that carry the change's checks: power_cycle holds the 31-cycle and 32-cycle cases, tiles
# the row order checks
POWER_TESTS = ["+test=power_cycle"]
ID_TESTS = ["+test=registers"]
ROW_TESTS = ["+test=tiles"]

# One edit of the patched RTL each: the text it replaces, which must overlap a line the patch adds, unless the
# mutant is marked as one of a line that the change keeps on purpose
MUTANTS = [
    {"name": "phase_reset_one", "file": "rtl/tss_power_ctrl.sv", "tests": POWER_TESTS,
     "pattern": "if (!logic_reset_n) begin\n      power_good_phase <= 1'b0;",
     "replacement": "if (!logic_reset_n) begin\n      power_good_phase <= 1'b1;",
     "what": "the phase register leaves reset set"},
    {"name": "phase_kept_low", "file": "rtl/tss_power_ctrl.sv", "tests": POWER_TESTS,
     "pattern": "end else if (!power_good) begin\n      power_good_phase <= 1'b0;",
     "replacement": "end else if (!power_good) begin\n      power_good_phase <= power_good_phase;",
     "what": "a drop of power good keeps the phase"},
    {"name": "phase_set_low", "file": "rtl/tss_power_ctrl.sv", "tests": POWER_TESTS,
     "pattern": "end else if (!power_good) begin\n      power_good_phase <= 1'b0;",
     "replacement": "end else if (!power_good) begin\n      power_good_phase <= 1'b1;",
     "what": "a drop of power good sets the phase"},
    {"name": "phase_free_running", "file": "rtl/tss_power_ctrl.sv", "tests": POWER_TESTS,
     "pattern": "end else if (!power_good) begin\n      power_good_phase <= 1'b0;",
     "replacement": "end else if (!power_good) begin\n      power_good_phase <= ~power_good_phase;",
     "what": "the phase toggles whatever power good does"},
    {"name": "phase_stuck", "file": "rtl/tss_power_ctrl.sv", "tests": POWER_TESTS,
     "pattern": "power_good_phase <= ~power_good_phase;",
     "replacement": "power_good_phase <= 1'b1;",
     "what": "the phase stays set while power good is high"},
    {"name": "phase_term_dropped", "file": "rtl/tss_power_ctrl.sv", "tests": POWER_TESTS,
     "pattern": "end else if (!power_good_qualified & power_good_phase) begin",
     "replacement": "end else if (!power_good_qualified) begin",
     "what": "the count steps every cycle, qualifying at 16"},
    {"name": "phase_term_inverted", "file": "rtl/tss_power_ctrl.sv", "tests": POWER_TESTS,
     "pattern": "end else if (!power_good_qualified & power_good_phase) begin",
     "replacement": "end else if (!power_good_qualified & ~power_good_phase) begin",
     "what": "the count steps on the other phase, qualifying a cycle early"},
    {"name": "saturation_dropped", "file": "rtl/tss_power_ctrl.sv", "tests": POWER_TESTS,
     "pattern": "end else if (!power_good_qualified & power_good_phase) begin",
     "replacement": "end else if (power_good_phase) begin",
     "what": "the count wraps, so the qualifier falls again after 32 more cycles"},
    {"name": "qualify_at_31", "file": "rtl/tss_power_ctrl.sv", "tests": POWER_TESTS,
     "pattern": "end else if (!power_good_qualified & power_good_phase) begin",
     "replacement": "end else if (!power_good_qualified & (power_good_phase | power_good_count == 5'd15)) begin",
     "what": "the last step comes a cycle early, so 31 cycles qualify"},
    {"name": "qualifier_bit_3", "file": "rtl/tss_power_ctrl.sv", "tests": POWER_TESTS, "kept": True,
     "pattern": "assign power_good_qualified = power_good_count[4];",
     "replacement": "assign power_good_qualified = power_good_count[3];",
     "what": "the qualifier moved down a bit, qualifying at 16"},
    {"name": "qualifier_with_phase", "file": "rtl/tss_power_ctrl.sv", "tests": POWER_TESTS, "kept": True,
     "pattern": "assign power_good_qualified = power_good_count[4];",
     "replacement": "assign power_good_qualified = power_good_count[4] & power_good_phase;",
     "what": "the qualifier waits for the phase, a cycle late"},
    {"name": "id_revision_1", "file": "rtl/tss_regs.sv", "tests": ID_TESTS,
     "pattern": "32'h7553_0002", "replacement": "32'h7553_0001",
     "what": "the ID keeps revision 1"},
    {"name": "id_revision_0", "file": "rtl/tss_regs.sv", "tests": ID_TESTS,
     "pattern": "32'h7553_0002", "replacement": "32'h7553_0000",
     "what": "the ID's low byte reads zero"},
    {"name": "id_revision_3", "file": "rtl/tss_regs.sv", "tests": ID_TESTS,
     "pattern": "32'h7553_0002", "replacement": "32'h7553_0003",
     "what": "the ID's low byte reads 3"},
    {"name": "id_byte_1", "file": "rtl/tss_regs.sv", "tests": ID_TESTS,
     "pattern": "32'h7553_0002", "replacement": "32'h7553_0102",
     "what": "the revision written into bits 15:8 as well"},
    {"name": "id_byte_2", "file": "rtl/tss_regs.sv", "tests": ID_TESTS,
     "pattern": "32'h7553_0002", "replacement": "32'h7552_0002",
     "what": "the ID's bits 23:16 changed"},
    {"name": "id_byte_3", "file": "rtl/tss_regs.sv", "tests": ID_TESTS,
     "pattern": "32'h7553_0002", "replacement": "32'h7653_0002",
     "what": "the ID's bits 31:24 changed"},
    {"name": "fourth_beat_old_bits", "file": "rtl/riesa_tss.sv", "tests": ROW_TESTS,
     "pattern": "&commit_row[p][7:6]", "replacement": "&commit_row[p][1:0]",
     "what": "the fourth beat found on the row's low bits, as in revision 1"},
    {"name": "fourth_beat_bits_5_4", "file": "rtl/riesa_tss.sv", "tests": ROW_TESTS,
     "pattern": "&commit_row[p][7:6]", "replacement": "&commit_row[p][5:4]",
     "what": "the fourth beat found on the position's high bits"},
    {"name": "fourth_beat_bits_6_5", "file": "rtl/riesa_tss.sv", "tests": ROW_TESTS,
     "pattern": "&commit_row[p][7:6]", "replacement": "&commit_row[p][6:5]",
     "what": "the fourth beat found on bits straddling pixel and position"},
    {"name": "fourth_beat_bit_7", "file": "rtl/riesa_tss.sv", "tests": ROW_TESTS,
     "pattern": "&commit_row[p][7:6]", "replacement": "commit_row[p][7]",
     "what": "pixels 2 and 3 both taken as the fourth beat"},
    {"name": "fourth_beat_bit_6", "file": "rtl/riesa_tss.sv", "tests": ROW_TESTS,
     "pattern": "&commit_row[p][7:6]", "replacement": "commit_row[p][6]",
     "what": "pixels 1 and 3 both taken as the fourth beat"},
    {"name": "fourth_beat_any_pixel", "file": "rtl/riesa_tss.sv", "tests": ROW_TESTS,
     "pattern": "&commit_row[p][7:6]", "replacement": "|commit_row[p][7:6]",
     "what": "pixels 1 to 3 all taken as the fourth beat"},
    {"name": "fourth_beat_pixel_0", "file": "rtl/riesa_tss.sv", "tests": ROW_TESTS,
     "pattern": "&commit_row[p][7:6]", "replacement": "~|commit_row[p][7:6]",
     "what": "the first beat taken as the fourth"},
    {"name": "row_order_swapped_back", "file": "rtl/tss_partition.sv", "tests": ROW_TESTS,
     "pattern": "assign commit_row = {staged_row[1:0], staged_row[7:2]};",
     "replacement": "assign commit_row = {staged_row[7:2], staged_row[1:0]};",
     "what": "the port gives {position, pixel} again"},
    {"name": "row_pixel_bits_swapped", "file": "rtl/tss_partition.sv", "tests": ROW_TESTS,
     "pattern": "assign commit_row = {staged_row[1:0], staged_row[7:2]};",
     "replacement": "assign commit_row = {staged_row[0], staged_row[1], staged_row[7:2]};",
     "what": "the pixel's two bits swapped"},
    {"name": "row_position_low_slice", "file": "rtl/tss_partition.sv", "tests": ROW_TESTS,
     "pattern": "assign commit_row = {staged_row[1:0], staged_row[7:2]};",
     "replacement": "assign commit_row = {staged_row[1:0], staged_row[5:0]};",
     "what": "the position taken from the held row's low six bits"},
    {"name": "row_position_shifted", "file": "rtl/tss_partition.sv", "tests": ROW_TESTS,
     "pattern": "assign commit_row = {staged_row[1:0], staged_row[7:2]};",
     "replacement": "assign commit_row = {staged_row[1:0], staged_row[6:1]};",
     "what": "the position sliced one bit low"},
    {"name": "row_pixel_from_position", "file": "rtl/tss_partition.sv", "tests": ROW_TESTS,
     "pattern": "assign commit_row = {staged_row[1:0], staged_row[7:2]};",
     "replacement": "assign commit_row = {staged_row[3:2], staged_row[7:2]};",
     "what": "the pixel taken from the position's low bits"},
    {"name": "row_pixel_from_position_top", "file": "rtl/tss_partition.sv", "tests": ROW_TESTS,
     "pattern": "assign commit_row = {staged_row[1:0], staged_row[7:2]};",
     "replacement": "assign commit_row = {staged_row[7:6], staged_row[7:2]};",
     "what": "the pixel taken from the position's high bits"},
    {"name": "row_pixel_bit_1_twice", "file": "rtl/tss_partition.sv", "tests": ROW_TESTS,
     "pattern": "assign commit_row = {staged_row[1:0], staged_row[7:2]};",
     "replacement": "assign commit_row = {staged_row[1], staged_row[1], staged_row[7:2]};",
     "what": "the pixel's high bit given twice"},
    {"name": "row_position_halves_swapped", "file": "rtl/tss_partition.sv", "tests": ROW_TESTS,
     "pattern": "assign commit_row = {staged_row[1:0], staged_row[7:2]};",
     "replacement": "assign commit_row = {staged_row[1:0], staged_row[4:2], staged_row[7:5]};",
     "what": "the position's row and column halves swapped"},
]

# A mutant that gives the same logic, which must survive, for --check
EQUIVALENT = {"name": "equivalent_toggle", "file": "rtl/tss_power_ctrl.sv", "tests": POWER_TESTS,
              "pattern": "power_good_phase <= ~power_good_phase;",
              "replacement": "power_good_phase <= power_good_phase ^ 1'b1;",
              "what": "the toggle written another way, which no test can tell apart"}


def added_lines(patched):
    """Numbers of the patched files' lines that the patches added or changed, by file, blank lines left out"""
    added = {}
    for folder in ("rtl", "tb"):
        for path in sorted(path for path in (patched / folder).rglob("*") if path.is_file()):
            name = str(path.relative_to(patched))
            original = ROOT / name
            new_lines = path.read_text().splitlines()
            old_lines = original.read_text().splitlines() if original.is_file() else []
            matcher = difflib.SequenceMatcher(None, old_lines, new_lines, autojunk=False)
            numbers = {number for tag, _, _, first, last in matcher.get_opcodes() if tag in ("insert", "replace")
                       for number in range(first, last) if new_lines[number].strip()}
            if numbers:
                added[name] = numbers
    return added


def mutate(source, mutant, added):
    """Text of the mutated file, or an error"""
    text = source.read_text()
    count = text.count(mutant["pattern"])
    if count != 1:
        return None, f"pattern found {count} times in {mutant['file']}"
    start = text.index(mutant["pattern"])
    first_line = text.count("\n", 0, start)
    last_line = first_line + mutant["pattern"].count("\n")
    touched = any(number in added.get(mutant["file"], set()) for number in range(first_line, last_line + 1))
    if mutant.get("kept"):
        if mutant["file"] not in added or touched:
            return None, "a kept-line mutant must lie in a changed file, off the added lines"
    elif not touched:
        return None, "the pattern touches no line that the patch adds"
    return text.replace(mutant["pattern"], mutant["replacement"]), None


def design_for(base, copy, tests):
    """Design description that reads the copy's RTL and bench and runs the given tests"""
    design = json.loads(base.read_text())

    def moved(name):
        if name.startswith(("rtl/", "tb/")) and not name.startswith("rtl/macros/"):
            return str(copy / name)
        return name

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    period = [word for word in (design["bench"].get("plusargs") or [""])[0].split() if word.startswith("+period_ns=")]
    design["bench"]["plusargs"] = [" ".join([test, *period]) for test in tests]
    return design


def first_error(log, test):
    """First line of a failed run that tells why, or None where the bench never started"""
    lines = log.read_text(errors="replace").splitlines()
    name = test.split()[0].removeprefix("+test=")
    if f"[tb] test {name}" not in lines:
        return None
    for line in lines:
        if "ERROR:" in line or "FATAL:" in line:
            return re.sub(r"\s+", " ", line.strip())[:200]
    return "no error line"


def run_bench(folder, design, timeout):
    """Run the tests of a design description, and give each test's outcome and first error line"""
    bench_out = folder / "bench"
    if bench_out.exists():
        shutil.rmtree(bench_out)
    design_path = folder / "design.json"
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    command = ["nice", sys.executable, "scripts/bench.py", str(design_path), str(bench_out), "tools/sim_run.sh"]

    # Run in a session of its own, so that a time-out also stops the simulator
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True, cwd=ROOT,
                               start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return None, f"timed out after {timeout} s"

    # Count a failed test only where the bench started and gave its verdict
    outcomes = {}
    for line in stdout.splitlines():
        found = re.match(r"bench: (\S+) (passed|FAILED) \((.*)\)$", line)
        if not found:
            continue
        test = design["bench"]["plusargs"][len(outcomes)] if len(outcomes) < len(design["bench"]["plusargs"]) else ""
        if found.group(2) == "passed":
            outcomes[found.group(1)] = None
            continue
        error = first_error(ROOT / found.group(3), test)
        if error is None:
            return None, f"{found.group(1)} did not start: {(ROOT / found.group(3)).read_text(errors='replace')[:200]}"
        outcomes[found.group(1)] = error
    if len(outcomes) != len(design["bench"]["plusargs"]):
        return None, f"bench.py gave {len(outcomes)} of {len(design['bench']['plusargs'])} results: {stderr[-300:]}"
    return outcomes, None


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("patches", nargs="+", type=pathlib.Path,
                    help="the ECO's patch, RTL and bench; a bench patch may be given apart from the RTL patch")
parser.add_argument("--design", default="designs/riesa_tss.json", type=pathlib.Path)
parser.add_argument("--out", default="build/eco1/mutants", type=pathlib.Path)
parser.add_argument("--only", nargs="*", help="names of the mutants to run")
parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"simulator runs at once, at most {MAX_JOBS}")
parser.add_argument("--timeout", type=int, default=900, help="seconds for one mutant's tests")
parser.add_argument("--check", action="store_true", help="add a mutant that gives the same logic, which must survive")
arguments = parser.parse_args()
os.chdir(ROOT)
start_time = time.time()
jobs = max(1, min(arguments.jobs, MAX_JOBS))

# Pick the mutants
mutants = [mutant for mutant in MUTANTS if not arguments.only or mutant["name"] in arguments.only]
if arguments.check:
    mutants.append(EQUIVALENT)
if not mutants:
    sys.exit(f"{TAG}: FAIL: no mutant selected")

# Keep to the sign-off bench's own runs, so that its list alone is seen to catch every mutant
signoff_runs = {entry.split()[0] for entry in json.loads(arguments.design.read_text())["bench"]["plusargs"]}
outside = sorted({test for mutant in mutants for test in mutant["tests"]} - signoff_runs)
if outside:
    sys.exit(f"{TAG}: FAIL: {', '.join(outside)} not among the runs of {arguments.design}")

# Apply the patches to a fresh copy of the RTL and bench
patches = [patch.resolve() for patch in arguments.patches]
for patch in patches:
    if not patch.is_file():
        sys.exit(f"{TAG}: FAIL: no patch {patch}")
out = arguments.out.resolve()
if out.exists():
    shutil.rmtree(out)
patched = out / "patched"
patched.mkdir(parents=True)
shutil.copytree("rtl", patched / "rtl")
shutil.copytree("tb", patched / "tb")
for patch in patches:
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-F", "0", "-d", str(patched),
                             "-i", str(patch)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"{TAG}: FAIL: {patch} does not apply with fuzz 0\n{result.stdout}{result.stderr}")
added = added_lines(patched)
if not any(name.startswith("rtl/") for name in added):
    sys.exit(f"{TAG}: FAIL: the patches change no RTL file")
if not any(name.startswith("tb/") for name in added):
    sys.exit(f"{TAG}: FAIL: the patches change no bench file, so the tests are revision 1's")
print(f"{TAG}: {len(mutants)} mutants of {', '.join(sorted(name for name in added if name.startswith('rtl/')))}",
      flush=True)

# Write each mutant's copy, refusing a mutant that misses the changed lines
folders = {}
refused = []
for mutant in mutants:
    text, error = mutate(patched / mutant["file"], mutant, added)
    if error:
        refused.append(mutant["name"])
        print(f"{TAG}: {mutant['name']}: not applied: {error}", flush=True)
        continue
    folder = out / mutant["name"]
    shutil.copytree(patched / "rtl", folder / "rtl")
    shutil.copytree(patched / "tb", folder / "tb")
    (folder / mutant["file"]).write_text(text)
    folders[mutant["name"]] = folder

# Run the unmutated copy on every test first, which must pass
all_tests = sorted({test for mutant in mutants for test in mutant["tests"]})
print(f"{TAG}: patched copy on {len(all_tests)} tests ...", flush=True)
clean, error = run_bench(out / "patched", design_for(arguments.design, patched, all_tests), arguments.timeout)
if error or any(clean.values()):
    print(f"{TAG}: FAIL: the patched copy does not pass its tests: {error or clean}")
    sys.exit(1)
print(f"{TAG}: patched copy passes {', '.join(clean)}", flush=True)


# Run the mutants, a bench run each, so that at most the given number of simulators run at once
def run_mutant(mutant):
    began = time.time()
    folder = folders[mutant["name"]]
    outcomes, error = run_bench(folder, design_for(arguments.design, folder, mutant["tests"]), arguments.timeout)
    return mutant, outcomes, error, time.time() - began


results = []
with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
    pending = [pool.submit(run_mutant, mutant) for mutant in mutants if mutant["name"] in folders]
    for future in concurrent.futures.as_completed(pending):
        mutant, outcomes, error, seconds = future.result()
        if error:
            verdict = f"NOT RUN: {error}"
        else:
            caught = [test for test, line in outcomes.items() if line]
            verdict = f"caught by {', '.join(caught)}" if caught else "SURVIVED"
        print(f"{TAG}: {mutant['name']}: {verdict} ({seconds:.0f} s)", flush=True)
        results.append((mutant, outcomes, error, seconds))

# Print the table in the list's order, and keep it beside the runs
table = [f"{'mutant':<28} {'result':<9} caught by, with the first error line"]
order = {mutant["name"]: index for index, mutant in enumerate(mutants)}
survivors = []
for mutant, outcomes, error, seconds in sorted(results, key=lambda result: order[result[0]["name"]]):
    if error:
        survivors.append(mutant["name"])
        table.append(f"{mutant['name']:<28} {'NOT RUN':<9} {error}")
        continue
    caught = {test: line for test, line in outcomes.items() if line}
    if not caught:
        survivors.append(mutant["name"])
        table.append(f"{mutant['name']:<28} {'SURVIVED':<9} {mutant['what']}; passed {', '.join(outcomes)}")
        continue
    table.append(f"{mutant['name']:<28} {'caught':<9} {mutant['what']}")
    for test, line in caught.items():
        table.append(f"{'':<38} {test}: {line}")
for name in refused:
    table.append(f"{name:<28} {'REFUSED':<9} not applied")
print("\n" + "\n".join(table))
(out / "report.txt").write_text("\n".join(table) + "\n")

# Pass only if every mutant was applied, run and caught
elapsed = time.time() - start_time
problems = refused + survivors
if arguments.check and EQUIVALENT["name"] in survivors:
    print(f"\n{TAG}: {EQUIVALENT['name']} survived, as a mutant that changes no logic must, so a survivor fails the check")
if problems:
    print(f"\n{TAG}: FAIL: {len(problems)} of {len(mutants)} mutants not caught: {', '.join(problems)} ({elapsed:.0f} s)")
    sys.exit(1)
print(f"\n{TAG}: PASS: all {len(mutants)} mutants caught ({elapsed:.0f} s)")
