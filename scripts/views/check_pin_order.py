#!/usr/bin/env python3
"""Holds the UTOPIA pin order of the final DEF to the table 'UTOPIA pin order' of the floorplan document."""
import csv
import re
import sys


def table_rows(document):
    text = open(document).read()
    start = text.find(".. list-table:: UTOPIA pin order")
    if start < 0:
        sys.exit("check_pin_order: no table 'UTOPIA pin order' in " + document)
    body = []
    for line in text[start:].splitlines()[1:]:
        if line and not line.startswith(" "):
            break
        body.append(line)
    rows = []
    for line in body:
        stripped = line.strip()
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif stripped and rows and not stripped.startswith(":"):
            rows[-1][-1] += " " + stripped
    return rows[1:]


def expand(cell):
    names = []
    for part in re.split(r",\s*", cell):
        bounds = re.findall(r"``([^`]+)``", part)
        ranged = re.fullmatch(r"``(\w+)\[(\d+)\]`` to ``(\w+)\[(\d+)\]``", part.strip())
        if ranged and ranged.group(1) == ranged.group(3):
            names += [f"{ranged.group(1)}[{bit}]" for bit in range(int(ranged.group(2)), int(ranged.group(4)) + 1)]
        elif len(bounds) == 1:
            names.append(bounds[0])
        else:
            return None
    return names


def expected_order(document):
    order = []
    for row in table_rows(document):
        if len(row) != 2:
            sys.exit(f"check_pin_order: row {row} does not have two cells")
        positions, pins = row
        span = re.fullmatch(r"(\d+)(?: to (\d+))?", positions)
        if not span:
            sys.exit(f"check_pin_order: can't read positions '{positions}'")
        first, last = int(span.group(1)), int(span.group(2) or span.group(1))
        copied = re.match(r"the (\d+) pins of port (\d) in the order of port (\d)", pins)
        if copied:
            source, target = f"utp{copied.group(3)}_", f"utp{copied.group(2)}_"
            names = [name.replace(source, target) for name in order if name.startswith(source)]
            if len(names) != int(copied.group(1)):
                sys.exit(f"check_pin_order: port {copied.group(3)} has {len(names)} pins, not {copied.group(1)}")
        else:
            names = expand(pins)
            if names is None:
                sys.exit(f"check_pin_order: can't read pins '{pins}'")
        if first != len(order) + 1 or last - first + 1 != len(names):
            sys.exit(f"check_pin_order: positions {positions} don't match {len(names)} pins")
        order += names
    return order


def main():
    csv_path, document = sys.argv[1:3]
    expected = expected_order(document)
    with open(csv_path) as lines:
        rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
    failures = []
    if len(rows) != len(expected):
        failures.append(f"{len(rows)} UTOPIA pins in the layout, {len(expected)} in the table")
    for position, (row, name) in enumerate(zip(rows, expected), 1):
        if row["pin"] != name:
            failures.append(f"position {position}: {row['pin']} in the layout, {name} in the table")
        if row["edge"] != "west":
            failures.append(f"{row['pin']} is on the {row['edge']} edge")
    heights = [float(row["y_um"]) for row in rows]
    if any(upper <= lower for upper, lower in zip(heights, heights[1:])) or len(set(heights)) != len(heights):
        failures.append("two pins share a height")
    for line in failures:
        print("FAIL " + line)
    print(f"pin order: {len(rows)} pins against {len(expected)} in the table, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
