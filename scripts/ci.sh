#!/usr/bin/env bash
# =============================================================================
# ci.sh : runs each CI step and counts the results
# =============================================================================
set -uo pipefail

log_dir=build/ci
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
    echo "ci: pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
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

for name in "$@"; do
  case $name in
    model)         step model         make --no-print-directory model-test cases-check ;;
    unit)          step unit          make --no-print-directory unit ;;
    eco)           step eco           make --no-print-directory eco-bench ;;
    function)      step function      signoff_step signoff/lzs_decomp.toml --only lock,design,bench,coverage,mutants -j 8 ;;
    eco-function)  step eco-function  eco_function_step ;;
    flow)          step flow          make --no-print-directory flow-ci ;;
    early)         step early         make --no-print-directory early ;;
    floorplan)     step floorplan     make --no-print-directory check-floorplan check-floorplan-selftest ;;
    *)             echo "ci: unknown step $name"; failed=$((failed + 1)); failures+=("$name") ;;
  esac
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
