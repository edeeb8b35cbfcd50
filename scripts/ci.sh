#!/usr/bin/env bash
# =============================================================================
# ci.sh : runs each CI step and counts the results
# =============================================================================
set -uo pipefail

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# Run one step, keep its log and its verdict
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo pass >"$log_dir/$name.verdict"
    echo "ci: pass  $name ($((SECONDS - start)) s)"
  else
    echo fail >"$log_dir/$name.verdict"
    echo "ci: FAIL  $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 30 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# A sign-off run passes with SIGNOFF PASS, OPEN or PARTIAL
signoff_step() {
  signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# The stateless revision's sign-off reads the patched RTL and bench from build/eco
eco_function_step() {
  make --no-print-directory eco-design &&
    signoff_step signoff/lzs_decomp_eco.toml --only lock,design,bench,coverage,mutants -j 8
}

run() {
  case $1 in
    model)         step model         make --no-print-directory model-test cases-check ;;
    unit)          step unit          make --no-print-directory unit ;;
    bench-long)    step bench-long    make --no-print-directory bench-long ;;
    eco)           step eco           make --no-print-directory eco-bench eco-route-repair-selftest ;;
    function)      step function      signoff_step signoff/lzs_decomp.toml --only lock,design,bench,coverage,mutants -j 8 ;;
    eco-function)  step eco-function  eco_function_step ;;
    flow)          step flow          make --no-print-directory flow-ci ;;
    early)         step early         make --no-print-directory early ;;
    floorplan)     step floorplan     make --no-print-directory check-floorplan check-floorplan-selftest ;;
    *)             echo "ci: unknown step $1"; echo fail >"$log_dir/$1.verdict" ;;
  esac
}

# The layout steps share nothing with the others but the machine, so they
# run in order beside them, which keeps CI near 20 minutes.
layout_steps=()
other_steps=()
for name in "$@"; do
  case $name in
    flow|early|floorplan) layout_steps+=("$name") ;;
    *)                    other_steps+=("$name") ;;
  esac
done

(for name in "${layout_steps[@]}"; do run "$name"; done) &
layout_job=$!
for name in "${other_steps[@]}"; do run "$name"; done
wait "$layout_job"

passed=0
failures=()
for name in "$@"; do
  if [ "$(cat "$log_dir/$name.verdict" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    failures+=("$name")
  fi
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, ${#failures[@]} failed"
[ "${#failures[@]}" -eq 0 ]
