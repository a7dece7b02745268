#!/usr/bin/env python3
"""Compares the port slacks and the utp_clk latency of a Liberty model with those of the block it was written from."""
import sys

# Each figure of the model must lie within 30 ps of the block's. Output tables interpolated between loads and the
# clock reconvergence credit, which the model lacks, gave up to 25 ps on route-009. A port with a slack in one
# and none in the other fails.
TOLERANCE_NS = 0.030
COLUMNS = {"input": ["setup rise", "setup fall", "hold rise", "hold fall"],
           "output": ["setup rise", "setup fall", "hold rise", "hold fall"],
           "latency": ["late rise", "late fall", "early rise", "early fall"]}


def read_table(path):
    ports, through = {}, None
    for line in open(path):
        fields = line.split()
        if fields[0] == "through" and len(fields) == 2:
            through = int(fields[1])
        elif len(fields) == 7:
            ports[fields[0]] = fields[1:]
        else:
            sys.exit(f"check_model: can't read '{line.rstrip()}' in {path}")
    if through is None or not ports:
        sys.exit(f"check_model: {path} is incomplete")
    return ports, through


def main():
    block_path, model_path = sys.argv[1:3]
    block, block_through = read_table(block_path)
    model, model_through = read_table(model_path)
    failures, compared, worst = [], 0, (0.0, "")
    if block_through != model_through:
        failures.append(f"paths from an input to an output: {block_through} in the block, {model_through} in the model")
    for port in sorted(set(block) | set(model)):
        if port not in block or port not in model:
            failures.append(f"{port}: only in the {'block' if port in block else 'model'}")
            continue
        direction, clock = block[port][:2]
        if model[port][:2] != [direction, clock]:
            failures.append(f"{port}: {' '.join(block[port][:2])} in the block, {' '.join(model[port][:2])} in the model")
            continue
        if direction not in COLUMNS:
            failures.append(f"{port}: unknown kind {direction}")
            continue
        for column, block_value, model_value in zip(COLUMNS[direction], block[port][2:], model[port][2:]):
            if "none" in (block_value, model_value):
                if block_value != model_value:
                    failures.append(f"{port} {column} against {clock}: {block_value} in the block, {model_value} in the model")
                continue
            compared += 1
            difference = float(model_value) - float(block_value)
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {column}")
            if abs(difference) > TOLERANCE_NS:
                failures.append(f"{port} {column} against {clock}: {block_value} in the block, {model_value} "
                                f"in the model, {difference * 1000:+.1f} ps")
    for line in failures:
        print("FAIL " + line)
    print(f"model check: {len(block)} ports, {compared} slacks compared, worst difference {worst[0] * 1000:+.1f} ps "
          f"({worst[1]}), {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
