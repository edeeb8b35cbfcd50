#!/usr/bin/env bash
# =============================================================================
# bench_runs.sh : runs a testbench once per plusargs line
# =============================================================================
# usage: bench_runs.sh RUNS_FILE
# Each line of RUNS_FILE is a bench binary and the plusargs of one run. The
# log goes beside the binary's folder. A run passes when its log ends with
# BENCH PASS and holds no BENCH FAIL.
set -uo pipefail

runs=$1
period=+period_ns=1.111
limit=300
passed=0
failed=0

if [ ! -s "$runs" ]; then
  echo "bench runs: FAIL  no runs in $runs"
  echo "0 passed, 1 failed"
  exit 1
fi

while read -r bench args; do
  [ -z "$bench" ] && continue
  folder=$(dirname "$(dirname "$bench")")
  mkdir -p "$folder" 2> /dev/null
  name=$(basename "$folder")
  log="$folder/$(echo "$args" | tr -d '+' | tr ' ' ',').log"
  start=$SECONDS
  if [ -x "$bench" ]; then
    timeout "$limit" "$bench" $args $period < /dev/null > "$log" 2>&1
    code=$?
  else
    echo "no bench binary $bench" > "$log"
    code=127
  fi
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  figure=$(grep -h '^FIGURE' "$log" | tr '\n' ' ')
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "$name: pass  $args ($((SECONDS - start)) s) $figure"
  else
    failed=$((failed + 1))
    echo "$name: FAIL  $args (exit $code, $((SECONDS - start)) s), $log:"
    grep -E 'BENCH FAIL|%Error|Assertion' "$log" | head -n 8 | sed 's/^/    /'
  fi
done < "$runs"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
