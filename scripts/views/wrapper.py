#!/usr/bin/env python3
"""Writes a top module with the block's ports around one instance of the block, to time its Liberty model."""
import re
import sys


def main():
    netlist, out_path = sys.argv[1:3]
    text = open(netlist).read()
    header = re.search(r"module (\w+)\s*\((.*?)\);(.*?)\n\s*(?:wire|\w+\s+\\?\S+\s*\()", text, re.S)
    if not header:
        sys.exit(f"wrapper: no module header in {netlist}")
    name, ports, declarations = header.groups()
    ports = [port.strip() for port in ports.split(",")]
    lines = [f"module {name}_wrapper ({', '.join(ports)});"]
    lines += [line.rstrip() for line in declarations.strip().splitlines()]
    connections = ",\n    ".join(f".{port}({port})" for port in ports)
    lines += [f"  {name} u_block (\n    {connections});", "endmodule", ""]
    with open(out_path, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
