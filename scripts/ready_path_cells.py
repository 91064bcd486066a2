#!/usr/bin/env python3
"""Cells on the commit ready nets between the top's ports and the partitions' pins

Reads the final netlists of one grade. At the top, follows each
commit<p>_ready port through the cells that it drives, output to output, up
to u_partition<p>'s commit_ready pin, and lists every cell on the way. In the
partition, lists the cells on the commit_ready port's net and on its input
buffer's output net. Fails on a hold cell (HB*) on any of them, or when a
port does not reach its pin.

usage: ready_path_cells.py [BUILD] [--top-netlist FILE] [--partition-netlist FILE]
  BUILD                build or build/1ghz (default build)
  --top-netlist        the top's netlist in place of BUILD's, such as a bad
                       input from tests/cases
  --partition-netlist  the partition's netlist in place of BUILD's, likewise
"""

import collections
import pathlib
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(message):
    print(f"ready-path: FAIL: {message}")
    sys.exit(1)


def read_netlist(path, module):
    """{instance: (cell, {pin: net})} of one module"""
    if not path.exists():
        fail(f"no netlist {path}")
    text = path.read_text()
    start = text.find(f"module {module}")
    if start < 0:
        fail(f"no module {module} in {path}")
    body = text[start:text.find("endmodule", start)]
    cells = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cells[name.strip()] = (cell, {pin: net.strip() for pin, net in CONNECTION.findall(pins)})
    if not cells:
        fail(f"no cell read from {path}")
    return cells


def loads(cells):
    """{net: [(instance, pin)]} of input pins"""
    found = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                found[net].append((name, pin))
    return found


arguments = sys.argv[1:]
if "--help" in arguments or "-h" in arguments:
    print(__doc__)
    sys.exit(0)
netlists = {}
for option in ("--top-netlist", "--partition-netlist"):
    if option in arguments:
        at = arguments.index(option)
        if at + 1 >= len(arguments):
            fail(f"{option} needs a file")
        netlists[option] = pathlib.Path(arguments[at + 1])
        del arguments[at:at + 2]
if len(arguments) > 1 or any(argument.startswith("-") for argument in arguments):
    fail(f"unknown arguments {' '.join(arguments)}")
build = pathlib.Path(arguments[0] if arguments else "build")
failures = []

top = read_netlist(netlists.get("--top-netlist", build / "riesa_tss" / "final" / "riesa_tss.v"), "riesa_tss")
top_loads = loads(top)
drivers = {}
for name, (cell, pins) in top.items():
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers[net] = name
for index in range(4):
    port, target = f"commit{index}_ready", f"u_partition{index}"
    # Nets that the port reaches through logic, stopping at registers and blocks
    frontier, reach = [port], set()
    while frontier:
        net = frontier.pop()
        if net in reach:
            continue
        reach.add(net)
        for name, pin in top_loads.get(net, []):
            cell, pins = top[name]
            if cell == "tss_partition" or cell.startswith(("SDF", "DFF", "DLL", "DHL", "ICG")):
                continue
            frontier.extend(net_out for pin_out, net_out in pins.items() if pin_out in OUTPUT_PINS)
    # Back from the partition's pin, through the cells whose inputs the port reaches
    pin_net = top[target][1].get("commit_ready")
    if pin_net not in reach:
        failures.append(f"{port} does not reach {target}/commit_ready")
        continue
    chain, backward = [], [pin_net]
    while backward:
        net = backward.pop()
        name = drivers.get(net)
        if name is None or net == port:
            continue
        cell, pins = top[name]
        chain.append(f"{name} ({cell})")
        if cell.startswith("HB"):
            failures.append(f"hold cell {name} ({cell}) between {port} and {target}/commit_ready")
        backward.extend(net_in for pin_in, net_in in pins.items() if pin_in not in OUTPUT_PINS and net_in in reach)
    print(f"top {port} -> {target}/commit_ready: {', '.join(reversed(chain))}")

partition = read_netlist(netlists.get("--partition-netlist", build / "tss_partition" / "final" / "tss_partition.v"),
                         "tss_partition")
partition_loads = loads(partition)
first = partition_loads.get("commit_ready", [])
if not first:
    fail("the partition's commit_ready drives nothing")
names = []
for name, pin in first:
    cell, pins = partition[name]
    names.append(f"{name} ({cell})")
    if cell.startswith("HB"):
        failures.append(f"hold cell {name} on the partition's commit_ready net")
    if cell.startswith("BUF"):
        after = [partition[load][0] for load, load_pin in partition_loads.get(pins.get("Y", ""), [])]
        names.append(f"its net drives {len(after)} pins")
        for load, load_pin in partition_loads.get(pins.get("Y", ""), []):
            if partition[load][0].startswith("HB"):
                failures.append(f"hold cell {load} on the input buffer's net")
print("partition commit_ready: " + "; ".join(names))

if failures:
    for failure in failures:
        print(f"ready-path: FAIL: {failure}")
    sys.exit(1)
print("ready-path: PASSED: no hold cell between the commit ready ports and the partitions' pins")
