#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from each scan output back to its scan input."""

import argparse
import re
import sys
from collections import Counter


class TraceError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(
    r"""\s*(?:
        (?P<comment>/\*.*?\*/)
      | (?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{
      | (?P<complex>\w+)\s*\([^)]*\)\s*;?
      | (?P<attribute>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;
      | (?P<close>\})
      | (?P<continuation>\\\n)
      | (?P<other>\S)
    )""",
    re.VERBOSE | re.DOTALL,
)


def read_liberty(path, cells):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise TraceError(f"can't read {path}: {error}")

    stack = []
    cell = None
    found = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("group"):
            kind = match.group("group")
            name = match.group("group_args").strip().strip('"')
            parent = stack[-1][0] if stack else None
            pin = None
            if kind == "cell":
                cell = {"pins": {}, "flop": False, "clock_gate": False}
                cells[name] = cell
                found += 1
            elif kind in ("pin", "bus") and parent in ("cell", "bus") and cell is not None:
                # the bits of a bus, pin(name[31:0]), take the direction of the bus
                base = re.sub(r"\[.*", "", name)
                pin = cell["pins"].setdefault(base, {"direction": None, "function": None})
            elif kind in ("ff", "ff_bank") and parent == "cell" and cell is not None:
                cell["flop"] = True
            stack.append((kind, pin))
        elif match.group("attribute"):
            if not stack:
                continue
            key = match.group("attribute")
            value = match.group("value").strip().strip('"')
            kind, pin = stack[-1]
            if pin is not None and key in ("direction", "function"):
                pin[key] = value
            elif kind == "cell" and key == "clock_gating_integrated_cell":
                cell["clock_gate"] = True
        elif match.group("other"):
            line = text.count("\n", 0, match.start()) + 1
            raise TraceError(f"{path}:{line}: can't read {match.group('other')!r}")
        elif match.group("close"):
            if not stack:
                raise TraceError(f"{path}: unbalanced braces")
            if stack.pop()[0] == "cell":
                cell = None
    if stack:
        raise TraceError(f"{path}: file ends inside a group")
    if not found:
        raise TraceError(f"{path}: no cell found")


def cell_kind(cell):
    """(kind, input pin, inverting) of a cell that a chain may pass."""
    pins = cell["pins"]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    if cell["flop"] and "SCD" in pins and "SCE" in pins:
        return "scan_flop", "SCD", False
    if len(inputs) == 1 and len(outputs) == 1:
        function = (pins[outputs[0]]["function"] or "").replace(" ", "").strip("()")
        if function == inputs[0]:
            return "buffer", inputs[0], False
        if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            return "buffer", inputs[0], True
    return "other", None, False


# netlist

NETLIST_TOKEN = re.compile(
    r"""(?P<escaped>\\\S+)
      | (?P<comment>//[^\n]*|/\*.*?\*/)
      | (?P<name>[A-Za-z_][\w$]*)
      | (?P<based>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
      | (?P<number>\d+)
      | (?P<space>\s+)
      | (?P<punct>[()\[\]{},.;:=#])
      | (?P<other>.)""",
    re.VERBOSE | re.DOTALL,
)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}


def tokenize(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise TraceError(f"can't read {path}: {error}")
    tokens = []
    for match in NETLIST_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise TraceError(f"{path}:{line}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value, match.start()))
    return text, tokens


class Parser:
    def __init__(self, path):
        self.path = path
        self.text, self.tokens = tokenize(path)
        self.position = 0

    def error(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, offset) + 1
        return TraceError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][:2]
        return None, None

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise self.error("unexpected end of file")
        if expected is not None and value != expected and kind != expected:
            raise self.error(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def bits(self, netlist, name):
        if name in netlist.ranges:
            msb, lsb = netlist.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self, netlist):
        """A connection as a list of bits, most significant first; None for a constant bit."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(netlist))
                if self.peek()[1] == "}":
                    self.take("}")
                    return bits
                self.take(",")
        if kind == "based":
            self.take()
            width = value.split("'")[0].strip()
            return [None] * (int(width) if width else 1)
        if kind == "number":
            self.take()
            return [None]
        if kind == "name":
            name = self.take()
            if self.peek()[1] != "[":
                return self.bits(netlist, name)
            self.take("[")
            first = int(self.take("number"))
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take("number"))
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        if value == ")":
            return []
        raise self.error(f"can't read the connection {value!r}")

    def declaration(self, netlist, kind):
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take("number"))
            self.take(":")
            lsb = int(self.take("number"))
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take("name")
            if bounds:
                netlist.ranges[name] = bounds
            if kind != "wire":
                for bit in self.bits(netlist, name):
                    netlist.ports[bit] = kind
            if self.take() == ";":
                return

    def instance(self, netlist, cell):
        if self.peek()[1] == "#":
            raise self.error(f"parameters on a {cell} instance are not read")
        name = self.take("name")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take("name")
            self.take("(")
            pins[pin] = self.expression(netlist)
            self.take(")")
            if self.peek()[1] != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in netlist.instances:
            raise self.error(f"instance {name} appears twice")
        netlist.instances[name] = (cell, pins)

    def parse(self):
        netlist = Netlist()
        while self.peek()[0] is not None:
            word = self.take("name")
            if word == "module":
                if netlist.module is not None:
                    raise self.error("more than one module, the netlist must be flat")
                netlist.module = self.take("name")
                while self.take() != ";":
                    pass
            elif word in ("input", "output", "inout", "wire"):
                self.declaration(netlist, word)
            elif word == "assign":
                left = self.expression(netlist)
                self.take("=")
                right = self.expression(netlist)
                self.take(";")
                if len(left) != len(right):
                    raise self.error("assign of unequal widths")
                for target, source in zip(left, right):
                    netlist.aliases[target] = source
            elif word == "endmodule":
                continue
            else:
                self.instance(netlist, word)
        if netlist.module is None:
            raise TraceError(f"{self.path}: no module found")
        return netlist


# tracing

def drivers(netlist, cells):
    """Net to (instance, pin) of its single driver."""
    driven = {}
    missing = set()
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            # taps and fill have no timing view, and they connect nothing
            if any(bit is not None for bits in pins.values() for bit in bits):
                missing.add(cell_name)
            continue
        for pin, bits in pins.items():
            if pin not in cell["pins"]:
                raise TraceError(f"{instance}: {cell_name} has no pin {pin}")
            if cell["pins"][pin]["direction"] not in ("output", "inout"):
                continue
            for index, bit in enumerate(bits):
                if bit is None:
                    continue
                if bit in driven:
                    raise TraceError(f"net {bit} has two drivers, {driven[bit][0]} and {instance}")
                driven[bit] = (instance, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]")
    if missing:
        raise TraceError(f"no Liberty cell for {', '.join(sorted(missing))}")
    return driven


def resolve(netlist, net):
    seen = set()
    while net in netlist.aliases:
        if net in seen:
            raise TraceError(f"assign loop at {net}")
        seen.add(net)
        net = netlist.aliases[net]
    return net


def clock_root(netlist, cells, driven, instance):
    """The port or cell that starts the clock of a flip-flop, seen through buffers and clock gates."""
    clock = netlist.instances[instance][1].get("CLK", [None])
    if len(clock) != 1 or clock[0] is None:
        return "no clock"
    net = resolve(netlist, clock[0])
    for _ in range(64):
        if netlist.ports.get(net) == "input":
            return net
        if net not in driven:
            return "undriven"
        driver, _ = driven[net]
        cell_name, pins = netlist.instances[driver]
        cell = cells[cell_name]
        kind, in_pin, _ = cell_kind(cell)
        if cell["clock_gate"]:
            in_pin = "CLK"
        elif kind != "buffer":
            return driver
        net = resolve(netlist, pins[in_pin][0])
    return "deep"


def trace(netlist, cells, driven, chain):
    scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
    if netlist.ports.get(scan_out) != "output" or netlist.ports.get(scan_in) != "input":
        raise TraceError(f"chain {chain}: no {scan_in} input or {scan_out} output port")
    flops = []
    buffers = 0
    inverted = False
    seen = set()
    net = resolve(netlist, scan_out)
    while net != scan_in:
        if net is None:
            raise TraceError(f"chain {chain}: reaches a constant after {len(flops)} flops")
        if net in seen:
            raise TraceError(f"chain {chain}: loops at net {net}")
        seen.add(net)
        if net not in driven:
            origin = "port" if netlist.ports.get(net) == "input" else "net"
            raise TraceError(f"chain {chain}: reaches {origin} {net} with no driver after {len(flops)} flops")
        instance, pin = driven[net]
        cell_name, pins = netlist.instances[instance]
        cell = cells[cell_name]
        kind, in_pin, invert = cell_kind(cell)
        if kind == "scan_flop":
            function = cell["pins"][pin]["function"] or ""
            if function not in ("IQ", "IQ_N", "IQN"):
                raise TraceError(f"chain {chain}: {instance} drives the chain from {pin}, which is no flop output")
            inverted ^= function != "IQ"
            flops.append(instance)
        elif kind == "buffer":
            buffers += 1
            inverted ^= invert
        else:
            raise TraceError(f"chain {chain}: can't pass {instance} ({cell_name}) after {len(flops)} flops")
        if in_pin not in pins or len(pins[in_pin]) != 1:
            raise TraceError(f"chain {chain}: {instance} has no single {in_pin} connection")
        net = resolve(netlist, pins[in_pin][0])
    flops.reverse()
    return flops, buffers, inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, once for each")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="write the chain lengths and polarities here for the testbench")
    parser.add_argument("--list", help="write every chain's flops here, scan input first")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        netlist = Parser(args.netlist).parse()
        driven = drivers(netlist, cells)
    except TraceError as error:
        print(f"scan chains: FAIL {error}")
        return 1
    kinds = {name: cell_kind(cell)[0] for name, cell in cells.items()}
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if kinds.get(cell) == "scan_flop"}

    # each chain from its scan output back to its scan input
    failures = []
    plusargs = [f"+chains={args.chains}"]
    listing = []
    on_chain = Counter()
    for chain in range(args.chains):
        try:
            flops, buffers, inverted = trace(netlist, cells, driven, chain)
        except TraceError as error:
            print(f"chain {chain}: FAIL {error}")
            failures.append(f"chain {chain} not traced")
            continue
        on_chain.update(flops)
        roots = [clock_root(netlist, cells, driven, flop) for flop in flops]
        crossings = sum(1 for before, after in zip(roots, roots[1:]) if before != after)
        counts = ", ".join(f"{root} {count}" for root, count in Counter(roots).most_common())
        polarity = "inverting" if inverted else "non-inverting"
        print(f"chain {chain}: {len(flops)} flops, {buffers} buffers, {polarity}, "
              f"{crossings} clock changes ({counts})")
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={int(inverted)}"]
        listing += [f"{chain} {position} {flop} {root}" for position, (flop, root) in enumerate(zip(flops, roots))]

    # every scan flop on exactly one chain
    traced = not failures
    if not scan_flops:
        failures.append("the netlist holds no scan flip-flop")
    twice = sorted(flop for flop, count in on_chain.items() if count > 1)
    if twice:
        failures.append(f"{len(twice)} flops on two chains ({', '.join(twice[:5])})")
    loose = sorted(scan_flops - set(on_chain))
    if loose and traced:
        failures.append(f"{len(loose)} scan flops on no chain ({', '.join(loose[:5])})")
    if failures:
        print(f"scan chains: FAIL {'; '.join(failures)}")
        return 1
    print(f"scan chains: PASS, {len(scan_flops)} scan flops, each on exactly one of {args.chains} chains")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(plusargs) + "\n")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("\n".join(listing) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
