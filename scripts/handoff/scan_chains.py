#!/usr/bin/env python3
"""Scan chains of the hand-off netlists, traced flop to flop"""

import argparse
import json
import pathlib
import re
import sys

TAG = "handoff: riesa_tss"

# Cells by role, by master name
SCAN_FLOP = re.compile(r"^SDF([HL])")
LOCKUP = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
INVERTING = re.compile(r"^(INV|NAND|NOR|AOI|OAI|XNOR)")

# Steps through buffers that a probe of a gate input may take back to a chain cell
PROBE_STEPS = 16

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--top", required=True, help="the top's hand-off netlist")
parser.add_argument("--partition", required=True, help="the partition's hand-off netlist")
parser.add_argument("--partition-master", default="tss_partition")
parser.add_argument("--lefs", nargs="+", required=True, help="abstracts that give each cell's pin directions")
parser.add_argument("--shift-sdc", nargs="+", required=True, help="the shift mode's hand-off constraints")
parser.add_argument("--chains", type=int, required=True, help="chains at the top's ports")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


class ChainError(Exception):
    """A chain that can't be traced"""


def say(text):
    print(f"{TAG}: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    pathlib.Path(arguments.out).unlink(missing_ok=True)
    sys.exit(1)


def pin_directions(paths):
    """{master: {pin: direction}} from LEF abstracts"""
    directions = {}
    for path in paths:
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", pathlib.Path(path).read_text(), re.S | re.M):
            pins = directions.setdefault(macro, {})
            for pin, direction in re.findall(r"^\s*PIN (\S+)\s.*?DIRECTION (\w+)", body, re.S | re.M):
                pins[pin] = direction
    return directions


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Netlist:
    """A flat structural netlist: ports, instances and the nets between them"""

    def __init__(self, path, directions):
        self.path = path
        text = re.sub(r"//.*", "", pathlib.Path(path).read_text())
        tokens = [next(group for group in match.groups() if group is not None) for match in TOKEN.finditer(text)]
        self.ports = {}
        self.masters = {}
        self.connections = {}
        self.driver = {}
        self.loads = {}
        statements, current = [], []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            if statement and statement[0] in ("input", "output", "inout"):
                self.declare(statement)
            elif len(statement) > 2 and statement[2] == "(" and statement[0] not in ("module", "wire"):
                self.instance(statement, directions)

    def declare(self, statement):
        direction, rest = statement[0], statement[1:]
        bits = [None]
        if rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            step = -1 if high >= low else 1
            bits = list(range(high, low + step, step))
            rest = rest[5:]
        for name in (token for token in rest if token != ","):
            for bit in bits:
                port = name if bit is None else f"{name}[{bit}]"
                self.ports[port] = direction
                if direction == "input":
                    self.driver[port] = ("port", port)
                else:
                    self.loads.setdefault(port, []).append(("port", port))

    def instance(self, statement, directions):
        master, name = statement[0], statement[1]
        if master not in directions:
            raise ChainError(f"{self.path}: no abstract gives the pins of {master}")
        pins = directions[master]
        self.masters[name] = master
        connections = self.connections.setdefault(name, {})
        index = 3
        while index < len(statement):
            if statement[index] != ".":
                index += 1
                continue
            pin = statement[index + 1]
            depth, end = 0, index + 2
            while True:
                depth += {"(": 1, ")": -1}.get(statement[end], 0)
                if depth == 0:
                    break
                end += 1
            nets = [token for token in statement[index + 3:end] if token not in "{},"]
            if len(nets) == 1 and pin in pins:
                bits = {pin: nets[0]}
            else:
                width = len(nets)
                bits = {f"{pin}[{width - 1 - position}]": net for position, net in enumerate(nets)}
            for bit, net in bits.items():
                if bit not in pins:
                    raise ChainError(f"{self.path}: {master} has no pin {bit} ({name})")
                connections[bit] = net
                if pins[bit] == "OUTPUT":
                    self.driver[net] = (name, bit)
                else:
                    self.loads.setdefault(net, []).append((name, bit))
            index = end

    def inputs(self, name, directions):
        pins = directions[self.masters[name]]
        return [net for pin, net in self.connections[name].items() if pins[pin] == "INPUT"]


def chain_source(netlist, net, partition_master):
    """Whether a net is driven by a cell or port that a chain passes"""
    kind, pin = netlist.driver.get(net, (None, None))
    if kind == "port":
        return pin.startswith("scan_in[")
    if kind is None:
        return False
    master = netlist.masters[kind]
    return (SCAN_FLOP.match(master) and pin == "QN") or (LOCKUP.match(master) and pin == "Q") \
        or (master == partition_master and pin.startswith("scan_out["))


def through_gate(netlist, name, directions, partition_master):
    """The input of a gate on a chain that a chain cell drives"""
    found = []
    for start in netlist.inputs(name, directions):
        net = start
        for _ in range(PROBE_STEPS):
            if chain_source(netlist, net, partition_master):
                found.append(start)
                break
            kind, _pin = netlist.driver.get(net, (None, None))
            if kind in (None, "port"):
                break
            inputs = netlist.inputs(kind, directions)
            if len(inputs) != 1:
                break
            net = inputs[0]
    if len(found) != 1:
        raise ChainError(f"{netlist.path}: {name} ({netlist.masters[name]}) has {len(found)} inputs on a chain")
    return found[0]


def trace_chain(netlist, scan_out, directions, partition_master):
    """Cells of the chain that ends at a scan output, from its scan input on"""
    elements, inverting, net = [], 0, scan_out
    seen = set()
    while True:
        if net in seen:
            raise ChainError(f"{netlist.path}: the chain into {scan_out} loops at {net}")
        seen.add(net)
        kind, pin = netlist.driver.get(net, (None, None))
        if kind is None:
            raise ChainError(f"{netlist.path}: nothing drives {net} on the chain into {scan_out}")
        if kind == "port":
            if not pin.startswith("scan_in["):
                raise ChainError(f"{netlist.path}: the chain into {scan_out} starts at {pin}")
            elements.reverse()
            return pin, elements, inverting % 2 == 1
        master = netlist.masters[kind]
        if SCAN_FLOP.match(master):
            elements.append(("flop", kind))
            inverting += pin == "QN"
            net = netlist.connections[kind]["SI"]
        elif LOCKUP.match(master):
            elements.append(("lockup", kind))
            net = netlist.connections[kind]["D"]
        elif master == partition_master:
            bit = re.match(r"scan_out\[(\d+)\]", pin)
            if not bit:
                raise ChainError(f"{netlist.path}: the chain into {scan_out} passes {kind} pin {pin}")
            elements.append(("partition", kind, int(bit.group(1))))
            net = netlist.connections[kind][f"scan_in[{bit.group(1)}]"]
        else:
            inverting += bool(INVERTING.match(master))
            inputs = netlist.inputs(kind, directions)
            net = inputs[0] if len(inputs) == 1 else through_gate(netlist, kind, directions, partition_master)


def clock_root(netlist, net, directions, roots):
    """The port or partition pin from which a clock net comes, through buffers and clock gates"""
    path = []
    while net not in roots:
        path.append(net)
        kind, pin = netlist.driver.get(net, (None, None))
        if kind is None:
            raise ChainError(f"{netlist.path}: nothing drives the clock net {net}")
        if kind == "port":
            roots[net] = pin
            break
        master = netlist.masters[kind]
        if CLOCK_GATE.match(master):
            net = netlist.connections[kind]["CLK"]
            continue
        inputs = netlist.inputs(kind, directions)
        if len(inputs) != 1:
            raise ChainError(f"{netlist.path}: the clock net {net} comes from {kind} ({master})")
        net = inputs[0]
    for step in path:
        roots[step] = roots[net]
    return roots[net]


def enable_sources(netlist, net, directions):
    """Ports and registers that drive a net through gates, such as a scan enable tree"""
    found, waiting, seen = set(), [net], set()
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        kind, pin = netlist.driver.get(net, (None, None))
        if kind is None:
            found.add(f"undriven {net}")
        elif kind == "port":
            found.add(pin)
        elif SCAN_FLOP.match(netlist.masters[kind]) or LOCKUP.match(netlist.masters[kind]):
            found.add(f"register {kind}")
        else:
            waiting += netlist.inputs(kind, directions)
    return found


def describe(netlist, elements, directions, roots):
    """Flops, their clock domains in chain order, edges and lockup latches"""
    segments, lockups, edges, previous = [], [], set(), None
    for element in elements:
        if element[0] == "partition":
            continue
        name = element[1]
        clock = clock_root(netlist, netlist.connections[name]["CLK"], directions, roots)
        if element[0] == "lockup":
            lockups.append({"latch": name, "clock": clock})
            previous = None
            continue
        edges.add("rise" if SCAN_FLOP.match(netlist.masters[name]).group(1) == "H" else "fall")
        if previous is not None and previous != clock:
            raise ChainError(f"{netlist.path}: the chain passes from {previous} to {clock} flops "
                             f"at {name} with no lockup latch")
        if segments and segments[-1]["clock"] == clock:
            segments[-1]["flops"] += 1
        else:
            segments.append({"clock": clock, "flops": 1})
        previous = clock
    return segments, lockups, edges


try:
    directions = pin_directions(arguments.lefs)
    top = Netlist(arguments.top, directions)
    partition = Netlist(arguments.partition, directions)
except (ChainError, OSError) as error:
    fail(str(error))

# Shift constants from the shift mode's constraints
constants = {}
for path in arguments.shift_sdc:
    for value, port in re.findall(r"^set_case_analysis (\S+) \[get_ports \{?([\w\[\]]+)\}?\]",
                                  pathlib.Path(path).read_text(), re.M):
        if constants.get(port, value) != value:
            fail(f"{path} holds {port} at {value}, another shift constraint at {constants[port]}")
        constants[port] = value
if not constants:
    fail(f"no set_case_analysis in {arguments.shift_sdc}")

try:
    # The partition's own chains, with the clock roots inside it
    partition_roots = {}
    partition_chains = {}
    partition_flops = sum(1 for master in partition.masters.values() if SCAN_FLOP.match(master))
    for port in sorted((port for port in partition.ports if port.startswith("scan_out[")), key=len):
        scan_in, elements, inverting = trace_chain(partition, port, directions, arguments.partition_master)
        segments, lockups, edges = describe(partition, elements, directions, partition_roots)
        index = int(port[len("scan_out["):-1])
        if scan_in != f"scan_in[{index}]":
            raise ChainError(f"{arguments.partition}: {port} is reached from {scan_in}")
        partition_chains[index] = {"segments": segments, "lockups": lockups, "edges": edges,
                                   "flops": sum(segment["flops"] for segment in segments), "inverting": inverting}
    traced = sum(chain["flops"] for chain in partition_chains.values())
    if traced != partition_flops:
        raise ChainError(f"{arguments.partition}: its chains hold {traced} flops, it has {partition_flops}")
    say(f"{arguments.partition}: {len(partition_chains)} chains, "
        f"{[partition_chains[index]['flops'] for index in sorted(partition_chains)]} flops, all {partition_flops}")

    # The top's chains, each partition chain counted where the top passes it
    top_roots = {}
    top_flops = sum(1 for master in top.masters.values() if SCAN_FLOP.match(master))
    own_traced, partition_uses, chains = 0, set(), []
    for index in range(arguments.chains):
        port = f"scan_out[{index}]"
        if port not in top.ports:
            raise ChainError(f"{arguments.top} has no port {port}")
        scan_in, elements, inverting = trace_chain(top, port, directions, arguments.partition_master)
        if scan_in != f"scan_in[{index}]":
            raise ChainError(f"{arguments.top}: {port} is reached from {scan_in}")
        segments, lockups, edges = describe(top, elements, directions, top_roots)
        own_traced += sum(segment["flops"] for segment in segments)
        passed = []
        for element in elements:
            if element[0] != "partition":
                continue
            _, instance, bit = element
            inner = partition_chains[bit]
            clock = clock_root(top, top.connections[instance]["clk"], directions, top_roots)
            segments.append({"clock": clock, "flops": inner["flops"], "inside": f"{instance} chain {bit}"})
            lockups += inner["lockups"]
            edges |= inner["edges"]
            inverting ^= inner["inverting"]
            partition_uses.add((instance, bit))
            passed.append(f"{instance} chain {bit}")
        if len(edges) > 1:
            raise ChainError(f"chain {index} mixes clock edges")
        chains.append({"chain": index, "scan_in": scan_in, "scan_out": port,
                       "length": sum(segment["flops"] for segment in segments),
                       "clock_domains": segments, "lockup_latches": lockups, "edge": sorted(edges)[0],
                       "partition_chains": passed, "inverting": inverting})
    if own_traced != top_flops:
        raise ChainError(f"{arguments.top}: its chains hold {own_traced} of its flops, it has {top_flops}")
    instances = sorted(name for name, master in top.masters.items() if master == arguments.partition_master)
    expected = {(instance, bit) for instance in instances for bit in partition_chains}
    if partition_uses != expected:
        raise ChainError(f"partition chains passed: {sorted(partition_uses)}, expected {sorted(expected)}")

    # Every scan enable comes from the scan_en port, and every clock gate's test enable from scan_en or test_mode
    for netlist in (top, partition):
        for name, master in netlist.masters.items():
            if not (SCAN_FLOP.match(master) or CLOCK_GATE.match(master)):
                continue
            sources = enable_sources(netlist, netlist.connections[name]["SE"], directions)
            allowed = {"scan_en"} if SCAN_FLOP.match(master) else {"scan_en", "test_mode"}
            if not sources or not sources <= allowed:
                raise ChainError(f"{netlist.path}: {name} takes its scan enable from {sorted(sources)}")
except ChainError as error:
    fail(str(error))

report = {"shift_constants": constants,
          "note": "length counts scan flops; lockup latches add no shift cycle; an inverting chain gives its "
                  "scan input back inverted",
          "chains": chains}
pathlib.Path(arguments.out).write_text(json.dumps(report, indent=2) + "\n")
for chain in chains:
    domains = ", ".join(f"{segment['clock']} {segment['flops']}" for segment in chain["clock_domains"])
    latches = ", ".join(latch["latch"] for latch in chain["lockup_latches"]) or "none"
    say(f"chain {chain['chain']:2}: {chain['scan_in']} to {chain['scan_out']}, {chain['length']} flops ({domains}), "
        f"lockup latches {latches}{', inverting' if chain['inverting'] else ''}")
say(f"{len(chains)} chains, {top_flops} top flops and {len(instances)} x {partition_flops} partition flops, "
    f"shift with {', '.join(f'{port} = {value}' for port, value in sorted(constants.items()))}; wrote {arguments.out}")
