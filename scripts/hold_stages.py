#!/usr/bin/env python3
"""Hold buffers of the routed top by class and by the stage that put them in."""

import argparse
import collections
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_buffers  # noqa: E402

CORNER_TAGS = {"slow": "SS", "fast": "FF"}


def fail(message):
    print(f"hold_stages: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def hold_instances(def_file):
    """Names of the hold buffers in a stage's DEF"""
    if not os.path.isfile(def_file):
        fail(f"missing stage DEF {def_file}")
    names = set()
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r"^\s*-\s+(hold[0-9]+)\s", line)
            if match:
                names.add(match.group(1))
    return names


def stage_slacks(path):
    """{end: worst hold slack over the scenes} of a stage's table"""
    if not os.path.isfile(path):
        fail(f"missing slack table {path}")
    worst = {}
    with open(path) as handle:
        for line in handle:
            scene, side, end, start, slack = line.rstrip("\n").split("\t")
            if side == "min":
                worst[end] = min(worst.get(end, float("inf")), float(slack))
    if not worst:
        fail(f"no hold ends in {path}")
    return worst


def signoff_slacks(folder, modes):
    worst = {}
    for mode in modes:
        path = os.path.join(folder, "timing", mode, "FF", "sta.tsv")
        if not os.path.isfile(path):
            fail(f"missing sign-off table {path}")
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack" and fields[1] == "min":
                    worst[fields[5]] = min(worst.get(fields[5], float("inf")), float(fields[4]) * 1000)
    return worst


def summary(values):
    if not values:
        return "-"
    values = sorted(values)
    return f"{statistics.median(values):+7.1f} {values[int(0.05 * (len(values) - 1))]:+7.1f} {values[-1]:+7.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="hold_buffers.py's output folder of the routed top")
    parser.add_argument("--stages", nargs="+", required=True, metavar="NAME=DEF",
                        help="the stages in flow order, each with its DEF")
    parser.add_argument("--slacks", nargs="*", default=[], metavar="NAME=TSV[=bare]",
                        help="a stage's own hold slack of every end (scene, side, end, start, slack); bare where "
                             "the database holds none of the class's buffers, to compare with the slack without them")
    parser.add_argument("--signoff", help="sign-off's output folder of the same layout")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["fast", "slow"])
    parser.add_argument("--class", dest="focus", default="partition_pins")
    args = parser.parse_args()

    # Class every chain as hold_buffers.py does
    class Options:
        out_dir = args.chains
    scenes = [(mode, corner) for mode in args.modes for corner in args.corners]
    chains = hold_buffers.read_chains(Options, scenes)
    lines = []
    hold_buffers.class_table(chains, lines)
    members = {}
    for row in hold_buffers.read_rows(os.path.join(args.chains, f"members_{args.modes[0]}_{args.corners[0]}.tsv")):
        if row[0] == "member":
            members[row[2]] = row[1]
    if len(members) != sum(chain["buffers"] for chain in chains.values()):
        fail(f"{len(members)} members listed for {sum(chain['buffers'] for chain in chains.values())} buffers")

    # Find the first stage that holds each buffer
    stages = [item.split("=", 1) for item in args.stages]
    present = [(name, hold_instances(path)) for name, path in stages]
    counts = collections.defaultdict(collections.Counter)
    for member, root in members.items():
        first = next((name for name, names in present if member in names), None)
        if first is None:
            fail(f"hold buffer {member} is in no stage's DEF")
        counts[chains[root]["class"]][first] += 1
    names = [name for name, _ in stages]
    print("Hold buffers by class and by the stage that put them in")
    print(f"{'class':<15} " + " ".join(f"{name:>16}" for name in names) + f" {'total':>6}")
    for name in hold_buffers.CLASSES:
        row = counts.get(name, collections.Counter())
        print(f"{name:<15} " + " ".join(f"{row[stage]:>16}" for stage in names) + f" {sum(row.values()):>6}")
    print(f"{'total':<15} " + " ".join(f"{sum(c[stage] for c in counts.values()):>16}" for stage in names)
          + f" {len(members):>6}")

    # Each stage's own reading of the focus class's ends against sign-off's
    if args.slacks:
        ends = {}
        delays = {}
        for chain in chains.values():
            if chain["class"] == args.focus and chain["path"] is not None:
                path = chain["path"]
                if path["slack"] - path["hold_delay"] < ends.get(path["end"], float("inf")):
                    ends[path["end"]] = path["slack"] - path["hold_delay"]
                    delays[path["end"]] = path["hold_delay"]
        reference = signoff_slacks(args.signoff, args.modes) if args.signoff else {}
        print()
        print(f"Hold slack of the {len(ends)} ends of class {args.focus}, worst over the scenes (ps):"
              " median, 5th percentile, largest")
        print(f"{'reading':<34} {'slack':>23} {'against sign-off':>23}")
        signed = [reference[end] for end in ends if end in reference]
        print(f"{'sign-off, with the buffers':<34} {summary(signed):>23}")
        print(f"{'open timer, without them':<34} {summary(list(ends.values())):>23}")
        print("(against sign-off's slack less the buffers' delay where marked bare)")
        for item in args.slacks:
            name, path, *bare = item.split("=")
            own = stage_slacks(path)
            common = [end for end in ends if end in own]
            if len(common) < len(ends):
                fail(f"{len(ends) - len(common)} ends of class {args.focus} missing in {path}")
            against = [own[end] - reference[end] + (delays[end] if bare else 0.0)
                       for end in common if end in reference]
            print(f"{name:<34} {summary([own[end] for end in common]):>23} {summary(against):>23}")


if __name__ == "__main__":
    main()
