#!/usr/bin/env bash
# =============================================================================
# prove.sh : proof that mutant 18 changes no output
# =============================================================================
# usage: prove.sh BUILD_DIR
set -uo pipefail

here=$(dirname "$0")
work=$1

if ! command -v sby > /dev/null; then
  echo "proof-mutant18: FAIL  sby is not installed"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"
cp rtl/copy_engine.v "$here/pair.sv" "$here/mutant18.sby" "$work/"
python3 "$here/mutate.py" rtl/copy_engine.v "$work" || { echo "proof-mutant18: FAIL  no mutated copy"; exit 1; }
cd "$work"

# self-test: a variant that changes the outputs must fail
sby -f -j 1 mutant18.sby selftest > selftest.log 2>&1
if ! grep -q '^FAIL' mutant18_selftest/status 2> /dev/null; then
  echo "proof-mutant18: FAIL  the self-test found no difference on a variant that has one ($work/selftest.log)"
  exit 1
fi
echo "proof-mutant18: self-test fails as it must ($(cat mutant18_selftest/status))"

# Only PASS is a proof. An unknown or a time-out is a failure.
start=$SECONDS
sby -f -j 1 mutant18.sby proof > proof.log 2>&1
if ! grep -q '^PASS' mutant18_proof/status 2> /dev/null; then
  echo "proof-mutant18: FAIL  not proved ($(cat mutant18_proof/status 2> /dev/null), $work/proof.log)"
  exit 1
fi
echo "proof-mutant18: pass  proved in $((SECONDS - start)) s"
