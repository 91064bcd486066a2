#!/usr/bin/env python3
"""Flat timing across both levels"""

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

import gate_views as views

TAG = "flat-timing"
MODES = ("func", "func_shd_off", "shift")
CORNERS = {"slow": "SS", "fast": "FF"}
TYPICAL_ONLY = ("fakeram7_128x64",)
SESSIONS_AT_ONCE = max(1, min(4, int(os.environ.get("THREADS", "4"))))

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--stage", choices=("latest", "placed", "routed"), default="latest")
parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
parser.add_argument("--extra-sdc", help="a bad input: constraints read after each mode's own, from tests/cases")
arguments = parser.parse_args()
STA = os.environ.get("STA", "sta").split()


def liberty(corner, folder):
    """The corner's cell Liberty in every flavour, and the SRAMs' typical views

    Where a clock gate's enable or test enable is held at one, the kit's
    conditional falling arc disables its default arc, so the gate passes no
    rising edge. A run-time copy of the sequential library drops that
    condition, so that the registers behind such gates are timed.
    """
    tag = CORNERS[corner]
    files = []
    for flavour in ("R", "L", "SL"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted((views.PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{flavour}VT_{tag}_nldm_*.lib*"))
            if not found:
                raise views.CheckError(f"no {tag} Liberty for {group} {flavour}VT")
            files.append(found[-1])
    copies = []
    for path in files:
        if "_SEQ_" in path.name:
            text, count = re.subn(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1",
                                  path.read_text(errors="replace"))
            if count == 0:
                raise views.CheckError(f"{path} has no conditional clock-gate arc to free")
            path = folder / path.name
            path.write_text(text)
        copies.append(path)
    return copies + [views.PLATFORM / "lib" / "NLDM" / f"{name}.lib" for name in views.SRAMS]


def routed_views(level):
    """{corner: (netlist, parasitics)} of a routed level, and where the parasitics come from"""
    layout = views.layout_def(level, "routed")
    signoff = views.signoff_folder(level)
    extracted = {corner: signoff / "parasitics" / f"{tag}.spef" for corner, tag in CORNERS.items()}
    if all(views.newer(path, [layout]) for path in [signoff / "layout/final.v", *extracted.values()]):
        return {corner: (signoff / "layout/final.v", path) for corner, path in extracted.items()}, "sign-off extraction"
    final = views.BUILD / level / "final"
    if (final / f"{level}.v").exists() and (final / f"{level}.spef").exists():
        return {corner: (final / f"{level}.v", final / f"{level}.spef") for corner in CORNERS}, "the flow's extraction"
    netlist, estimate = views.write_views(level, "routed", spef=True)
    return {corner: (netlist, estimate) for corner in CORNERS}, "an estimate from placement"


def level_views(level, stage):
    if stage == "routed":
        return routed_views(level)
    netlist, estimate = views.write_views(level, "placed", spef=True)
    return {corner: (netlist, estimate) for corner in CORNERS}, "an estimate from placement"


def top_constraints(mode, corner, found, folder):
    """The top's constraints of a mode, resolved in a session of the top alone at this corner, so that each port
    budget counts from the register that sign-off counts it from; (path, log text) or (None, log text)"""
    path = folder / f"{mode}_{corner}.top.sdc"
    log = folder / f"{mode}_{corner}.top.log"
    path.unlink(missing_ok=True)
    environment = dict(os.environ,
                       LIBERTY=" ".join(str(path) for path in found["liberty"][corner]),
                       PARTITION_LIBERTY=str(views.BUILD / views.PARTITION / "final" / f"{views.PARTITION}_{corner}.lib"),
                       PARTITION_LEF=str(views.partition_views()[0]),
                       PLATFORM_DIR=str(views.PLATFORM),
                       TOP_DEF=str(views.layout_def("riesa_tss", "routed")),
                       TOP_SPEF=str(found["riesa_tss"][corner][1]),
                       SDC=str(views.constraints("riesa_tss", mode)),
                       SDC_OUT=str(path))
    with open(log, "w") as handle:
        status = subprocess.run([*views.OPENROAD, "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 str(pathlib.Path(__file__).with_name("flat_timing_top.tcl"))],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    match = re.search(r"^REFERENCED (\d+) port delays$", text, re.M)
    if status != 0 or not path.exists() or not match or int(match.group(1)) == 0:
        return None, log
    return path, log


def session(mode, corner, found, folder, propagated):
    """One timer session; returns (mode, corner, figures or None, log)"""
    log = folder / f"{mode}_{corner}.log"
    sdc = views.constraints("riesa_tss", mode)
    if propagated:
        sdc, top_log = top_constraints(mode, corner, found, folder)
        if sdc is None:
            return mode, corner, None, top_log, ""
    environment = dict(os.environ,
                       MODE=mode, CORNER=corner,
                       LIBERTY=" ".join(str(path) for path in found["liberty"][corner]),
                       NETLISTS=f"{found['riesa_tss'][corner][0]} {found[views.PARTITION][corner][0]}",
                       TOP_SPEF=str(found["riesa_tss"][corner][1]),
                       PARTITION_SPEF=str(found[views.PARTITION][corner][1]),
                       PARTITIONS=" ".join(f"u_partition{index}" for index in range(views.PARTITION_COUNT)),
                       SDC=str(sdc),
                       PROPAGATED="1" if propagated else "0",
                       TYPICAL_ONLY=" ".join(TYPICAL_ONLY),
                       EXTRA_SDC=str(arguments.extra_sdc or ""),
                       REPORT=str(folder / f"{mode}_{corner}.paths.rpt"))
    with open(log, "w") as handle:
        status = subprocess.run([*STA, "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 str(pathlib.Path(__file__).with_name("flat_timing.tcl"))],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    match = re.search(rf"^RESULT {mode} {corner} (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    figures = [float(value) for value in match.groups()] if match and status == 0 else None
    return mode, corner, figures, log, text


failures = []
estimated = []
try:
    stage = arguments.stage
    if stage == "latest":
        stage = "routed" if all(views.latest_stage(level) == "routed" for level in views.LEVELS) else "placed"
    folder = views.CHECKS / "flat_timing" / (stage + (f".{pathlib.Path(arguments.extra_sdc).stem}" if arguments.extra_sdc else ""))
    (folder / "liberty").mkdir(parents=True, exist_ok=True)

    # Collect each level's netlist and parasitics, and say where they come from
    found = {}
    for level in views.LEVELS:
        found[level], source = level_views(level, stage)
        views.say(TAG, f"{level}: {stage} netlist {found[level]['slow'][0]}, parasitics from {source}")
        if "estimate" in source:
            estimated.append(level)
    found["liberty"] = {corner: liberty(corner, folder / "liberty") for corner in CORNERS}
    propagated = stage == "routed"
    views.say(TAG, "clocks propagated through the built tree" if propagated else
                   "clocks ideal, since the placed netlists have no tree")

    # Time every mode at both corners, a few sessions at a time
    results = {}
    jobs = [(mode, corner) for mode in arguments.modes for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(SESSIONS_AT_ONCE) as pool:
        running = [pool.submit(session, mode, corner, found, folder, propagated) for mode, corner in jobs]
        for future in concurrent.futures.as_completed(running):
            mode, corner, figures, log, text = future.result()
            if figures is None:
                failures.append(f"{mode} {corner}: the timer gave no figures, see {log}")
                continue
            results[(mode, corner)] = figures
            gaps = re.search(r"^PARASITIC GAPS (\d+) (.*)$", text, re.M)
            if not gaps:
                failures.append(f"{mode} {corner}: the timer did not count the nets without parasitics, see {log}")
            elif int(gaps.group(1)) > 0:
                failures.append(f"{mode} {corner}: {gaps.group(1)} loaded, switching nets lack parasitics, "
                                f"such as {gaps.group(2)}")
            views.say(TAG, f"{mode} {corner} timed")

    # Tabulate setup and hold, in ps
    print(f"{'mode':14}{'corner':8}{'setup WNS':>11}{'setup TNS':>11}{'hold WNS':>11}{'hold TNS':>11}")
    for mode, corner in jobs:
        if (mode, corner) not in results:
            continue
        setup_wns, setup_tns, hold_wns, hold_tns = results[(mode, corner)]
        print(f"{mode:14}{corner:8}{setup_wns:11.1f}{setup_tns:11.1f}{hold_wns:11.1f}{hold_tns:11.1f}")
        if setup_wns < 0:
            failures.append(f"{mode} {corner}: setup misses by {-setup_wns:.1f} ps (TNS {setup_tns:.1f} ps)")
        if hold_wns < 0:
            failures.append(f"{mode} {corner}: hold misses by {-hold_wns:.1f} ps (TNS {hold_tns:.1f} ps)")
except views.CheckError as error:
    failures.append(str(error))

# An estimate is never a pass, even with every path met
if estimated:
    views.say(TAG, f"ESTIMATE: the parasitics of {' and '.join(estimated)} are estimated from placement")
if failures or not estimated:
    views.finish(TAG, failures)
views.say(TAG, "NOT A PASS, since the figures rest on estimated parasitics")
sys.exit(2)
