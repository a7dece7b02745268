#!/bin/bash
# usage: tools/tx_rate.sh OUT_DIR
# TX_RATE_ARGS adds its words to each simulator command as plusargs. +tx_rate_cases=NAME,NAME runs only the
# named cases of test_tx_rate in tb/sar_tests.sv, for example TX_RATE_ARGS=+tx_rate_cases=crowded_96_4,shaping
set -u -o pipefail

fail() {
  echo "tx-rate: FAIL: $*"
  exit 1
}

[ $# -eq 1 ] || fail "usage: tools/tx_rate.sh OUT_DIR"
out=$1
sizes=${TX_RATE_SIZES:-8 20}
seeds=${TX_RATE_SEEDS:-1 2 3}
jobs=${TX_RATE_JOBS:-6}
time_limit=${TX_RATE_TIMEOUT:-600}
python=${PYTHON:-python3}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
default_line='  parameter int CACHE_ENTRIES = 8'
fault=${TX_RATE_PATCH:-}
read -r -a extra_args <<< "${TX_RATE_ARGS:-}"

# inputs
command -v poppy >/dev/null 2>&1 || fail "simulator poppy not found"
for file in design.json rtl/dubhe_sar.sv "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "$file missing"
done
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/cache*/seed*.log "$out"/cache*/seed*.status

# a patch applies to a copy of design.json's rtl/ sources in the output folder, never to rtl/ itself
source_dir=
if [ -n "$fault" ]; then
  [ -f "$fault" ] || fail "patch $fault missing"
  command -v patch >/dev/null 2>&1 || fail "patch not found"
  source_dir=$out/source
  rm -rf "$source_dir"
  mkdir -p "$source_dir" || fail "cannot make $source_dir"
  "$python" -c "import json; print('\n'.join(f for f in json.load(open('design.json'))['files'] if f.startswith('rtl/')))" \
    > "$out/rtl_files" || fail "cannot read design.json"
  tar -cf - -T "$out/rtl_files" | tar -xf - -C "$source_dir" || fail "cannot copy the rtl/ sources to $source_dir"
  patch -d "$source_dir" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < "$fault" > "$out/patch.log" 2>&1 ||
    { cat "$out/patch.log"; fail "patch $fault does not apply to the rtl/ sources"; }
  sed 's/^/  /' "$out/patch.log"
fi
design_top=${source_dir:+$source_dir/}rtl/dubhe_sar.sv
[ "$(grep -cx "$default_line" "$design_top")" -eq 1 ] || fail "$design_top has no single line '$default_line'"

# source lists: kit cells for the clock cells, design.json's sources, then the bench
for size in $sizes; do
  dir=$out/cache$size
  mkdir -p "$dir" || fail "cannot make $dir"
  top=$design_top

  # the sign-off bench may not override parameters, so another size runs on a copy of the top
  if [ "$size" != 8 ]; then
    top=$dir/dubhe_sar.sv
    sed "s/^$default_line\$/  parameter int CACHE_ENTRIES = $size/" "$design_top" > "$top" || fail "cannot write $top"
    [ "$(diff "$design_top" "$top" | grep -c '^>')" -eq 1 ] || fail "$top differs from $design_top in more than the default"
  fi

  {
    printf '%s\n' "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"
    "$python" -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + d['bench']['files']))"
  } | sed -e "s|^rtl/|${source_dir:+$source_dir/}rtl/|" -e "s|^$design_top\$|$top|" > "$dir/sources.f" || fail "cannot write $dir/sources.f"
  grep -qx "$top" "$dir/sources.f" || fail "$dir/sources.f does not hold $top"
  while read -r file; do
    [ -f "$file" ] || fail "source $file missing"
  done < "$dir/sources.f"
done

# runs, at most $jobs at a time
run_one() {
  local size=$1 seed=$2
  local log=$out/cache$size/seed$seed.log
  timeout --kill-after=30 "$time_limit" poppy sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps \
    --threads 1 --build-threads 1 --seed "$seed" -f "$out/cache$size/sources.f" --top dubhe_sar_tb \
    +test=tx_rate +seed="$seed" "${extra_args[@]}" > "$log" 2>&1
  echo $? > "$log.status"
}

start=$(date +%s)
for size in $sizes; do
  for seed in $seeds; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_one "$size" "$seed" &
  done
done
wait

# verdict per run: exit 0 and the bench's own pass line, nothing less
passed=0
failed=0
for size in $sizes; do
  for seed in $seeds; do
    log=$out/cache$size/seed$seed.log
    status=$(cat "$log.status" 2>/dev/null || echo missing)
    echo "tx-rate: CACHE_ENTRIES $size, seed $seed"
    grep -E ' over [0-9]+ cell times: |^shaping: |MISMATCH' "$log" | sed 's/^/  /'
    if [ "$status" = 124 ] || [ "$status" = 137 ]; then
      verdict="no result within $time_limit s"
    elif [ "$status" != 0 ]; then
      grep -E '^(FATAL|ERROR)|error:' "$log" | head -20
      verdict="simulator exit $status"
    elif grep -q '^BENCH FAIL$' "$log"; then
      verdict="BENCH FAIL"
    elif [ "$(grep -c '^BENCH PASS$' "$log")" -ne 1 ]; then
      verdict="no closing pass line"
    else
      verdict=pass
    fi
    if [ "$verdict" = pass ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "  $verdict, see $log"
    fi
  done
done

echo "tx-rate: $(( $(date +%s) - start )) s"
echo "tx-rate: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
