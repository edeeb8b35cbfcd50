#!/usr/bin/env bash
# =============================================================================
# signoff.sh : both revisions to GDS, own checks and sign-off
# =============================================================================
set -uo pipefail

# Extra options of both sign-off runs, such as --record or --release
signoff_args=${SIGNOFF_ARGS:-}

log_dir=build/signoff_logs
mkdir -p "$log_dir"
times=$log_dir/steps.tsv
printf 'step\tresult\tseconds\tpeak_rss_mb\n' >"$times"

# Run one step, keep its log, its time and the peak resident memory of its
# largest process (GNU time's maximum resident set size of the children)
step() {
  local name=$1
  shift
  local start=$SECONDS
  local result=pass
  if ! /usr/bin/time -f '%M' -o "$log_dir/$name.rss" "$@" >"$log_dir/$name.log" 2>&1; then
    result=FAIL
  fi
  local seconds=$((SECONDS - start))
  local peak
  peak=$(tail -n 1 "$log_dir/$name.rss" 2>/dev/null)
  if ! [[ $peak =~ ^[0-9]+$ ]]; then
    result=FAIL
    peak=unknown
    echo "signoff: no memory figure for $name" >>"$log_dir/$name.log"
  else
    peak=$((peak / 1024))
  fi
  printf '%s\t%s\t%s\t%s\n' "$name" "$result" "$seconds" "$peak" >>"$times"
  if [ "$result" = pass ]; then
    echo "signoff: pass  $name ($seconds s, $peak MB)"
    return 0
  fi
  echo "signoff: FAIL  $name ($seconds s), last lines of $log_dir/$name.log:"
  tail -n 20 "$log_dir/$name.log" | sed 's/^/    /'
  return 1
}


# OPEN is the verdict while misses stand in signoff/pending, and passes the
# command's step only then: with no row there, only PASS does.
if grep -Eq '^[^#[:space:]]' signoff/pending; then
  verdicts='PASS|OPEN'
else
  verdicts='PASS'
fi
echo "signoff: accepted verdicts: $verdicts"

results=$log_dir/results
: >"$results"
record() { echo "$1 $2" >>"$results"; }
run_step() {
  local name=$1
  if step "$@"; then record pass "$name"; return 0; fi
  record fail "$name"
  return 1
}

# Base layout: routes, alone on the machine
if ! run_step layout make --no-print-directory gds views; then
  echo "signoff: no layout, so no check was run"
  echo "0 passed, 1 failed"
  exit 1
fi

# The base's own checks and sign-off beside the stateless edit, which does
# not route. A sign-off (20 to 26 GB) never runs beside a route (27 to 30 GB
# of the 47).
base_checks() {
  run_step scan-shift  make --no-print-directory scan-shift
  run_step reset-sim   make --no-print-directory reset-sim
  run_step reset-sim-netlist make --no-print-directory reset-sim-netlist
  run_step metrics     make --no-print-directory metrics METRICS_SPEF_DIR=build/flow/views
  run_step regions     make --no-print-directory regions
  run_step scan-skew   make --no-print-directory scan-skew METRICS_SPEF_DIR=build/flow/views
  run_step command bash -c "signoff run signoff/lzs_decomp.toml $signoff_args | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF ($verdicts)( |\$)'"
}
base_checks &
base_job=$!
edit_ok=1
run_step eco-edit make --no-print-directory eco-synth build/eco_layout/edit.odb || edit_ok=0
wait "$base_job"

# Stateless revision: its route alone, then its checks and sign-off
if [ "$edit_ok" -eq 1 ] && run_step eco-layout make --no-print-directory eco-layout eco-views; then
  run_step eco-scan-shift  make --no-print-directory eco-scan-shift
  run_step eco-reset-sim   make --no-print-directory eco-reset-sim
  run_step eco-reset-sim-netlist make --no-print-directory eco-reset-sim-netlist
  run_step eco-metrics     make --no-print-directory eco-metrics
  run_step eco-regions     make --no-print-directory eco-regions
  run_step eco-scan-skew   make --no-print-directory eco-scan-skew

  # Its configuration reads the patched RTL and bench from build/eco
  run_step eco-command bash -c "make --no-print-directory eco-design && signoff run signoff/lzs_decomp_eco.toml $signoff_args | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF ($verdicts)( |\$)'"
else
  echo "signoff: no layout of the stateless revision, so none of its checks was run"
  record fail eco-layout-checks
fi

passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^fail ' "$results")
echo "signoff: failed steps: $(grep '^fail ' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
echo "signoff: step times and peak memory in $times"
column -t "$times"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
