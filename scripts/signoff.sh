#!/usr/bin/env bash
# =============================================================================
# signoff.sh : both revisions to GDS, own checks and sign-off
# =============================================================================
set -uo pipefail

# Extra options of both sign-off runs, such as --record or --release
signoff_args=${SIGNOFF_ARGS:-}

log_dir=build/signoff_logs
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# Run one step, keep its log
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: FAIL  $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 20 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# Layout first: nothing below can run without it
step layout make --no-print-directory gds views
if [ "$failed" -ne 0 ]; then
  echo "signoff: no layout, so no check was run"
  echo "$passed passed, $failed failed"
  exit 1
fi

# Own checks on the final netlist and database
step scan-shift  make --no-print-directory scan-shift
step reset-sim   make --no-print-directory reset-sim
step metrics     make --no-print-directory metrics METRICS_SPEF_DIR=build/flow/views
step regions     make --no-print-directory regions

# The sign-off command, every group in both modes. OPEN is the verdict while
# misses stand in signoff/pending, and passes this step only then: with no
# row there, only PASS does.
if grep -Eq '^[^#[:space:]]' signoff/pending; then
  verdicts='PASS|OPEN'
else
  verdicts='PASS'
fi
echo "signoff: accepted verdicts: $verdicts"
step command bash -c "signoff run signoff/lzs_decomp.toml $signoff_args | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF ($verdicts)( |\$)'"

# Stateless revision, edited into a copy of the base's final database
before=$failed
step eco-layout make --no-print-directory eco-synth eco-layout eco-views
if [ "$failed" -gt "$before" ]; then
  echo "signoff: no layout of the stateless revision, so none of its checks was run"
else
  step eco-scan-shift  make --no-print-directory eco-scan-shift
  step eco-reset-sim   make --no-print-directory eco-reset-sim
  step eco-metrics     make --no-print-directory eco-metrics
  step eco-regions     make --no-print-directory eco-regions

  # Its configuration reads the patched RTL and bench from build/eco
  step eco-command bash -c "make --no-print-directory eco-design && signoff run signoff/lzs_decomp_eco.toml $signoff_args | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF ($verdicts)( |\$)'"
fi

echo "signoff: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
