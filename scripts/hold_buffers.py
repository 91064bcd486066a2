#!/usr/bin/env python3
"""Hold buffers of the routed top by path class."""

import argparse
import collections
import os
import re
import statistics
import subprocess
import sys

TOP = "riesa_tss"
PARTITION = "tss_partition"
SRAM_MASTERS = ("fakeram_256x64", "fakeram7_64x256")
CLASSES = ("scan", "input_ports", "partition_pins", "clk_ctl_clk", "clamp_enables", "sram_pins",
           "output_ports", "other")
SCAN_PORTS = re.compile(r"^(scan_in|scan_out|scan_en|test_mode)")
CLAMP_ENABLE = re.compile(r"^u_clamp_(north|south)[0-9]+\.(port_)?open")
LOCKUP_LATCH = re.compile(r"^(DLL|DHL)")
EXAMPLES = 3


def fail(message):
    print(f"hold_buffers: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_rows(path):
    if not os.path.isfile(path):
        fail(f"the session wrote no {path}")
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def kind(instance, cell):
    if instance == "":
        return "port"
    if cell == PARTITION:
        return "partition"
    if cell in SRAM_MASTERS:
        return "sram"
    return "register"


def last_pin(name):
    return name.rsplit("/", 1)[-1]


def bus_name(name):
    """Interface of a port or pin, without bit and partition index."""
    name = re.sub(r"\[[0-9]+\]", "", last_pin(name))
    return re.sub(r"(shader|commit|scan_in|scan_out)[0-9]+", r"\1", name)


def classify(path):
    """Class of a timed path and a detail that groups it further."""
    start_kind = kind(path["start_instance"], path["start_cell"])
    end_kind = kind(path["end_instance"], path["end_cell"])
    start, end = path["start"], path["end"]
    if start_kind == "port" and SCAN_PORTS.match(start):
        return "scan", f"port {bus_name(start)} to {end_kind}"
    if end_kind == "port" and SCAN_PORTS.match(end):
        return "scan", f"{start_kind} to port {bus_name(end)}"
    if end_kind == "register" and last_pin(end) in ("SI", "SE"):
        return "scan", f"{start_kind} to {last_pin(end)}"
    if end_kind == "register" and LOCKUP_LATCH.match(path["end_cell"]):
        return "scan", "lockup latch"
    if end_kind == "partition" and SCAN_PORTS.match(last_pin(end)):
        return "scan", f"{start_kind} to partition {bus_name(end)}"
    if start_kind == "partition" and SCAN_PORTS.match(last_pin(start)):
        return "scan", f"partition {bus_name(start)} to {end_kind}"
    if end_kind == "sram":
        return "sram_pins", f"{path['end_instance']} from {path['launch_root'] or start_kind}"
    if start_kind == "register" and CLAMP_ENABLE.match(path["start_instance"]):
        return "clamp_enables", f"to {end_kind}"
    if start_kind == "port":
        return "input_ports", f"{bus_name(start)} to {end_kind}"
    if start_kind == "partition":
        return "partition_pins", f"out {bus_name(start)} to {end_kind}"
    if end_kind == "partition":
        return "partition_pins", f"in {bus_name(end)} from {start_kind}"
    if end_kind == "port":
        return "output_ports", bus_name(end)
    if start_kind == "register" and end_kind == "register" and path["launch_root"] \
            and path["launch_root"] != path["capture_root"]:
        return "clk_ctl_clk", f"{path['launch_root']} to {path['capture_root']}"
    return "other", f"{start_kind} to {end_kind}"


def run_sessions(args, scenes):
    for mode, corner in scenes:
        log = os.path.join(args.out_dir, f"{mode}_{corner}.log")
        print(f"hold_buffers: timing {mode} at the {corner} corner, log {log}", flush=True)
        env = dict(os.environ, MODE=mode, CORNER=corner, OUT_DIR=args.out_dir, BUILD=args.build,
                   CONSTRAINT_DIR=args.constraints)
        with open(log, "w") as handle:
            result = subprocess.run([args.openroad, "-no_init", "-no_splash", "-exit", "-threads", "1",
                                     os.path.join("scripts", "hold_buffers.tcl")],
                                    env=env, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            with open(log) as handle:
                tail = handle.read().splitlines()[-5:]
            fail(f"the {mode} {corner} session exited {result.returncode}: " + " | ".join(tail))


def read_chains(args, scenes):
    """Each chain's figures and its worst timed path over the scenes."""
    chains = {}
    for mode, corner in scenes:
        rows = read_rows(os.path.join(args.out_dir, f"chains_{mode}_{corner}.tsv"))
        fields = next((row[1:] for row in rows if row[0] == "fields"), None)
        if fields is None:
            fail(f"chains_{mode}_{corner}.tsv has no field line")
        for row in rows:
            if row[0] != "chain":
                continue
            root, buffers, area, loads, source, source_kind, timed = row[1:8]
            chain = chains.setdefault(root, {"root": root, "buffers": int(buffers), "area": float(area),
                                             "loads": int(loads), "source": source,
                                             "source_kind": source_kind, "path": None})
            if timed != "timed":
                continue
            if len(row) != 8 + len(fields):
                fail(f"unparsed chain line of {root} in {mode} {corner}")
            path = dict(zip(fields, row[8:]))
            for figure in ("slack", "launch", "capture", "margin", "crpr", "hold_delay"):
                path[figure] = float(path[figure])
            path["scene"] = f"{mode}_{corner}"
            if chain["path"] is None or path["slack"] < chain["path"]["slack"]:
                chain["path"] = path
    if not chains:
        fail("no hold chains read")
    return chains


def added_table(args, lines):
    rows = read_rows(os.path.join(args.out_dir, "added.tsv"))
    lines.append("Instances added after placement, fill and decap left out")
    lines.append(f"{'prefix':<16} {'master':<24} {'count':>6} {'area_um2':>9}")
    totals = collections.Counter()
    areas = collections.Counter()
    for row in rows:
        if row[0] == "added":
            prefix, master, count, area = row[1], row[2], int(row[3]), float(row[4])
            lines.append(f"{prefix:<16} {master:<24} {count:>6} {area:>9.2f}")
            totals[prefix] += count
            areas[prefix] += area
    lines.append("")
    lines.append(f"{'prefix':<16} {'count':>6} {'area_um2':>9}")
    for prefix, count in totals.most_common():
        lines.append(f"{prefix:<16} {count:>6} {areas[prefix]:>9.2f}")
    lines.append(f"{'total':<16} {sum(totals.values()):>6} {sum(areas.values()):>9.2f}")
    placed = next(int(row[1]) for row in rows if row[0] == "placed")
    fill = next(int(row[1]) for row in rows if row[0] == "fill_added")
    removed = ", ".join(f"{row[1]} {row[2]}" for row in rows if row[0] == "removed")
    lines.append(f"Placed {placed} instances; fill and decap added {fill}; removed: {removed or 'none'}")


def class_table(chains, lines):
    by_class = collections.defaultdict(list)
    for chain in chains.values():
        path = chain["path"]
        if path is None:
            # A chain that no scene times is classed by the port that drives it
            if chain["source_kind"] == "port" and SCAN_PORTS.match(chain["source"]):
                chain["class"], chain["detail"] = "scan", f"untimed from port {bus_name(chain['source'])}"
            else:
                fail(f"hold chain {chain['root']} from {chain['source']} has no timed path and no class")
        else:
            chain["class"], chain["detail"] = classify(path)
        if chain["class"] not in CLASSES:
            fail(f"hold chain {chain['root']} has class {chain['class']}, which no list holds")
        by_class[chain["class"]].append(chain)

    lines.append("")
    lines.append("Hold buffers by path class, each chain at its worst hold path over the scenes; clock")
    lines.append("figures are medians over the class (ps): launch and capture clock arrival, library hold,")
    lines.append("delay of the hold buffers on the path, slack, and slack without them")
    lines.append(f"{'class':<15} {'chains':>6} {'buffers':>7} {'area_um2':>8} {'scene':<11} {'launch':>7} "
                 f"{'capture':>7} {'hold':>6} {'buf':>6} {'slack':>6} {'bare':>6}")
    total_buffers, total_area = 0, 0.0
    for name in CLASSES:
        members = by_class.get(name, [])
        buffers = sum(chain["buffers"] for chain in members)
        area = sum(chain["area"] for chain in members)
        total_buffers += buffers
        total_area += area
        timed = [chain["path"] for chain in members if chain["path"] is not None]
        if not timed:
            lines.append(f"{name:<15} {len(members):>6} {buffers:>7} {area:>8.2f}")
            continue
        scene = collections.Counter(path["scene"] for path in timed).most_common(1)[0][0]

        def median(figure):
            return statistics.median(path[figure] for path in timed)

        bare = statistics.median(path["slack"] - path["hold_delay"] for path in timed)
        lines.append(f"{name:<15} {len(members):>6} {buffers:>7} {area:>8.2f} {scene:<11} {median('launch'):>7.1f} "
                     f"{median('capture'):>7.1f} {median('margin'):>6.1f} {median('hold_delay'):>6.1f} "
                     f"{median('slack'):>6.1f} {bare:>6.1f}")
    lines.append(f"{'total':<15} {len(chains):>6} {total_buffers:>7} {total_area:>8.2f}")

    lines.append("")
    lines.append("Buffers by class and detail")
    for name in CLASSES:
        details = collections.Counter()
        for chain in by_class.get(name, []):
            details[chain["detail"]] += chain["buffers"]
        for detail, count in details.most_common():
            lines.append(f"{name:<15} {count:>5}  {detail}")

    lines.append("")
    lines.append("Examples, longest chains first (every chain of class other): start -> end, scene, slack,")
    lines.append("launch/capture clock arrival, hold buffers and their delay")
    for name in CLASSES:
        members = sorted(by_class.get(name, []), key=lambda chain: (-chain["buffers"], chain["root"]))
        listed = members if name == "other" else members[:EXAMPLES]
        for chain in listed:
            path = chain["path"]
            if path is None:
                lines.append(f"{name:<15} {chain['source']} -> untimed, {chain['buffers']} buffers")
                continue
            lines.append(f"{name:<15} {path['start']} -> {path['end']}, {path['scene']}, {path['slack']:.1f} ps, "
                         f"{path['launch']:.1f}/{path['capture']:.1f} ps, {chain['buffers']} buffers "
                         f"{path['hold_delay']:.1f} ps")


def clock_table(args, scenes, lines):
    lines.append("")
    lines.append("Clock arrivals, midway between early and late (ps)")
    for mode, corner in scenes:
        rows = read_rows(os.path.join(args.out_dir, f"clocks_{mode}_{corner}.tsv"))
        registers = collections.defaultdict(list)
        for row in rows:
            if row[0] == "register":
                registers[row[1]].append(float(row[3]))
        if not registers:
            fail(f"no register arrivals in {mode} {corner}")
        for clock, arrivals in sorted(registers.items()):
            lines.append(f"{mode}_{corner:<6} {clock:<8} registers {len(arrivals):>5}  min {min(arrivals):6.1f}  "
                         f"mean {statistics.mean(arrivals):6.1f}  max {max(arrivals):6.1f}")
        for row in rows:
            if row[0] != "macro":
                continue
            clock, pin, arrival, inside = row[1], row[2], float(row[3]), row[4] if len(row) > 4 else ""
            mean = statistics.mean(registers[clock])
            if inside:
                total = arrival + float(inside)
                lines.append(f"{mode}_{corner:<6} {pin:<44} pin {arrival:6.1f} + view {float(inside):5.1f} = "
                             f"{total:6.1f}, {total - mean:+6.1f} from the {clock} registers' mean")
            else:
                lines.append(f"{mode}_{corner:<6} {pin:<44} pin {arrival:6.1f}, {arrival - mean:+6.1f} "
                             f"from the {clock} registers' mean")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--constraints", default=os.path.join("constraints", TOP),
                        help="the top's constraints folder of the grade, such as constraints/riesa_tss_1ghz")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["fast", "slow"])
    parser.add_argument("--out-dir", default=os.path.join("build", TOP, "hold_buffers"))
    parser.add_argument("--report", default=None, help="text table, default OUT_DIR/hold_buffers.txt")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--reuse", action="store_true", help="read the sessions' files of an earlier run")
    args = parser.parse_args()

    # Check the inputs before starting any session
    inputs = [os.path.join(args.build, TOP, "place", "4_detail_place.def"),
              os.path.join(args.build, TOP, "final", f"{TOP}.def"),
              os.path.join(args.build, TOP, "final", f"{TOP}.spef"),
              os.path.join(args.build, PARTITION, "final", f"{PARTITION}.lef")]
    inputs += [os.path.join(args.build, PARTITION, "final", f"{PARTITION}_{corner}.lib") for corner in args.corners]
    inputs += [os.path.join(args.constraints, f"{mode}.sdc") for mode in args.modes]
    for path in inputs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing input {path}")

    os.makedirs(args.out_dir, exist_ok=True)
    scenes = [(mode, corner) for mode in args.modes for corner in args.corners]
    if not args.reuse:
        run_sessions(args, scenes)

    lines = []
    added_table(args, lines)
    class_table(read_chains(args, scenes), lines)
    clock_table(args, [(mode, corner) for mode, corner in scenes if mode == args.modes[0]], lines)
    report = args.report or os.path.join(args.out_dir, "hold_buffers.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"hold_buffers: wrote {report}")


if __name__ == "__main__":
    main()
