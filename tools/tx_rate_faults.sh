#!/bin/bash
# usage: tools/tx_rate_faults.sh OUT_DIR PATCH...
set -u -o pipefail

fail() {
  echo "tx-rate-faults: FAIL: $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: tools/tx_rate_faults.sh OUT_DIR PATCH..."
out=$1
shift
jobs=${TX_RATE_JOBS:-6}
mkdir -p "$out" || fail "cannot make $out"

# one run of tx_rate per patch, at CACHE_ENTRIES 8 and seed 1
check_one() {
  local patch=$1 dir=$2
  TX_RATE_PATCH=$patch TX_RATE_SIZES=8 TX_RATE_SEEDS=1 TX_RATE_JOBS=1 tools/tx_rate.sh "$dir" > "$dir.txt" 2>&1
}

start=$(date +%s)
for patch in "$@"; do
  [ -f "$patch" ] || fail "patch $patch missing"
  dir=$out/$(basename "$patch" .patch)
  rm -rf "$dir" "$dir.txt"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  check_one "$patch" "$dir" &
done
wait

# a patch counts as caught only when its run ended in BENCH FAIL with a mismatch; a patch that does not
# apply, a missing log, a simulator error, a time-out and the bench's own watchdog fail the check
caught=0
missed=0
for patch in "$@"; do
  dir=$out/$(basename "$patch" .patch)
  log=$dir/cache8/seed1.log
  status=$(cat "$log.status" 2>/dev/null || echo missing)
  echo "tx-rate-faults: $patch"
  grep -E 'patching|MISMATCH|FAIL' "$dir.txt" | head -20 | sed 's/^ */  /'
  if [ ! -f "$log" ]; then
    verdict="no log"
  elif [ "$status" = 124 ] || [ "$status" = 137 ]; then
    verdict="no result in time"
  elif [ "$status" != 0 ]; then
    verdict="simulator exit $status"
  elif grep -q 'MISMATCH watchdog:' "$log"; then
    verdict="stopped by the bench's watchdog"
  elif [ "$(grep -c '^BENCH FAIL$' "$log")" -ne 1 ] || ! grep -q 'MISMATCH' "$log"; then
    verdict="not caught"
  else
    verdict=caught
  fi
  echo "  $verdict, see $dir.txt"
  if [ "$verdict" = caught ]; then
    caught=$((caught + 1))
  else
    missed=$((missed + 1))
  fi
done

echo "tx-rate-faults: $(( $(date +%s) - start )) s"
echo "tx-rate-faults: $caught caught, $missed not caught"
[ "$missed" -eq 0 ] && [ "$caught" -gt 0 ]
