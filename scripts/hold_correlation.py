#!/usr/bin/env python3
"""Correlation of the layout's own timing with sign-off's, end by end

For one level of one grade, times the routed database (the flow's last
stage) with scripts/endpoint_slacks.tcl in several sessions and compares
every timing end with the slack that sign-off's own timing wrote for it
(its timing/MODE/CORNER/sta.tsv):

  flow          every mode and corner in one session, the flow's SPEF read once
  scenes        the same, the SPEF read for each scene by read_spef -corner
  fast, slow    one corner a session, the flow's SPEF
  fast_so, ...  one corner a session, sign-off's extraction of that corner

Hold is compared at the fast corner, setup at the slow one. The difference
is the layout's slack minus sign-off's: above zero the layout's own timing
is kinder. Each end is classed by what its path crosses. The parasitics of
the two extractions are compared net by net, by net class.

Writes BUILD/corr/LEVEL/summary.txt and the raw tables beside it; exits 1
when a session fails or an end cannot be matched in enough numbers.
"""

import argparse
import collections
import concurrent.futures
import os
import pathlib
import re
import statistics
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORNER_TAGS = {"slow": "SS", "fast": "FF", "typical": "TT"}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("level", choices=("tss_partition", "riesa_tss"))
parser.add_argument("--build", default="build", help="the grade's build folder")
parser.add_argument("--grade", default="800mhz", choices=("800mhz", "1ghz"))
parser.add_argument("--signoff", required=True, help="sign-off's output folder of this level and layout")
parser.add_argument("--root", default=str(ROOT), help="the checkout whose flow built the layout")
parser.add_argument("--stage", default="9_recovery")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--sessions", nargs="+", default=["flow", "scenes", "fast", "slow", "fast_so", "slow_so"])
arguments = parser.parse_args()

root = pathlib.Path(arguments.root)
build = pathlib.Path(arguments.build).resolve()
signoff = pathlib.Path(arguments.signoff).resolve()
level = arguments.level
suffix = "" if arguments.grade == "800mhz" else "_" + arguments.grade
out = build / "corr" / level
out.mkdir(parents=True, exist_ok=True)
flow_spef = build / level / "final" / f"{level}.spef"


def router_command():
    """The router and its flags as tools/tools.mk names them, unless PNR is set"""
    settings = {}
    for line in (ROOT / "tools" / "tools.mk").read_text().splitlines():
        found = re.match(r"^(PNR|PNR_FLAGS)\s*:?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    if "PNR" in os.environ:
        settings["PNR"] = os.environ["PNR"]
    if "PNR" not in settings:
        raise SystemExit("tools/tools.mk names no router (PNR)")
    return [settings["PNR"], *settings.get("PNR_FLAGS", "").split()]


def session(name):
    corner = name.removesuffix("_so")
    spef = signoff / "parasitics" / f"{CORNER_TAGS[corner]}.spef" if name.endswith("_so") else flow_spef
    env = dict(os.environ,
               LEVEL=level, FLOW_DIR=str(root / "flow"), PLATFORM_DIR=os.environ.get(
                   "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")),
               PLACE_DIR=str(build / level / "place"), LAYOUT_DIR=str(build / level / "layout"),
               SDC=str(root / "constraints" / f"{level}{suffix}" / "func.sdc"),
               GRADE_SETTINGS=str(root / "flow" / "grades" / f"{arguments.grade}.tcl"),
               PNR_HOOKS=str(root / "tools" / "pnr_hooks.tcl"), PNR_THREADS=str(arguments.threads),
               PARTITION_VIEWS=str(build / "tss_partition" / "final"),
               STAGE=arguments.stage, SESSION=corner if name not in ("flow", "scenes") else name,
               SPEF=str(spef), OUT=str(out / f"{name}.tsv"))
    log = out / f"{name}.log"
    with open(log, "w") as handle:
        result = subprocess.run([*router_command(), "-threads", str(arguments.threads),
                                 str(ROOT / "scripts" / "endpoint_slacks.tcl")],
                                env=env, cwd=root, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0 or "ENDS" not in log.read_text():
        raise SystemExit(f"session {name} failed, see {log}")
    return name


with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, 12 // arguments.threads)) as pool:
    list(pool.map(session, arguments.sessions))


def layout_ends(name):
    """{(mode, corner, side): {end: (slack, start)}} of one session"""
    table = collections.defaultdict(dict)
    for line in (out / f"{name}.tsv").read_text().splitlines():
        scene, side, end, start, slack = line.split("\t")
        mode, corner = scene.rsplit("_", 1)
        key = (mode, corner, side)
        if end not in table[key] or float(slack) < table[key][end][0]:
            table[key][end] = (float(slack), start)
    return table


def signoff_ends(mode, corner, side):
    path = signoff / "timing" / mode / CORNER_TAGS[corner] / "sta.tsv"
    if not path.exists():
        raise SystemExit(f"no sign-off timing table {path}")
    ends = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        slack, end, start = float(fields[4]) * 1000, fields[5], fields[6]
        if end not in ends or slack < ends[end][0]:
            ends[end] = (slack, start)
    if not ends:
        raise SystemExit(f"no {side} ends in {path}")
    return ends


def end_class(end, start):
    """What the path of an end crosses"""
    port_in = "/" not in start or start.startswith("u_partition") and start.count("/") == 1
    if re.match(r"u_partition\d+/[^/]+$", end):
        return "into a partition pin"
    if re.match(r"u_partition\d+/[^/]+$", start):
        return "from a partition pin"
    if "/" not in end:
        return "to an output port"
    if "/" not in start:
        return "from an input port"
    if end.endswith(("/ENA", "/SE")) and "ICG" in end or "u_gate" in end:
        return "clock gate enable"
    if "fakeram" in end or re.search(r"/(ADDR|addr|CE|ce|W|w|we|in|wd|be|rd|clk)_?\w*$", end) and "$" not in end:
        return "SRAM pin"
    return "register to register"


def stats(values):
    values = sorted(values)
    if not values:
        return "-"
    n = len(values)
    pick = lambda q: values[min(n - 1, int(q * (n - 1) + 0.5))]
    return (f"n {n:6d}  median {statistics.median(values):+6.2f}  p5 {pick(0.05):+6.2f}  "
            f"p95 {pick(0.95):+6.2f}  min {values[0]:+6.2f}  max {values[-1]:+6.2f}")


lines = [f"Correlation of {level} ({arguments.grade}), stage {arguments.stage}, against {signoff}",
         "difference = layout's slack - sign-off's slack, ps; above zero the layout is kinder", ""]
modes = sorted({key[0] for key in layout_ends(arguments.sessions[0])})
checks = [("min", "fast", "hold at the fast corner"), ("max", "slow", "setup at the slow corner")]
worst = []
for side, corner, title in checks:
    for mode in modes:
        reference = signoff_ends(mode, corner, side)
        lines.append(f"== {title}, {mode}: {len(reference)} sign-off ends; "
                     f"sign-off's worst {min(v[0] for v in reference.values()):+.2f} ps")
        for name in arguments.sessions:
            if name.removesuffix("_so") not in ("flow", "scenes", corner):
                continue
            ours = layout_ends(name).get((mode, corner, side), {})
            common = [end for end in reference if end in ours]
            missing = len(reference) - len(common)
            lines.append(f"  {name:8s} worst {min(v[0] for v in ours.values()) if ours else float('nan'):+7.2f}  "
                         f"{stats([ours[e][0] - reference[e][0] for e in common])}  unmatched {missing}")
            if name == "flow":
                by_class = collections.defaultdict(list)
                for end in common:
                    by_class[end_class(end, reference[end][1])].append(ours[end][0] - reference[end][0])
                for cls in sorted(by_class):
                    lines.append(f"      {cls:24s} {stats(by_class[cls])}")
                near = sorted(common, key=lambda e: reference[e][0])[:8]
                for end in near:
                    lines.append(f"      worst end {end} from {reference[end][1]}: sign-off {reference[end][0]:+.2f}, "
                                 f"layout {ours[end][0]:+.2f}")
                if missing and len(common) < 0.5 * len(reference):
                    raise SystemExit(f"only {len(common)} of {len(reference)} ends matched in {name}")
        lines.append("")


def spef_nets(path):
    """{net: (total resistance ohm, total capacitance fF, ports)} of a SPEF file"""
    names, nets, current, section = {}, {}, None, None
    unit_cap = 1.0
    with open(path) as handle:
        in_map = False
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                unit_cap = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                parts = line.split()
                if len(parts) == 2 and parts[0].startswith("*") and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1]
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                parts = line.split()
                current = names.get(parts[1], parts[1])
                nets[current] = [0.0, float(parts[2]) * unit_cap, False]
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*END")):
                section = None
            elif current and section == "res":
                parts = line.split()
                if len(parts) >= 4:
                    nets[current][0] += float(parts[3])
            elif current and section == "conn" and line.startswith("*P "):
                nets[current][2] = True
    return nets


def net_class(name, port):
    if "clk" in name.lower() or name.startswith("clknet"):
        return "clock nets"
    if port:
        return "port nets"
    if level == "riesa_tss" and re.search(r"u_partition\d|strip|relay|clamp", name):
        return "strip wiring (partition pins, clamps, relays)"
    return "nets inside the level" if level == "riesa_tss" else "nets inside the partition"


so_spef = signoff / "parasitics" / "FF.spef"
ours, theirs = spef_nets(flow_spef), spef_nets(so_spef)
groups = collections.defaultdict(lambda: ([], []))
for name, (res, cap, port) in theirs.items():
    if name not in ours or cap <= 0:
        continue
    cls = net_class(name, port or ours[name][2])
    groups[cls][0].append(100 * (ours[name][1] - cap) / cap)
    if res > 0:
        groups[cls][1].append(100 * (ours[name][0] - res) / res)
lines.append(f"== parasitics, flow's SPEF against sign-off's fast-corner extraction ({len(theirs)} nets, "
             f"{sum(1 for n in theirs if n in ours)} matched), flow minus sign-off in percent")
for cls in sorted(groups):
    lines.append(f"  {cls}")
    lines.append(f"      capacitance  {stats(groups[cls][0])}")
    lines.append(f"      resistance   {stats(groups[cls][1])}")
(out / "summary.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
