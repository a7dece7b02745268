#!/usr/bin/env python3
# copies a flat netlist with some top-level outputs turned into internal wires
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py NETLIST OUT TOP PORT..")
    source, target, top = sys.argv[1:4]
    ports = sys.argv[4:]
    with open(source) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(names) - len(kept) != len(ports):
        sys.exit(f"remove_ports: {' '.join(ports)} not all in the port list of {top}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # the output declaration becomes a wire, so its drivers stay connected
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            sys.exit(f"remove_ports: {count} output declarations of {port} in {source}")

    with open(target, "w") as handle:
        handle.write(text)


main()
