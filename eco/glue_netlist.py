import re
import sys

# The glue's flat netlist as Tcl lists for the layout ECO. Registers and clock gates take the names that the
# patched design's synthesis gives them under u_regs, other cells and nets a prefix of their own.
glue_path, design_path, prefix, out_path = sys.argv[1:5]

CELL = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_cells(path):
    cells = []
    ports = []
    current = None
    for line in open(path):
        if line.strip().startswith("assign"):
            sys.exit(f"{path}: an assign statement is not supported: {line.strip()}")
        match = PORT.match(line)
        if match and current is None:
            direction, msb, lsb, name = match.groups()
            if msb is None:
                ports.append((direction, name))
            else:
                for bit in range(int(lsb), int(msb) + 1):
                    ports.append((direction, f"{name}[{bit}]"))
            continue
        match = CELL.match(line)
        if match:
            current = [match.group(1), plain(match.group(2)), []]
            continue
        if current is not None:
            match = PIN.match(line)
            if match:
                net = plain(match.group(2))
                if "'b" in net:
                    sys.exit(f"{path}: constant on {current[1]}/{match.group(1)}")
                current[2].append((match.group(1), net))
            elif line.strip() == ");":
                cells.append(current)
                current = None
            else:
                sys.exit(f"{path}: unread line: {line.rstrip()}")
    return cells, ports


design_names = {}
for line in open(design_path):
    match = CELL.match(line)
    if match:
        name = plain(match.group(2))
        design_names[name.split("$")[0]] = name

cells, ports = read_cells(glue_path)
port_names = {name for _, name in ports}


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl(text):
    return "{" + text + "}"


def net_name(net):
    if net in port_names:
        return net
    if net.startswith("_"):
        return f"{prefix}_net{net.strip('_')}"
    return escape(f"u_regs.{net}")


lines = []
for master, name, pins in cells:
    full = f"u_regs.{name}"
    if "$" in name:
        base = full.split("$")[0]
        if base not in design_names:
            sys.exit(f"register {full} is not in the patched design's netlist")
        full = design_names[base]
    elif name.startswith("_"):
        full = f"{prefix}_{name.strip('_')}"
    elif full not in design_names:
        sys.exit(f"cell {full} is not in the patched design's netlist")
    connections = " ".join(f"{pin} {tcl(net_name(net))}" for pin, net in pins)
    lines.append("    " + tcl(f"{tcl(escape(full))} {master} {tcl(connections)}"))

with open(out_path, "w") as out:
    out.write("set glue_cells {\n" + "\n".join(lines) + "\n}\n")
    out.write("set glue_ports {\n")
    for direction, name in ports:
        out.write(f"    {direction} {tcl(name)}\n")
    out.write("}\n")
print(f"glue: {len(cells)} cells, {len(ports)} port bits")
