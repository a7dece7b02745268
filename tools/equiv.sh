#!/bin/bash
# tools/equiv.sh WORK_DIR NETLIST STAGES_DIR FILE_LIST CELL_LIB SRAM_LIB
set -euo pipefail
work=$1 netlist=$2 stages=$3 file_list=$4 cell_lib=$5 sram_lib=$6
threads=${THREADS:-4}
budget=${EQUIV_BUDGET:-300}
tools=$(cd -P "$(dirname "$0")" && pwd)

for file in "$netlist" "$file_list" "$cell_lib" "$sram_lib" "$stages/ladder.txt"; do
    if [ ! -s "$file" ]; then
        echo "equiv: $file is missing or empty" >&2
        exit 1
    fi
done
mapfile -t sources < <(grep -v '^[[:space:]]*$' "$file_list")

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# resolved work folder with every input one level below
rm -rf "$work"
mkdir -p "$work/in"
work=$(cd -P "$work" && pwd)
stages=$(cd -P "$stages" && pwd)
cell_lib=$(readlink -e "$cell_lib")
sram_lib=$(readlink -e "$sram_lib")

# reference and netlist, both without the scan outputs
gatesyn ref --top dubhe_sar --lib "$cell_lib" --lib "$sram_lib" --remove-port scan_out \
    --findings "$work/ref.findings" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }
python3 "$tools/remove_ports.py" "$netlist" "$work/in/netlist.v" dubhe_sar scan_out

sed -e "s|@CELL_LIB@|$cell_lib|" -e "s|@SRAM_LIB@|$sram_lib|" -e "s|@STAGES@|$stages|" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" "$tools/eqcheck.yaml" > "$work/job.yaml"
if grep -q @ "$work/job.yaml"; then
    echo "equiv: unfilled field in $work/job.yaml" >&2
    exit 1
fi

# only exit 0 is a proof, and the outer limit stops a run that overstays its budget
cd "$work"
status=0
timeout --kill-after=30 $((budget + 120)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict|diagnosis" run.log || true
if [ "$status" -ne 0 ]; then
    echo "equiv: not proven (exit $status), see $work" >&2
    exit 1
fi
if ! python3 -c "import json, sys; sys.exit(json.load(open('report.json'))['verdict'] != 'EQUIVALENT')"; then
    echo "equiv: report.json gives no EQUIVALENT verdict, see $work" >&2
    exit 1
fi
echo "equiv: $netlist proven equal to the RTL"
