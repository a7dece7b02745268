#!/usr/bin/env python3
"""Copy the routing of the listed nets from one DEF into another that holds the same nets unrouted."""

import re
import sys

NET_START = re.compile(r'^\s+- (\S+)')


def sections(text):
    start = re.search(r'^NETS \d+ ;\s*$', text, re.M)
    end = re.search(r'^END NETS\s*$', text, re.M)
    if not start or not end:
        sys.exit('def_splice: no NETS section')
    return start.end() + 1, end.start()


def rules(text):
    match = re.search(r'^NONDEFAULTRULES \d+ ;.*?^END NONDEFAULTRULES\s*$', text, re.M | re.S)
    if not match:
        sys.exit('def_splice: no NONDEFAULTRULES section')
    return match


def entries(body):
    """Net name to its whole statement, each statement ending at the line that ends in ';'."""
    result = {}
    order = []
    current = None
    lines = []
    for line in body.splitlines(keepends=True):
        match = NET_START.match(line)
        if current is None:
            if not match:
                sys.exit(f'def_splice: unparsed line in NETS: {line.strip()}')
            current = match.group(1)
            lines = []
        lines.append(line)
        if line.rstrip().endswith(';'):
            result[current] = ''.join(lines)
            order.append(current)
            current = None
    if current is not None:
        sys.exit(f'def_splice: net {current} has no end')
    return result, order


def pins(statement):
    head = statement.split('+', 1)[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


def main(base_path, routed_path, names_path, out_path):
    base = open(base_path).read()
    routed = open(routed_path).read()
    names = [line.strip() for line in open(names_path) if line.strip()]

    base_start, base_end = sections(base)
    base_nets, order = entries(base[base_start:base_end])
    routed_start, routed_end = sections(routed)
    routed_nets, _ = entries(routed[routed_start:routed_end])

    copied = 0
    for name in names:
        if name not in base_nets:
            continue
        if name not in routed_nets:
            sys.exit(f'def_splice: {name} is not in {routed_path}')
        if pins(base_nets[name]) != pins(routed_nets[name]):
            sys.exit(f'def_splice: {name} joins other pins in {routed_path}')
        if 'ROUTED' not in routed_nets[name]:
            sys.exit(f'def_splice: {name} has no wire in {routed_path}')
        base_nets[name] = routed_nets[name]
        copied += 1

    body = ''.join(base_nets[name] for name in order)
    text = base[:base_start] + body + base[base_end:]

    # the rules that the copied nets name come with them
    base_rules = rules(text)
    routed_rules = rules(routed)
    if base_rules.group(0) != routed_rules.group(0):
        for name in re.findall(r'^\s+- (\S+)', base_rules.group(0), re.M):
            if not re.search(rf'^\s+- {re.escape(name)}\s*$', routed_rules.group(0), re.M):
                sys.exit(f'def_splice: rule {name} is not in {routed_path}')
        text = text[:base_rules.start()] + routed_rules.group(0) + text[base_rules.end():]
    with open(out_path, 'w') as out:
        out.write(text)
    print(f'def_splice: routing of {copied} nets copied into {out_path}')


if __name__ == '__main__':
    if len(sys.argv) != 5:
        sys.exit('usage: def_splice.py BASE.def ROUTED.def NETS.txt OUT.def')
    main(*sys.argv[1:])
