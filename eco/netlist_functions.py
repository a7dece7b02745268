#!/usr/bin/env python3
"""Functional comparison of flat gate netlists by bit-parallel random simulation.

    netlist_functions.py diff LIBERTY OLD.v NEW.v
        lists the registers and outputs whose next-state or output function differs between the two
        netlists, with register outputs, inputs and SRAM outputs taken as shared free variables by name

A difference is proved by its counterexample. An equal signature over the patterns is evidence only; the
sign-off's equivalence checks prove the final netlist.
"""
import random
import re
import sys

PATTERNS = 1 << 14


def liberty_cells(path):
    """Output functions of the combinational cells, and the names of the sequential ones."""
    text = open(path).read()
    functions = {}
    sequential = set()
    for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
                if depth == 0:
                    break
        body = text[match.end():index]
        name = match.group(1)
        if re.search(r'^\s*(ff|latch|statetable)\s*\(', body, re.M) or 'clock_gating_integrated_cell' in body:
            sequential.add(name)
            continue
        outputs = {}
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)', chunk)
            function = re.search(r'function\s*:\s*"([^"]*)"', chunk[:chunk.find('timing') if 'timing' in chunk else None])
            if direction and direction.group(1) == 'output' and function:
                outputs[pin.group(1)] = function.group(1)
        functions[name] = outputs
    return functions, sequential


def expression(function):
    """A Liberty function as a Python expression over masked integers."""
    text = function.replace('!', ' ~').replace('*', '&').replace('+', '|')
    text = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', text)
    text = re.sub(r'\b1\b', 'M', re.sub(r'\b0\b', '0', text))
    return compile(f'({text}) & M', function, 'eval')


def parse_netlist(path):
    text = open(path).read()
    module = re.search(r'\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    body = module.group(3)
    ports = {}
    for kind, width, names in re.findall(r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = kind
            else:
                ports[name] = kind
    assigns = re.findall(r'^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*([^;]+);', body, re.M)
    instances = []
    for cell, name, pins in re.findall(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', body, re.M | re.S):
        if cell in ('input', 'output', 'wire', 'assign', 'module'):
            continue
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', pins):
            if net:
                connections[pin] = normal(net)
        instances.append((cell, normal(name), connections))
    return ports, [(normal(a), normal(b)) for a, b in assigns], instances


def normal(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:].strip()
    return re.sub(r'\s+\[', '[', name)


class Netlist:
    def __init__(self, liberty, path):
        self.functions, self.sequential = liberty
        self.ports, self.assigns, self.instances = parse_netlist(path)
        self.driver = {}
        self.registers = {}
        self.loads = {}
        for cell, name, connections in self.instances:
            if cell in self.sequential or cell not in self.functions:
                for pin, net in connections.items():
                    self.loads.setdefault(net, []).append((name, pin))
                if cell in self.sequential:
                    self.registers[register_name(name)] = (cell, name, connections)
                continue
            outputs = self.functions[cell]
            for pin, net in connections.items():
                if pin in outputs:
                    self.driver[net] = (cell, name, pin, connections)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def simulate(self, leaves):
        """Values of every net that visit() reaches; nets with no driver are drawn at random by name."""
        values = {"1'b0": 0, "1'b1": M, "1'h0": 0, "1'h1": M}
        values.update(leaves)
        aliases = dict(self.assigns)
        compiled = {}

        def inputs_of(net):
            if net in aliases:
                return [aliases[net]]
            if net in self.driver:
                cell, name, pin, connections = self.driver[net]
                return [other for key, other in connections.items() if key not in self.functions[cell]]
            return []

        def evaluate(net):
            if net in aliases:
                return values[aliases[net]]
            if net not in self.driver:
                return named_random(net)
            cell, name, pin, connections = self.driver[net]
            key = (cell, pin)
            if key not in compiled:
                compiled[key] = expression(self.functions[cell][pin])
            inputs = {key_pin: values[other] for key_pin, other in connections.items()
                      if key_pin not in self.functions[cell]}
            return eval(compiled[key], {'M': M}, {'v': inputs})

        def visit(net):
            stack = [(net, False)]
            while stack:
                top, expanded = stack.pop()
                if top in values:
                    continue
                if expanded:
                    values[top] = evaluate(top)
                    continue
                stack.append((top, True))
                for other in inputs_of(top):
                    if other not in values:
                        stack.append((other, False))
            return values[net]

        self.visit = visit
        return values


M = (1 << PATTERNS) - 1


def named_random(name):
    """A random word for a free variable. Each 64-pattern chunk draws every bit of a bus (a name without its
    index) uniformly, mostly 0 or mostly 1, so that wide comparisons with constants are met often."""
    bus = re.sub(r'\[\d+\]', '', name)
    bits = random.Random(name)
    modes = random.Random(bus)
    word = 0
    for chunk in range(PATTERNS // 64):
        mode = modes.randrange(3)
        value = bits.getrandbits(64)
        if mode == 1:
            value &= bits.getrandbits(64) & bits.getrandbits(64) & bits.getrandbits(64)
        elif mode == 2:
            value |= bits.getrandbits(64) | bits.getrandbits(64) | bits.getrandbits(64)
        word |= value << (64 * chunk)
    return word


def register_name(instance):
    return re.sub(r'\$.*$', '', instance)


def next_state_pins(cell, connections):
    return {pin: net for pin, net in connections.items() if pin in ('D', 'DE', 'SCD', 'SCE', 'RESET_B', 'SET_B', 'GATE')}


def leaves_of(netlist):
    leaves = {}
    for register, (cell, name, connections) in netlist.registers.items():
        for pin in ('Q', 'Q_N', 'GCLK'):
            if pin in connections:
                leaves[connections[pin]] = named_random(f'{register}/{pin}')
    for port, kind in netlist.ports.items():
        if kind == 'input':
            leaves[port] = named_random(port)
    for cell, name, connections in netlist.instances:
        if cell not in netlist.functions and cell not in netlist.sequential:
            for pin, net in connections.items():
                if net not in leaves and pin.startswith('dout'):
                    leaves[net] = named_random(f'{name}/{pin}')
    return leaves


def diff(liberty_path, old_path, new_path):
    liberty = liberty_cells(liberty_path)
    sides = []
    for path in (old_path, new_path):
        netlist = Netlist(liberty, path)
        values = netlist.simulate(leaves_of(netlist))
        points = {}
        for register, (cell, name, connections) in netlist.registers.items():
            for pin, net in next_state_pins(cell, connections).items():
                points[f'{register}/{pin}'] = netlist.visit(net)
        for port, kind in netlist.ports.items():
            if kind == 'output':
                points[port] = netlist.visit(port)
        sides.append(points)
    old, new = sides
    changed = sorted(point for point in old.keys() & new.keys() if old[point] != new[point])
    print(f'{len(old)} points in {old_path}, {len(new)} in {new_path}, {len(old.keys() & new.keys())} in both')
    for point in sorted(old.keys() - new.keys()):
        print(f'only old: {point}')
    for point in sorted(new.keys() - old.keys()):
        print(f'only new: {point}')
    for point in changed:
        print(f'changed: {point} (differs in {bin(old[point] ^ new[point]).count("1")} of {PATTERNS} patterns)')
    print(f'{len(changed)} changed points')


if __name__ == '__main__':
    command = sys.argv[1]
    if command == 'diff':
        diff(*sys.argv[2:5])
    else:
        sys.exit(__doc__)
