#!/bin/bash
# tools/netlist_sim.sh WORK_DIR TOP ARGS_FILE SOURCE...
set -euo pipefail
if [ $# -lt 4 ]; then
    echo "usage: tools/netlist_sim.sh WORK_DIR TOP ARGS_FILE SOURCE..." >&2
    exit 1
fi
work=$1 top=$2 args=$3
shift 3
threads=${THREADS:-4}
limit=${SIM_LIMIT:-600}

if ! command -v poppy > /dev/null 2>&1; then
    echo "netlist sim: poppy is not installed" >&2
    exit 1
fi
for file in "$args" "$@"; do
    if [ ! -s "$file" ]; then
        echo "netlist sim: $file is missing or empty" >&2
        exit 1
    fi
done
mkdir -p "$work"

# the kit's functional models give flip-flops and latches one unit of clock-to-output and gates none,
# so a clock tree of any depth adds no skew and a shift never races
status=0
timeout --kill-after=30 "$limit" poppy sim -DFUNCTIONAL '-DUNIT_DELAY=#1' -nospecify \
    --threads "$threads" --top "$top" "$@" -f "$args" > "$work/sim.log" 2>&1 || status=$?

# the kit's models warn about their own port declarations, which says nothing of the design
grep -v -e ": warning: " -e "^poppy: warning: " "$work/sim.log" | tail -n 60 || true
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "netlist sim: no result within $limit s, see $work/sim.log" >&2
    exit 1
fi
if [ "$status" -ne 0 ]; then
    echo "netlist sim: failed (exit $status), see $work/sim.log" >&2
    exit 1
fi
