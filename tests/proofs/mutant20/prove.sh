#!/usr/bin/env bash
# =============================================================================
# prove.sh : proof that mutant 20 of the stateless revision changes no output
# =============================================================================
# usage: prove.sh BUILD_DIR [PATCHED_RTL_DIR]
set -uo pipefail

here=$(dirname "$0")
work=$1
rtl=${2:-build/eco/rtl}

if ! command -v sby > /dev/null; then
  echo "proof-mutant20: FAIL  sby is not installed"
  exit 1
fi
if [ ! -f "$rtl/ingress_dispatch.v" ]; then
  echo "proof-mutant20: FAIL  no patched RTL in $rtl (make eco-rtl)"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"
cp "$rtl/ingress_dispatch.v" "$here/pair.sv" "$here/mutant20.sby" "$work/"
python3 "$here/mutate.py" "$rtl/ingress_dispatch.v" "$work" || { echo "proof-mutant20: FAIL  no mutated copy"; exit 1; }
cd "$work"

# self-test: the same proof on a variant that changes the outputs must fail
sby -f -j 1 mutant20.sby selftest > selftest.log 2>&1
if ! grep -q '^FAIL' mutant20_selftest/status 2> /dev/null; then
  echo "proof-mutant20: FAIL  the self-test found no difference on a variant that has one ($work/selftest.log)"
  exit 1
fi
echo "proof-mutant20: self-test fails as it must ($(cat mutant20_selftest/status))"

# Only PASS is a proof. An unknown or a time-out is a failure.
start=$SECONDS
sby -f -j 1 mutant20.sby proof > proof.log 2>&1
if ! grep -q '^PASS' mutant20_proof/status 2> /dev/null; then
  echo "proof-mutant20: FAIL  not proved ($(cat mutant20_proof/status 2> /dev/null), $work/proof.log)"
  exit 1
fi
echo "proof-mutant20: pass  proved in $((SECONDS - start)) s"
