#!/usr/bin/env python3
"""Release 1.2's patch on release 1.1's final netlist, mapped onto release 1.1's spare cells.

    rev12_patch.py LIBERTY FINAL_1_1.v FINAL_1_1.def SYNTH_1_2.v DIFF.txt OUT_DIR

Writes OUT_DIR/patch.v (the patch in spare cells), plan.tcl (for eco/rev12.tcl) and count.txt.
"""
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_functions as nf  # noqa: E402

MODERATION = 'u_regs.u_moderation.value'
DIRECTIONS = {'tx': 'u_regs.u_tx_moderation', 'rx': 'u_regs.u_rx_moderation'}
REVISION = 0x0102
READ_BITS = [bit for bit in range(16) if REVISION >> bit & 1]

# registers whose next state may change, as the netlist difference names them
CHANGED = [r'u_regs\.irq_events\[[01]\]/D', r'u_regs\.u_[tr]x_moderation\.(count|timer)\[\d+\]/D',
           *[rf'u_regs\.read_data\[{bit}\]/D' for bit in READ_BITS]]

SPARE_KINDS = {
    'sky130_fd_sc_hd__inv_2': 'NOT', 'sky130_fd_sc_hd__inv_4': 'NOT', 'sky130_fd_sc_hd__nand2_2': 'NAND',
    'sky130_fd_sc_hd__nor2_2': 'NOR', 'sky130_fd_sc_hd__a21oi_2': 'AOI3', 'sky130_fd_sc_hd__mux2_2': 'MUX',
}
# a gate of the mapped patch, and the spare types that can carry it, in order of preference
CARRIERS = {
    'NOT': ['sky130_fd_sc_hd__inv_2', 'sky130_fd_sc_hd__inv_4'],
    'NAND': ['sky130_fd_sc_hd__nand2_2', 'sky130_fd_sc_hd__a21oi_2'],
    'NOR': ['sky130_fd_sc_hd__nor2_2', 'sky130_fd_sc_hd__a21oi_2'],
    'AND': ['sky130_fd_sc_hd__mux2_2'],
    'OR': ['sky130_fd_sc_hd__mux2_2'],
    'AOI3': ['sky130_fd_sc_hd__a21oi_2'],
    'MUX': ['sky130_fd_sc_hd__mux2_2'],
}


# expressions over register outputs, written once for the search, the check and the patch
class Term:
    def __init__(self, operator, *operands):
        self.operator = operator
        self.operands = operands

    def word(self, values):
        if self.operator == 'reg':
            return values[self.operands[0]]
        words = [operand.word(values) for operand in self.operands]
        if self.operator == 'not':
            return ~words[0] & nf.M
        result = words[0]
        for word in words[1:]:
            result = result & word if self.operator == 'and' else result | word
        return result

    def verilog(self, names):
        if self in names:
            return names[self]
        if self.operator == 'reg':
            return names[self.operands[0]]
        if self.operator == 'not':
            return f'~({self.operands[0].verilog(names)})'
        joiner = ' & ' if self.operator == 'and' else ' | '
        return '(' + joiner.join(operand.verilog(names) for operand in self.operands) + ')'

    def registers(self):
        if self.operator == 'reg':
            return {self.operands[0]}
        return set().union(*(operand.registers() for operand in self.operands))


def reg(name):
    return Term('reg', name)


def bits(bus, low, high):
    return [reg(f'{bus}[{index}]') for index in range(low, high + 1)]


def AND(*terms):
    return Term('and', *terms)


def OR(*terms):
    return Term('or', *terms)


def NOT(term):
    return Term('not', term)



def field(bus, low, high, value):
    """bus[high:low] == value"""
    return AND(*[term if value >> (index - low) & 1 else NOT(term) for index, term in
                 zip(range(low, high + 1), bits(bus, low, high))])


# The terms of the patch, each built from the largest parts that the layout already carries, so that few new
# wires load the registers, whose outputs also drive the frozen logic's paths.
ADDRESS = 'u_regs.access_addr'
terms = {}
terms['time_zero'] = NOT(OR(*bits(MODERATION, 8, 15)))
terms['count_high_zero'] = NOT(OR(*bits(MODERATION, 4, 7)))
terms['count_low_zero'] = NOT(OR(*bits(MODERATION, 0, 3)))
terms['count_above_one'] = NOT(AND(terms['count_high_zero'], NOT(OR(*bits(MODERATION, 1, 3)))))
terms['bounded'] = AND(terms['time_zero'], terms['count_above_one'])
for direction, unit in DIRECTIONS.items():
    terms[f'{direction}_waiting'] = OR(*bits(f'{unit}.count', 0, 7))
    terms[f'{direction}_timer_high'] = AND(*bits(f'{unit}.timer', 11, 14))
    terms[f'{direction}_timer_low'] = AND(*bits(f'{unit}.timer', 7, 10))
    terms[f'{direction}_timer_full'] = AND(terms[f'{direction}_timer_high'], terms[f'{direction}_timer_low'])
terms['address_top'] = field(ADDRESS, 6, 9, 0)
terms['address_middle'] = field(ADDRESS, 3, 5, 0)
terms['address_word'] = field(ADDRESS, 0, 2, 6)
terms['address_upper'] = AND(terms['address_top'], terms['address_middle'])
terms['address_low'] = field(ADDRESS, 0, 5, 6)
terms['address_step'] = field(ADDRESS, 2, 9, 1)
terms['revision_read'] = AND(terms['address_upper'], terms['address_word'])

# each family of changed points and the term that release 1.2 adds to it
FAMILIES = {
    'tx': (r'u_regs\.(irq_events\[0\]|u_tx_moderation\..*)/D', 'tx_bound'),
    'rx': (r'u_regs\.(irq_events\[1\]|u_rx_moderation\..*)/D', 'rx_bound'),
    'revision': (r'u_regs\.read_data\[\d+\]/D', 'revision_read'),
}
for direction in DIRECTIONS:
    terms[f'{direction}_bound'] = AND(terms['bounded'], terms[f'{direction}_waiting'], terms[f'{direction}_timer_full'])


def rectify(netlist, values, reference, family_points, term_words, say):
    """Edits where the old value OR the family's term (or AND its complement) gives the new function at every
    changed point of the family without changing any other point: a whole net, whose driver then moves to a
    net of its own, or one or two input pins of a cell, which then read the patch. The cover takes the edits
    that repair most points, then those on the shortest paths in logic levels, away from the old critical
    paths."""
    readers = {}
    for net, (cell, instance, pin, connections) in netlist.driver.items():
        for key, other in connections.items():
            if key not in netlist.functions[cell]:
                readers.setdefault(other, set()).add(net)
    point_of = {}
    for register, (cell, instance, connections) in netlist.registers.items():
        for pin, net in nf.next_state_pins(cell, connections).items():
            point_of.setdefault(net, []).append(f'{register}/{pin}')
    compiled = {}

    def inputs_of(net):
        cell, instance, pin, connections = netlist.driver[net]
        return {key: other for key, other in connections.items() if key not in netlist.functions[cell]}

    def evaluate(net, changed, pins=None):
        cell, instance, pin, connections = netlist.driver[net]
        if (cell, pin) not in compiled:
            compiled[(cell, pin)] = nf.expression(netlist.functions[cell][pin])
        inputs = {key: changed.get(other, values.get(other)) for key, other in inputs_of(net).items()}
        for key, word in (pins or {}).items():
            inputs[key] = word
        return eval(compiled[(cell, pin)], {'M': nf.M}, {'v': inputs})

    def propagate(changed):
        queue = list(changed)
        while queue:
            current = queue.pop(0)
            for reader in readers.get(current, ()):
                result = evaluate(reader, changed)
                if result != changed.get(reader, values[reader]):
                    changed[reader] = result
                    queue.append(reader)
        return changed

    depth_of = {}

    def depth(net):
        if net in depth_of:
            return depth_of[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in depth_of:
                stack.pop()
                continue
            if top not in netlist.driver:
                depth_of[top] = 0
                stack.pop()
                continue
            pending = [other for other in inputs_of(top).values() if other not in depth_of]
            if pending:
                stack.extend(pending)
                continue
            depth_of[top] = 1 + max([depth_of[other] for other in inputs_of(top).values()], default=0)
            stack.pop()
        return depth_of[net]

    height_of = {}

    def height(net, seen=()):
        if net in height_of:
            return height_of[net]
        if net in seen or len(seen) > 60:
            return 0
        result = 0
        for reader in readers.get(net, ()):
            result = max(result, 1 + height(reader, seen + (net,)))
        height_of[net] = result
        return result

    def check_points(changed, points):
        fixed = set()
        for changed_net, changed_word in changed.items():
            for point in point_of.get(changed_net, []):
                if point not in reference:
                    continue
                if changed_word == reference[point]:
                    if point in points:
                        fixed.add(point)
                else:
                    return None
        return fixed

    chosen = []
    for family, points in family_points.items():
        term_word = term_words[family]
        cone = set()
        frontier = set()
        for point in points:
            register, pin = point.rsplit('/', 1)
            frontier.add(netlist.registers[register][2][pin])
        for level in range(12):
            cone |= frontier
            following = set()
            for net in frontier:
                if net in netlist.driver:
                    following |= {other for other in inputs_of(net).values() if other in netlist.driver}
            frontier = following - cone
        candidates = []
        for net in sorted(cone):
            if net not in netlist.driver:
                continue
            for operation in ('or', 'andnot'):
                def edit(word):
                    return word | term_word if operation == 'or' else word & ~term_word & nf.M
                # the whole net
                if edit(values[net]) != values[net]:
                    fixed = check_points(propagate({net: edit(values[net])}), points)
                    if fixed:
                        candidates.append({'net': net, 'operation': operation, 'pins': None, 'fixed': fixed,
                                           'cost': depth(net) + height(net)})
                # one or two input pins of the net's driver
                pins = sorted(inputs_of(net).items())
                sets = [[pin] for pin in pins] + [[a, b] for i, a in enumerate(pins) for b in pins[i + 1:]]
                for pin_set in sets:
                    words = {key: edit(values[other]) for key, other in pin_set}
                    result = evaluate(net, {}, words)
                    if result == values[net]:
                        continue
                    fixed = check_points(propagate({net: result}), points)
                    if fixed:
                        cost = max(depth(other) for key, other in pin_set) + 1 + height(net)
                        candidates.append({'net': net, 'operation': operation, 'pins': pin_set, 'fixed': fixed,
                                           'cost': cost})
        left = set(points)
        while left:
            best = max(candidates, key=lambda item: (len(item['fixed'] & left), -item['cost'],
                                                     -len(item['pins'] or [None]), item['operation'] == 'or',
                                                     item['net']), default=None)
            if best is None or not best['fixed'] & left:
                sys.exit(f'{family}: no edit repairs ' + ' '.join(sorted(left)[:6]))
            left -= best['fixed']
            cell, instance, pin, connections = netlist.driver[best['net']]
            where = (f"{best['net']}" if best['pins'] is None else
                     ' and '.join(f"{instance}/{key} ({other})" for key, other in best['pins']))
            say(f"{family}: {where} becomes {'itself OR' if best['operation'] == 'or' else 'itself AND NOT'} "
                f"{FAMILIES[family][1]}, {best['cost']} logic levels, repairing {len(best['fixed'])} changed points")
            if best['pins'] is None:
                chosen.append((family, best['net'], best['operation'], None, FAMILIES[family][1]))
            else:
                for key, other in best['pins']:
                    chosen.append((family, other, best['operation'], (instance, key), FAMILIES[family][1]))
    return chosen


def strength(cell):
    match = re.search(r'_(\d+)$', cell)
    return int(match.group(1)) if match else 0


def weak(cell):
    """A driver too weak for a new wire to a spare group: a gate of three or more inputs at the smallest sizes."""
    match = re.match(r'sky130_fd_sc_hd__([a-z]+)(\d*)\w*_(\d+)$', cell)
    if not match:
        return False
    kind, size = match.group(1), int(match.group(3))
    simple = kind in ('inv', 'buf', 'clkbuf', 'clkinv') or re.match(r'sky130_fd_sc_hd__(nand2|nor2|and2|or2)_', cell)
    return size <= 1 and not simple


def main(liberty_path, final_path, def_path, synth_path, diff_path, out):
    os.makedirs(out, exist_ok=True)
    report = open(os.path.join(out, 'count.txt'), 'w')

    def say(line):
        print(line)
        report.write(line + '\n')

    # the netlist difference must stay inside what the patch covers
    changed = re.findall(r'^changed: (\S+)', open(diff_path).read(), re.M)
    if not changed:
        sys.exit(f'{diff_path}: no changed point')
    uncovered = [point for point in changed if not any(re.fullmatch(pattern, point) for pattern in CHANGED)]
    if uncovered:
        sys.exit('changed points that the patch does not cover: ' + ' '.join(uncovered))
    say(f'netlist difference: {len(changed)} changed next-state points, all in the moderation units, '
        f'irq_events[1:0] and read_data bits {READ_BITS}')

    liberty = nf.liberty_cells(liberty_path)
    netlist = nf.Netlist(liberty, final_path)
    q_net = {name: connections['Q'] for name, (cell, instance, connections) in netlist.registers.items()
             if 'Q' in connections}
    values = netlist.simulate(nf.leaves_of(netlist))
    for net in list(netlist.driver):
        netlist.visit(net)
    register_words = {}
    for term in terms.values():
        for name in term.registers():
            if name not in q_net:
                sys.exit(f'{final_path}: no register {name}')
            register_words[name] = values[q_net[name]]

    # nets of release 1.1 that carry a term or its complement; spare and tie nets are not logic
    found = {}
    for key, term in terms.items():
        word = term.word(register_words)
        hits = []
        for net, value in values.items():
            if net not in netlist.driver or net.startswith('eco_spare_') or weak(netlist.driver[net][0]):
                continue
            if value == word or value == ~word & nf.M:
                hits.append((net, value != word))
        if hits:
            found[key] = sorted(hits, key=lambda hit: (hit[1], hit[0]))[0]
        say(f'term {key}: ' + (f'carried by {found[key][0]}{" inverted" if found[key][1] else ""}'
                               if hits else 'not in the layout'))

    # where the change enters the netlist, found against the synthesized 1.2 netlist
    reference_netlist = nf.Netlist(liberty, synth_path)
    reference_netlist.simulate(nf.leaves_of(reference_netlist))
    reference = {}
    for register, (cell, instance, connections) in reference_netlist.registers.items():
        for pin, net in nf.next_state_pins(cell, connections).items():
            reference[f'{register}/{pin}'] = reference_netlist.visit(net)
    family_points = {family: [point for point in changed if re.fullmatch(pattern, point)]
                     for family, (pattern, term) in FAMILIES.items()}
    term_words = {family: terms[term].word(register_words) for family, (pattern, term) in FAMILIES.items()}
    chosen = rectify(netlist, values, reference, family_points, term_words, say)

    # a net edit moves the driver to a net of its own; pin edits that read one net through one operation share
    # a patch output
    base = {}
    new = {}
    edits = {}
    pin_edits = {}
    operation_of = {}
    for family, net, operation, pin, term_name in chosen:
        group = (family, net, operation, pin is None)
        if group not in edits:
            key = f'{family}_{len(edits)}'
            edits[group] = key
            base[key] = net
            old = reg(f'base:{key}')
            term = terms[term_name]
            new[key] = OR(old, term) if operation == 'or' else AND(old, NOT(term))
            operation_of[key] = (family, operation, term_name)
        if pin is not None:
            pin_edits.setdefault(edits[group], []).append(pin)
    moved = {key: net for key, net in base.items() if key not in pin_edits}

    # the patch as a module: found terms and base nets come in, the new functions go out
    names = {}
    ports = []
    moved_base = {net: f'eco_rev12_{key}_base' for key, net in moved.items()}
    for key, (net, inverted) in found.items():
        names[terms[key]] = f'~{key}_in' if inverted else f'{key}_in'
        ports.append((f'{key}_in', moved_base.get(net, net)))
    # each register bit is read from its strongest carrier, its own output or a buffer or inverter of it, so
    # that the new wire slows no path of the frozen logic more than it must
    carrier = {}
    for name, word in register_words.items():
        best = (strength(netlist.registers[name][0]), q_net[name], False)
        for net, value in values.items():
            if net in netlist.driver and not net.startswith('eco_spare_') and value in (word, ~word & nf.M):
                size = strength(netlist.driver[net][0])
                if size > best[0]:
                    best = (size, net, value != word)
        carrier[name] = best[1:]
        port = re.sub(r'\W', '_', name)
        names[name] = f'~{port}' if best[2] else port
        if best[1] != q_net[name]:
            say(f'register {name} is read from {best[1]}{" inverted" if best[2] else ""}')
    for key, net in base.items():
        names[f'base:{key}'] = f'{key}_base'
        ports.append((f'{key}_base', f'eco_rev12_{key}_base' if key in moved else net))
    used_registers = set().union(*(term.registers() for term in new.values())) - {f'base:{key}' for key in base}
    lines = ['module rev12_patch (']
    declarations = [f'  input {port}' for port, net in ports]
    declarations += [f'  input {names[name].lstrip("~")}' for name in sorted(used_registers)]
    # The REVISION bits are muxes that select a tie cell's high output in a REVISION read, so that a later
    # release changes the value in metal alone. The logic maps the read's decode.
    tied = [key for key in new if key.startswith('revision')]
    mapped_outputs = {key: term for key, term in new.items() if key not in tied}
    if tied:
        mapped_outputs['revision_select'] = terms['revision_read']

    # The count of entries arrives late from the units' adders, so it joins the bound in the last gate: the
    # mapped logic gives the timer and field part alone.
    late = []
    for key, (family, operation, term_name) in operation_of.items():
        if operation == 'or' and term_name == f'{family}_bound' and f'{family}_waiting' in found:
            del mapped_outputs[key]
            mapped_outputs[f'{key}_partial'] = AND(terms['bounded'], terms[f'{family}_timer_full'])
            late.append((key, family))
    declarations += [f'  output {key}' for key in mapped_outputs]
    lines.append(',\n'.join(declarations))
    lines.append(');')
    for key, term in mapped_outputs.items():
        lines.append(f'  assign {key} = {term.verilog(names)};')
    lines.append('endmodule')
    source = os.path.join(out, 'patch_function.v')
    open(source, 'w').write('\n'.join(lines) + '\n')

    # mapped onto the spare functions: two-input NAND and NOR, AND-OR-invert, 2:1 mux and inverters
    mapped = os.path.join(out, 'patch_gates.v')
    script = (f'read_verilog {source}; synth -top rev12_patch -flatten; abc -g NAND,NOR,AOI3; '
              f'opt_clean -purge; write_verilog -noexpr -noattr {mapped}')
    subprocess.run(['yosys', '-q', '-p', script], check=True, env={**os.environ, 'TMPDIR': '/tmp'})
    gates = merge_inverters(parse_gates(mapped), set(mapped_outputs))
    for key in tied:
        gates.append({'kind': 'MUX', 'pins': {'A': f'{key}_base', 'B': 'HIGH', 'S': 'revision_select', 'Y': key}})
    for key, family in late:
        waiting = f'{family}_waiting_in'
        if found[f'{family}_waiting'][1]:
            gates.append({'kind': 'NOT', 'pins': {'A': waiting, 'Y': f'{key}_waiting'}})
            waiting = f'{key}_waiting'
        gates.append({'kind': 'AOI3', 'pins': {'A': waiting, 'B': f'{key}_partial', 'C': f'{key}_base', 'Y': f'{key}_inverted'}})
        gates.append({'kind': 'NOT', 'pins': {'A': f'{key}_inverted', 'Y': key}})
    kinds = {}
    for gate in gates:
        kinds[gate['kind']] = kinds.get(gate['kind'], 0) + 1
    say(f'patch: {len(gates)} gates, ' + ', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items())))

    # every port of the module is a net of release 1.1
    port_nets = dict(ports)
    for name in used_registers:
        port_nets[names[name].lstrip('~')] = carrier[name][0]
    for key in new:
        port_nets[key] = base[key] if key in moved else f'eco_rev12_{key}'

    # spares and the places of the cells that each gate joins
    spares, places, ties = read_def(def_path)
    edited_loads = {f'eco_rev12_{key}': [instance for instance, pin in pins] for key, pins in pin_edits.items()}
    assignment = assign(gates, port_nets, set(new), moved, edited_loads, netlist, spares, places, say)

    # the patched netlist, simulated against the synthesized 1.2 netlist at every next-state point
    check(netlist, assignment, moved, pin_edits, reference, say)
    write_plan(os.path.join(out, 'plan.tcl'), assignment, moved, pin_edits)
    write_patch(os.path.join(out, 'patch.v'), assignment)
    report.close()


def parse_gates(path):
    text = open(path).read()
    gates = []
    for kind, body in re.findall(r'\\\$_(\w+)_\s+\S+\s*\((.*?)\);', text, re.S):
        pins = dict(re.findall(r'\.(\w+)\(([^)]*)\)', body))
        gates.append({'kind': kind, 'pins': {pin: net.strip().lstrip('\\').strip() for pin, net in pins.items()}})
    for source, target in re.findall(r'assign\s+(\S+)\s*=\s*(\S+);', text):
        gates.append({'kind': 'ASSIGN', 'pins': {'A': target.lstrip('\\'), 'Y': source.lstrip('\\')}})
    if any(gate['kind'] == 'ASSIGN' for gate in gates):
        sys.exit(f'{path}: the mapped patch passes a net straight through, which no spare can carry')
    return gates


def merge_inverters(gates, outputs):
    """An inverter behind a NAND or NOR that drives nothing else becomes an AND or OR on a spare mux."""
    readers = {}
    for gate in gates:
        for pin, net in gate['pins'].items():
            if pin != 'Y':
                readers.setdefault(net, []).append(gate)
    merged = []
    dropped = set()
    for gate in gates:
        if gate['kind'] != 'NOT' or id(gate) in dropped:
            continue
        source = next((other for other in gates if other['pins'].get('Y') == gate['pins']['A']), None)
        if source is None or source['kind'] not in ('NAND', 'NOR') or len(readers.get(source['pins']['Y'], [])) != 1:
            continue
        if source['pins']['Y'] in outputs:
            continue
        source['kind'] = 'AND' if source['kind'] == 'NAND' else 'OR'
        source['pins']['Y'] = gate['pins']['Y']
        dropped.add(id(gate))
    return [gate for gate in gates if id(gate) not in dropped]


def read_def(path):
    """Spare cells by type, the places of all other cells, and each spare group's tie cell."""
    spares = []
    places = {}
    ties = {}
    units = 1000
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            if line.startswith('COMPONENTS'):
                in_components = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if not in_components:
                continue
            match = re.match(r'\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if not match:
                continue
            name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
            name = name.replace('\\', '')
            point = (x / units, y / units)
            group = re.match(r'(eco_spare_\d+_\d+)_(\w+)$', name)
            if group and group.group(2) == 'tie':
                ties[group.group(1)] = point
            elif group and master in SPARE_KINDS:
                spares.append({'name': name, 'master': master, 'group': group.group(1), 'place': point})
            else:
                places[name] = point
    return spares, places, ties


def assign(gates, port_nets, outputs, base, edited_loads, netlist, spares, places, say):
    """Each gate goes on the nearest free spare of a type that carries it. Gates on paths from the moderation
    units' registers go first, in the order of their paths, each beside the cells and spares that feed it; the
    read decode follows, and the gates of static register fields go last, beside the gates that they feed."""
    base_of = {f'eco_rev12_{key}_base': net for key, net in base.items()}
    edited = {source for key, source in port_nets.items() if key.endswith('_base')}

    def tap_reach(layout_net):
        net = base_of.get(layout_net, layout_net)
        cell = netlist.driver[net][0] if net in netlist.driver else 'flop'
        if cell == 'flop':
            return 250.0
        return REACH.get(cell.split('__')[-1], 150.0 if strength(cell) <= 1 else 250.0 if strength(cell) == 2 else 500.0)

    flop_of = {connections['Q']: instance for cell, instance, connections in netlist.registers.values()
               if 'Q' in connections}

    def source_place(net):
        net = base_of.get(net, net)
        instance = netlist.driver[net][1] if net in netlist.driver else flop_of.get(net)
        return [places[instance]] if instance in places else []

    def load_places(net):
        instances = edited_loads.get(net) or [instance for instance, pin in netlist.loads.get(net, [])]
        return [places[instance] for instance in instances if instance in places]

    driver = {}
    readers = {}
    for index, gate in enumerate(gates):
        gate['name'] = f'g{index}'
        for pin, net in gate['pins'].items():
            if pin == 'Y':
                driver[net] = index
            else:
                readers.setdefault(net, []).append(index)

    # inputs first
    order = []
    placed = set()
    while len(order) < len(gates):
        ready = [index for index in range(len(gates)) if index not in placed and
                 all(net not in driver or driver[net] in placed for pin, net in gates[index]['pins'].items() if pin != 'Y')]
        if not ready:
            sys.exit('the mapped patch has a loop')
        order += ready
        placed |= set(ready)

    # the family of each gate: the moderation paths, the read decode, or static fields only
    def reaches(index, seen=None):
        seen = seen if seen is not None else set()
        net = gates[index]['pins']['Y']
        keys = {key for key in outputs if key == net}
        for other in readers.get(net, []):
            if other not in seen:
                seen.add(other)
                keys |= reaches(other, seen)
        return keys

    moving = {'u_regs.u_tx_moderation', 'u_regs.u_rx_moderation', 'eco_rev12_tx', 'eco_rev12_rx'}
    dynamic = set()
    for index in order:
        for pin, net in gates[index]['pins'].items():
            if pin == 'Y':
                continue
            source = port_nets.get(net, '')
            if any(source.startswith(prefix) for prefix in moving) or 'waiting' in net or driver.get(net) in dynamic:
                dynamic.add(index)
    family = {}
    for index in order:
        keys = reaches(index)
        if index in dynamic:
            family[index] = 0
        elif any(key.startswith('revision') for key in keys):
            family[index] = 1
        else:
            family[index] = 2
    def points_of(index, position):
        points = []
        for pin, net in gates[index]['pins'].items():
            if pin == 'Y':
                if net in port_nets:
                    points += load_places(port_nets[net])
                points += [position[other] for other in readers.get(net, []) if other in position]
            elif net in driver:
                if driver[net] in position:
                    points.append(position[driver[net]])
            elif net in port_nets:
                points += source_place(port_nets[net])
        return points

    # the gates at the points of change first, beside the old driver and the pins that they feed, as the old
    # paths run through them
    at_change = [index for index in order if any(port_nets.get(net) in base_of or port_nets.get(net) in edited
                                                 or net in outputs for net in gates[index]['pins'].values())]
    passes = [[index for index in at_change if family[index] != 1],
              [index for index in order if family[index] == 0 and index not in at_change],
              [index for index in order if family[index] == 1],
              [index for index in reversed(order) if family[index] == 2 and index not in at_change]]

    def greedy(passes):
        position = {}
        free = list(spares)
        chosen = {}
        for indices in passes:
            waiting = list(indices)
            deferred = 0
            while waiting:
                index = waiting.pop(0)
                gate = gates[index]
                points = points_of(index, position)
                if not points:
                    deferred += 1
                    if deferred > len(gates) ** 2:
                        sys.exit(f'gate {index} of the patch joins no placed cell')
                    waiting.append(index)
                    continue
                point = centroid(points)
                best = None
                for spare in free:
                    if spare['master'] not in CARRIERS[gate['kind']]:
                        continue
                    distance = abs(spare['place'][0] - point[0]) + abs(spare['place'][1] - point[1])
                    rank = CARRIERS[gate['kind']].index(spare['master'])
                    if best is None or (distance, rank) < best[0]:
                        best = ((distance, rank), spare)
                if best is None:
                    sys.exit(f'no free spare carries a {gate["kind"]} gate')
                free.remove(best[1])
                position[index] = best[1]['place']
                chosen[index] = (best[1], best[0][0])
        return chosen, free, position

    def span(points):
        return (max(x for x, y in points) - min(x for x, y in points)) + (max(y for x, y in points) - min(y for x, y in points))

    def score(chosen, position):
        """Wire beyond each driver's reach, and the longest wire path through the moderation logic, in um."""
        beyond = 0.0
        for index, gate in enumerate(gates):
            net = gate['pins']['Y']
            points = [position[index]] + [position[other] for other in readers.get(net, [])]
            if net in port_nets:
                points += load_places(port_nets[net])
            beyond += max(0.0, span(points) - REACH[chosen[index][0]['master'].split('__')[-1]])
        taps = {}
        for index, gate in enumerate(gates):
            for pin, net in gate['pins'].items():
                if pin != 'Y' and net in port_nets and net not in driver:
                    taps.setdefault(net, []).append(position[index])
        for net, points in taps.items():
            origin = source_place(port_nets[net])
            if origin:
                beyond += max(0.0, span(origin + points) - tap_reach(port_nets[net]))
        arrival = {}
        for index in order:
            gate = gates[index]
            here = position[index]
            latest = 0.0
            for pin, net in gate['pins'].items():
                if pin == 'Y':
                    continue
                if net in driver:
                    source = driver[net]
                    latest = max(latest, arrival[source] + abs(position[source][0] - here[0]) +
                                 abs(position[source][1] - here[1]))
                elif net in port_nets and index in dynamic:
                    for point in source_place(port_nets[net]):
                        latest = max(latest, abs(point[0] - here[0]) + abs(point[1] - here[1]))
            arrival[index] = latest
        longest = 0.0
        for index, gate in enumerate(gates):
            net = gate['pins']['Y']
            if net in outputs and index in dynamic:
                for point in load_places(port_nets[net]) or [position[index]]:
                    longest = max(longest, arrival[index] + abs(point[0] - position[index][0]) +
                                  abs(point[1] - position[index][1]))
        return 20.0 * beyond + longest, beyond, longest

    # Greedy placements in several orders within each pass, the first in the order of the paths; the one with
    # the least wire beyond reach and the shortest moderation path is kept.
    shuffle = random.Random(12)
    best = None
    for trial in range(TRIALS):
        trial_passes = passes if trial == 0 else [shuffle.sample(indices, len(indices)) for indices in passes]
        chosen, free, position = greedy(trial_passes)
        result = score(chosen, position)
        if best is None or result[0] < best[0][0]:
            best = (result, chosen, free, trial)
    (total, beyond, longest), chosen, free, trial = best
    say(f'placement on spares: order {trial} of {TRIALS} kept, {beyond:.0f} um of wire beyond reach, '
        f'longest moderation path {longest:.0f} um')
    assignment = []
    for index in order:
        spare, distance = chosen[index]
        assignment.append({'gate': gates[index], 'spare': spare, 'distance': distance,
                           'pins': spare_pins(gates[index], spare['master'], port_nets)})
    buffer_long_nets(assignment, free, port_nets, load_places, say)
    used = {}
    for item in assignment:
        used[item['spare']['master']] = used.get(item['spare']['master'], 0) + 1
    say('spares used: ' + ', '.join(f'{count} {master.split("__")[1]}' for master, count in sorted(used.items())))
    left = {}
    for spare in free:
        left[spare['master']] = left.get(spare['master'], 0) + 1
    say('spares left: ' + ', '.join(f'{count} {master.split("__")[1]}' for master, count in sorted(left.items())))
    groups = sorted({item['spare']['group'] for item in assignment})
    say(f'groups used: {len(groups)} ({", ".join(groups)})')
    for item in sorted(assignment, key=lambda item: item['spare']['name']):
        say(f"  {item['spare']['name']:22s} {item['spare']['master'].split('__')[1]:9s} {item['gate']['kind']:5s} "
            f"{item['distance']:7.1f} um from the logic it joins  "
            + ' '.join(f'{pin}={net}' for pin, net in item['pins'].items()))
    return assignment


LONG_NET = 300.0
TRIALS = 400

# wire that a driver takes at the slow corner within the slew limit, in um, as the ECO's reports show it
REACH = {'inv_4': 800.0, 'inv_2': 450.0, 'mux2_2': 400.0, 'nand2_2': 350.0, 'nor2_2': 250.0, 'a21oi_2': 250.0}


def buffer_long_nets(assignment, free, port_nets, load_places, say):
    """A spare gate whose output wire spans more than LONG_NET um drives it through the inverter pair of its own
    group, inv_2 then inv_4, since the two-input spares keep the slew limit only on short wires."""
    output_pin = {}
    for item in assignment:
        pin = 'X' if 'X' in item['pins'] else 'Y'
        output_pin[id(item)] = pin
    readers = {}
    for item in assignment:
        for pin, net in item['pins'].items():
            if pin != output_pin[id(item)]:
                readers.setdefault(net, []).append(item['spare']['place'])
    for item in list(assignment):
        if item['gate']['kind'] == 'NOT':
            continue
        pin = output_pin[id(item)]
        net = item['pins'][pin]
        points = [item['spare']['place']] + readers.get(net, []) + load_places(net)
        span = (max(x for x, y in points) - min(x for x, y in points)) + (max(y for x, y in points) - min(y for x, y in points))
        if span <= LONG_NET:
            continue
        group = item['spare']['group']
        pair = []
        for master in ('sky130_fd_sc_hd__inv_2', 'sky130_fd_sc_hd__inv_4'):
            spare = min((spare for spare in free if spare['master'] == master),
                        key=lambda spare: (spare['group'] != group, abs(spare['place'][0] - item['spare']['place'][0]) +
                                           abs(spare['place'][1] - item['spare']['place'][1])), default=None)
            if spare is None:
                sys.exit(f'no free {master} to drive {net}')
            free.remove(spare)
            pair.append(spare)
        inner = f'{net}_driver'
        middle = f'{net}_middle'
        item['pins'][pin] = inner
        for spare, a, y in ((pair[0], inner, middle), (pair[1], middle, net)):
            assignment.append({'gate': {'kind': 'NOT', 'pins': {}, 'name': f'{net} driver'}, 'spare': spare,
                               'distance': 0.0, 'pins': {'A': a, 'Y': y}})
        say(f'{net} spans {span:.0f} um and is driven through {pair[0]["name"]} and {pair[1]["name"]}')


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def spare_pins(gate, master, port_nets):
    """Pins of the spare for the gate; HIGH and LOW stand for the group's tie outputs."""
    def net(pin):
        name = gate['pins'][pin]
        if name in ('HIGH', 'LOW'):
            return name
        return port_nets.get(name, f'eco_rev12_{re.sub(r"[^A-Za-z0-9]", "_", name)}')

    kind = gate['kind']
    if kind == 'NOT':
        return {'A': net('A'), 'Y': net('Y')}
    if kind in ('NAND', 'NOR') and master.endswith(('nand2_2', 'nor2_2')):
        return {'A': net('A'), 'B': net('B'), 'Y': net('Y')}
    if kind == 'NOR':
        return {'A1': net('A'), 'A2': 'HIGH', 'B1': net('B'), 'Y': net('Y')}
    if kind == 'NAND':
        return {'A1': net('A'), 'A2': net('B'), 'B1': 'LOW', 'Y': net('Y')}
    if kind == 'AND':
        return {'A0': 'LOW', 'A1': net('B'), 'S': net('A'), 'X': net('Y')}
    if kind == 'OR':
        return {'A0': net('B'), 'A1': 'HIGH', 'S': net('A'), 'X': net('Y')}
    if kind == 'AOI3':
        return {'A1': net('A'), 'A2': net('B'), 'B1': net('C'), 'Y': net('Y')}
    if kind == 'MUX':
        return {'A0': net('A'), 'A1': net('B'), 'S': net('S'), 'X': net('Y')}
    sys.exit(f'no pin map for {kind} on {master}')


def check(netlist, assignment, base, pin_edits, points, say):
    # the patched netlist: base drivers move to their own nets, spares drive the old ones
    patched = netlist
    for key, net in base.items():
        cell, instance, pin, connections = patched.driver.pop(net)
        moved = dict(connections)
        moved[pin] = f'eco_rev12_{key}_base'
        patched.driver[moved[pin]] = (cell, instance, pin, moved)
    for key, pins in pin_edits.items():
        for instance, pin in pins:
            for net, (cell, name, output, connections) in list(patched.driver.items()):
                if name == instance:
                    connections = dict(connections)
                    connections[pin] = f'eco_rev12_{key}'
                    patched.driver[net] = (cell, name, output, connections)
            for register, (cell, name, connections) in list(patched.registers.items()):
                if name == instance:
                    connections = dict(connections)
                    connections[pin] = f'eco_rev12_{key}'
                    patched.registers[register] = (cell, name, connections)
    for item in assignment:
        master = item['spare']['master']
        ties = {'HIGH': "1'b1", 'LOW': "1'b0"}
        connections = {pin: ties.get(net, net) for pin, net in item['pins'].items()}
        output = 'X' if 'X' in connections else 'Y'
        patched.driver[connections[output]] = (master, item['spare']['name'], output, connections)
    values = patched.simulate(nf.leaves_of(patched))
    mismatches = []
    for register, (cell, instance, connections) in patched.registers.items():
        for pin, net in nf.next_state_pins(cell, connections).items():
            key = f'{register}/{pin}'
            if key in points and patched.visit(net) != points[key]:
                mismatches.append(key)
    if mismatches:
        sys.exit(f'the patched 1.1 netlist differs from the synthesized 1.2 netlist at {len(mismatches)} points: '
                 + ' '.join(mismatches[:10]))
    say(f'patched 1.1 netlist and synthesized 1.2 netlist agree at all {len(points)} next-state points '
        f'over {nf.PATTERNS} patterns')


def write_plan(path, assignment, base, pin_edits):
    with open(path, 'w') as stream:
        stream.write('# generated by eco/rev12_patch.py\n')
        stream.write('set rev12_base {\n')
        for key, net in base.items():
            stream.write(f'    {{{net}}} eco_rev12_{key}_base\n')
        stream.write('}\n')
        stream.write('set rev12_pins {\n')
        for key, pins in pin_edits.items():
            for instance, pin in pins:
                stream.write(f'    {{{instance}}} {pin} eco_rev12_{key}\n')
        stream.write('}\n')
        stream.write('set rev12_spares {\n')
        for item in assignment:
            pins = ' '.join(f'{pin} {{{net}}}' for pin, net in item['pins'].items())
            stream.write(f"    {{{item['spare']['name']} {item['spare']['group']} {{{pins}}}}}\n")
        stream.write('}\n')


def write_patch(path, assignment):
    with open(path, 'w') as stream:
        stream.write('// generated by eco/rev12_patch.py\n')
        for item in assignment:
            pins = ', '.join(f'.{pin}({net})' for pin, net in item['pins'].items())
            stream.write(f"{item['spare']['master']} {item['spare']['name']} ({pins});\n")


if __name__ == '__main__':
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    main(*sys.argv[1:])
