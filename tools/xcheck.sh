#!/bin/bash
# usage: tools/xcheck.sh OUT_DIR SOURCES.f
set -u -o pipefail

fail() {
  echo "xcheck: FAIL: $*"
  exit 1
}

[ $# -eq 2 ] || fail "usage: tools/xcheck.sh OUT_DIR SOURCES.f"
out=$1
sources=$2
time_limit=${XCHECK_TIMEOUT:-120}
threads=${THREADS:-4}

# inputs
command -v poppy >/dev/null 2>&1 || fail "simulator poppy not found"
[ -s "$sources" ] || fail "source list $sources missing or empty"
while read -r file; do
  [ -n "$file" ] || continue
  [ -f "$file" ] || fail "source $file missing"
done < "$sources"
mkdir -p "$out" || fail "cannot make $out"
log=$out/xcheck.log
rm -f "$log"

# four-state run: registers start at x, kit cells in their functional form, no timing
timeout "$time_limit" poppy sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
  --threads "$threads" --build-threads "$threads" --seed 1 \
  -f "$sources" --top xcheck_tb > "$log" 2>&1
status=$?

grep '^xcheck: ' "$log"

# verdict: exit 0 and the bench's own closing line, nothing less
if [ "$status" -eq 124 ]; then
  fail "simulation stopped after $time_limit s, see $log"
elif [ "$status" -ne 0 ]; then
  grep -E '^(FATAL|ERROR)|error:' "$log" | head -20
  fail "simulator exit $status, see $log"
elif [ "$(grep -c '^xcheck: pass$' "$log")" -ne 1 ]; then
  fail "no closing pass line in $log"
fi
echo "xcheck: log in $log"
