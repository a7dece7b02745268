#!/usr/bin/env python3
"""Completes the timing model that write_timing_model gives with what it leaves out or gets wrong."""
import re
import sys


def block_span(text, head):
    start = text.index(head)
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
    raise ValueError(f"unclosed group {head}")


def timing_groups(pin_text):
    groups = []
    position = 0
    while "timing()" in pin_text[position:]:
        start, end = block_span(pin_text[position:], "timing()")
        groups.append(pin_text[position + start:position + end])
        position += end
    return groups


def replace_pin(text, name, change):
    start, end = block_span(text, f'pin("{name}")')
    return text[:start] + change(text[start:end]) + text[end:]


def add_groups(pin_text, groups):
    body = pin_text.rstrip()[:-1].rstrip()
    return body + "\n" + "".join(groups) + "    }"


def read_figures(path):
    figures = {"clock_tree": {}, "inputs": {}, "outputs": {}, "resets": {}}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "corner":
                figures["corner"] = fields[1]
            elif kind == "reset":
                figures["resets"][fields[1]] = [float(value) for value in fields[2:4]]
            elif kind == "period":
                figures["period"] = float(fields[2])
            elif kind == "clock_tree":
                figures["clock_tree"][fields[1]] = [float(value) for value in fields[2:6]]
            elif kind == "utopia_input":
                figures["inputs"][fields[1]] = [float(value) for value in fields[2:6]]
            elif kind == "utopia_output":
                table = figures["outputs"].setdefault(fields[1], [])
                table.append([float(value) for value in fields[2:7]])
            else:
                sys.exit(f"finish_model: unknown line in {path}: {line.rstrip()}")
    for key in ("corner", "period"):
        if key not in figures:
            sys.exit(f"finish_model: {path} has no {key}")
    if set(figures["clock_tree"]) != {"clk_core", "clk_mgmt"} or not figures["inputs"] or not figures["outputs"] \
            or set(figures["resets"]) != {"rst_n", "mgmt_rst_n"}:
        sys.exit(f"finish_model: {path} lacks clock latencies, reset or UTOPIA arcs")
    return figures


def values(numbers):
    return ",".join(f"{number:.5f}" for number in numbers)


def scalar_group(related, kind, rise, fall, attribute):
    return (f"      timing() {{\n"
            f"        related_pin : \"{related}\";\n"
            f"        timing_type : {kind};\n"
            f"        rise_{attribute}(scalar) {{\n          values(\"{rise:.5f}\");\n        }}\n"
            f"        fall_{attribute}(scalar) {{\n          values(\"{fall:.5f}\");\n        }}\n"
            f"      }}\n")


def output_group(related, table):
    loads = values(row[0] for row in table)
    lines = [f"      timing() {{\n        related_pin : \"{related}\";\n        timing_type : rising_edge;\n"]
    for name, column in (("cell_rise", 1), ("cell_fall", 2), ("rise_transition", 3), ("fall_transition", 4)):
        lines.append(f"        {name}(utopia_load) {{\n"
                     f"          index_1(\"{loads}\");\n"
                     f"          values(\"{values(row[column] for row in table)}\");\n"
                     f"        }}\n")
    lines.append("      }\n")
    return "".join(lines)


def main():
    raw_path, figures_path, out_path = sys.argv[1:4]
    text = open(raw_path).read()
    figures = read_figures(figures_path)
    corner = figures["corner"]
    volts = float(re.search(r"nom_voltage\s*:\s*([0-9.]+)", text).group(1))

    # the writer leaves the semicolon off the area
    text = re.sub(r"(\n\s*area : [0-9.]+) *\n", r"\1;\n", text)

    # supplies
    text = text.replace("  nom_process", f"  voltage_map (VDD, {volts:.2f});\n  voltage_map (VSS, 0.00);\n\n  nom_process", 1)
    for name, role in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        text = replace_pin(text, name, lambda pin, name=name, role=role:
                           f'pg_pin("{name}") {{\n      voltage_name : {name};\n      pg_type : {role};\n    }}')

    # clock latency at the registers, dividers left out
    for clock, (rise_min, rise_max, fall_min, fall_max) in figures["clock_tree"].items():
        def set_tree(pin, rise_min=rise_min, rise_max=rise_max, fall_min=fall_min, fall_max=fall_max):
            for kind, rise, fall in (("min", rise_min, fall_min), ("max", rise_max, fall_max)):
                pattern = (r"(timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\")[-0-9.]+"
                           r"(\"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(\")[-0-9.]+" % kind)
                pin, count = re.subn(pattern, lambda match: f"{match.group(1)}{rise:.5f}{match.group(2)}{fall:.5f}", pin)
                if count != 1:
                    sys.exit(f"finish_model: no {kind}_clock_tree_path on {clock} in {raw_path}")
            return pin
        text = replace_pin(text, clock, set_tree)

    # The writer relates utp_clk to itself. Its rising and falling edges both follow a rising edge of clk_core at
    # the divider, so the two arcs become one rising_edge arc from clk_core.
    def forward(pin):
        groups = {re.search(r"timing_type : (\w+);", group).group(1): group for group in timing_groups(pin)}
        if set(groups) != {"rising_edge", "falling_edge"}:
            sys.exit(f"finish_model: utp_clk has arcs {sorted(groups)} in {raw_path}")
        tables = {}
        for edge, names in (("rising_edge", ("cell_rise", "rise_transition")), ("falling_edge", ("cell_fall", "fall_transition"))):
            for name in names:
                start, end = block_span(groups[edge], f"{name}(")
                tables[name] = groups[edge][start:end]
        arc = ("      timing() {\n        related_pin : \"clk_core\";\n        timing_type : rising_edge;\n        "
               + "\n        ".join(tables[name] for name in ("cell_rise", "rise_transition", "cell_fall", "fall_transition"))
               + "\n      }\n")
        head = pin[:pin.index("timing()")].rstrip() + "\n"
        return head + arc + "    }"
    text = replace_pin(text, "utp_clk", forward)

    # resets, as the SDC's bound times them, against each clock the writer found
    for port, (rise, fall) in figures["resets"].items():
        def bound(pin, rise=rise, fall=fall, port=port):
            clocks = sorted({re.search(r'related_pin : "(\w+)"', group).group(1) for group in timing_groups(pin)})
            if not clocks:
                sys.exit(f"finish_model: {port} has no arc in {raw_path}")
            head = pin[:pin.index("timing()")].rstrip() + "\n"
            return head + "".join(scalar_group(clock, "setup_rising", rise, fall, "constraint") for clock in clocks) + "    }"
        text = replace_pin(text, port, bound)

    # utopia arcs against utp_clk at its pin
    for port, (setup_rise, setup_fall, hold_rise, hold_fall) in figures["inputs"].items():
        groups = [scalar_group("utp_clk", "hold_rising", hold_rise, hold_fall, "constraint"),
                  scalar_group("utp_clk", "setup_rising", setup_rise, setup_fall, "constraint")]
        text = replace_pin(text, port, lambda pin, groups=groups: add_groups(pin, groups))
    loads = None
    for port, table in figures["outputs"].items():
        table.sort()
        if loads not in (None, [row[0] for row in table]):
            sys.exit(f"finish_model: UTOPIA outputs differ in their loads in {figures_path}")
        loads = [row[0] for row in table]
        text = replace_pin(text, port, lambda pin, table=table: add_groups(pin, [output_group("utp_clk", table)]))
    template = (f"  lu_table_template(utopia_load) {{\n    variable_1 : total_output_net_capacitance;\n"
                f"    index_1(\"{values(loads)}\");\n  }}\n")
    text = text.replace("  lu_table_template(", template + "  lu_table_template(", 1)

    header = (f"/* Generated by scripts/views/write_model.tcl and scripts/views/finish_model.py (make views) from the\n"
              f"   final layout at {corner}, with extracted parasitics. Do not edit. */\n")
    with open(out_path, "w") as out:
        out.write(header + text)


if __name__ == "__main__":
    main()
