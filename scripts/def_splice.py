#!/usr/bin/env python3
"""Splice of an ECO's routed nets into a DEF"""

import argparse
import re
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
WIRING_OPTIONS = WIRING | {"SHAPE", "MASK"}


def read_text(path):
    with open(path, encoding="latin-1", newline="") as handle:
        return handle.read()


class Net:
    """One entry of the NETS section, cut into its text before, within and after the wiring"""

    def __init__(self, text):
        self.text = text
        tokens = [(match.group(), match.start(), match.end()) for match in re.finditer(r"\S+", text)]
        self.name = tokens[1][0]
        wiring_first = None
        tail_first = len(tokens) - 1
        for index in range(2, len(tokens) - 1):
            word = tokens[index][0]
            following = tokens[index + 1][0]
            if word != "+":
                continue
            if wiring_first is None and following in WIRING:
                wiring_first = index
            elif wiring_first is not None and following not in WIRING_OPTIONS:
                tail_first = index
                break
        if wiring_first is None:
            wiring_first = tail_first
        start = tokens[wiring_first - 1][2]
        end = tokens[tail_first - 1][2]
        self.head = text[:start]
        self.wiring = text[start:end]
        self.tail = text[end:]
        header_end = tokens[wiring_first][1] if wiring_first < len(tokens) else len(text)
        self.pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text[:header_end]))

    def spliced(self, wiring):
        return self.head + wiring + self.tail

    def routed_layers(self):
        """Layers of the wiring's segments and the names of its vias"""
        layers, vias = set(), set()
        words = self.wiring.split()
        index = 0
        while index < len(words):
            word = words[index]
            if word in WIRING or word == "NEW":
                layers.add(words[index + 1])
                index += 2
            elif word == "(":
                index = words.index(")", index) + 1
            elif word in ("RECT", "VIRTUAL"):
                index = words.index(")", index) + 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word in ("+", "TAPER", "SHAPE") or word.isdigit():
                index += 1
            else:
                vias.add(word)
                index += 1
        return layers, vias


class Def:
    def __init__(self, path):
        self.path = path
        text = read_text(path)
        start = re.search(r"^NETS \d+ ;[^\n]*\n", text, re.M)
        end = re.search(r"^END NETS", text, re.M)
        if not start or not end:
            raise SystemExit(f"{path}: no NETS section")
        self.before = text[:start.end()]
        self.after = text[end.start():]
        body = text[start.end():end.start()]
        self.nets = {}
        self.order = []
        for match in re.finditer(r"^\s*- .*?;[ \t]*\n", body, re.M | re.S):
            net = Net(match.group())
            self.nets[net.name] = net
            self.order.append(net.name)
        joined = "".join(self.nets[name].text for name in self.order)
        if joined != body or len(self.nets) != len(self.order):
            raise SystemExit(f"{path}: the NETS section did not split into whole entries")
        self.vias = self.via_layers(text)

    @staticmethod
    def via_layers(text):
        vias = {}
        section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
        if section:
            for entry in re.finditer(r"-\s+(\S+)(.*?);", section.group(1), re.S):
                found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry.group(2))
                names = set(found.groups()) if found else set(re.findall(r"\+ RECT (\S+)", entry.group(2)))
                vias[entry.group(1)] = names
        return vias

    def text(self, nets=None):
        nets = nets or self.nets
        return self.before + "".join(nets[name].text for name in self.order) + self.after


def lef_via_layers(paths):
    vias = {}
    for path in paths:
        for entry in re.finditer(r"^\s*VIA (\S+).*?^\s*END \1\b", read_text(path), re.M | re.S):
            vias[entry.group(1)] = set(re.findall(r"^\s*LAYER (\S+)", entry.group(), re.M))
    return vias


def read_net_list(path):
    with open(path) as handle:
        names = [line.strip() for line in handle]
    names = [name for name in names if name and not name.startswith("#")]
    if not names:
        raise SystemExit(f"{path}: no edited net")
    return names


def layer_order(name):
    return (name[0] != "M", int(re.sub(r"\D", "", name) or 0), name)


def net_layers(layout, net, lef_vias):
    layers, vias = net.routed_layers()
    for via in vias:
        found = layout.vias.get(via, lef_vias.get(via))
        if found is None:
            raise SystemExit(f"{layout.path}: via {via} of net {net.name} is in no VIAS section or LEF")
        layers |= found
    return sorted(layers, key=layer_order)


def compare(before, after, edited, lines):
    """Faults of the layout after against before: anything that differs outside the edited nets' wiring"""
    faults = []
    if before.before != after.before:
        faults.append("the text before the NETS section differs")
    if before.after != after.after:
        faults.append("the text after the NETS section differs")
    if before.order != after.order:
        missing = sorted(set(before.order) - set(after.order))
        added = sorted(set(after.order) - set(before.order))
        faults.append(f"the nets differ or are in another order: {len(missing)} missing {missing[:5]},"
                      f" {len(added)} added {added[:5]}")
    changed_wiring, changed_pins = [], []
    for name in before.order:
        if name not in after.nets:
            continue
        old, new = before.nets[name], after.nets[name]
        if old.wiring != new.wiring:
            changed_wiring.append(name)
        if old.head + old.tail != new.head + new.tail:
            changed_pins.append(name)
    for name in changed_wiring:
        if name not in edited:
            faults.append(f"net {name} is not in the edit list and its wiring differs")
    for name in changed_pins:
        if name not in edited:
            faults.append(f"net {name} is not in the edit list and its connections differ")
    for name in edited:
        if name not in after.nets:
            faults.append(f"edited net {name} is missing")
        elif not after.nets[name].wiring.strip():
            faults.append(f"edited net {name} has no wiring")
    lines.append(f"Compared {after.path} with {before.path}: {len(before.order)} nets")
    lines.append(f"  nets with changed wiring: {' '.join([str(len(changed_wiring)), *changed_wiring])}")
    lines.append(f"  nets with changed connections: {' '.join([str(len(changed_pins)), *changed_pins])}")
    unchanged = len([name for name in before.order if name not in edited and name not in changed_wiring])
    lines.append(f"  nets outside the edit list with identical wiring: {unchanged}"
                 f" of {len([name for name in before.order if name not in edited])}")
    return faults


def count_violations(path):
    try:
        text = read_text(path)
    except OSError as error:
        raise SystemExit(f"no router violation report: {error}")
    return len(re.findall(r"^\s*violation type:", text, re.M))


def finish(lines, faults, report):
    lines += [f"FAIL: {fault}" for fault in faults[:50]]
    if len(faults) > 50:
        lines.append(f"FAIL: {len(faults) - 50} faults more")
    lines.append("FAIL" if faults else "PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if report:
        with open(report, "w") as handle:
            handle.write(text)
    sys.exit(1 if faults else 0)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
splice = commands.add_parser("splice", help="put the routed wiring of the edited nets into the edited DEF")
splice.add_argument("--edited", required=True, help="the edited DEF, whose other wiring is kept")
splice.add_argument("--routed", required=True, help="DEF of the session that routed the edited nets")
splice.add_argument("--nets", required=True, help="the edited nets, one a line")
splice.add_argument("--out", required=True)
splice.add_argument("--lef", action="append", required=True, help="LEF that defines the vias, such as the tech LEF")
splice.add_argument("--drc", required=True, help="the router's violation report")
splice.add_argument("--report")
check = commands.add_parser("compare", help="check that only the edited nets' wiring differs")
check.add_argument("--before", required=True)
check.add_argument("--after", required=True)
check.add_argument("--nets", required=True)
check.add_argument("--lef", action="append", required=True, help="LEF that defines the vias")
check.add_argument("--report")
args = parser.parse_args()

edited_names = read_net_list(args.nets)
edited = set(edited_names)
lef_vias = lef_via_layers(args.lef)
lines, faults = [], []

if args.command == "splice":
    # Splice the routed wiring into the edited nets
    print(f"Reading {args.edited} and {args.routed}", flush=True)
    violations = count_violations(args.drc)
    layout = Def(args.edited)
    routed = Def(args.routed)
    nets = dict(layout.nets)
    for name in edited_names:
        if name not in layout.nets or name not in routed.nets:
            faults.append(f"edited net {name} is missing from {args.edited if name not in layout.nets else args.routed}")
            continue
        if layout.nets[name].pins != routed.nets[name].pins:
            faults.append(f"edited net {name} has other connections in {args.routed}")
        nets[name] = Net(layout.nets[name].spliced(routed.nets[name].wiring))
    if faults:
        finish(lines, faults, args.report)
    with open(args.out, "w", encoding="latin-1", newline="") as handle:
        handle.write(layout.text(nets))
    print(f"Wrote {args.out}", flush=True)

    # Report the layers of the new wiring and the router's count
    spliced = Def(args.out)
    lines.append(f"Edited nets of {args.out}, with the layers of their new wiring")
    for name in edited_names:
        lines.append(f"  {name:24} {' '.join(net_layers(spliced, spliced.nets[name], lef_vias))}")
    every = {layer for name in edited_names for layer in net_layers(spliced, spliced.nets[name], lef_vias)}
    lines.append(f"  all edited nets          {' '.join(sorted(every, key=layer_order))}")
    lines.append(f"Router violations: {violations} ({args.drc})")
    if violations:
        faults.append(f"the router left {violations} violations")
    faults += compare(layout, spliced, edited, lines)
else:
    # Compare two layouts outside the edited nets' wiring
    before = Def(args.before)
    after = Def(args.after)
    faults += compare(before, after, edited, lines)
    lines.append("Layers of the edited nets' wiring")
    for name in edited_names:
        if name in after.nets:
            lines.append(f"  {name:24} {' '.join(net_layers(after, after.nets[name], lef_vias))}")

finish(lines, faults, args.report)
