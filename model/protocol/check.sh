#!/bin/sh
# ============================================================================
# check.sh : build and run one configuration of a Murphi model
# ============================================================================
#
# usage: check.sh MODEL RUN [NAME=VALUE ...]
# Each NAME=VALUE replaces that constant of MODEL.m. The run fails on an
# error trace, a crash or the time limit.

set -eu

model=$1
run=$2
shift 2

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-build/protocol}
limit=${MODEL_SECONDS:-300}
threads=${MODEL_THREADS:-4}

command -v rumur > /dev/null || { echo "check.sh: rumur not found" >&2; exit 2; }
mkdir -p "$build"

source="$build/$model-$run.m"
cp "$here/$model.m" "$source"
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $name: " "$source" || { echo "check.sh: no constant $name in $model.m" >&2; exit 2; }
  sed -i "s/^  $name: .*/  $name: $value;/" "$source"
done

deadlock=stuck
if [ "$model" = pipeline ]; then
  deadlock=off
fi

rumur --threads "$threads" --pack-state off --deadlock-detection "$deadlock" \
      --output "$build/$model-$run.c" "$source"
cc -O2 -mcx16 -o "$build/$model-$run" "$build/$model-$run.c" -lpthread

status=0
timeout "$limit" "$build/$model-$run" > "$build/$model-$run.log" 2>&1 || status=$?
result=$(grep -E "states, .* rules fired" "$build/$model-$run.log" | tail -1 | sed 's/^[[:space:]]*//')
if [ "$status" -eq 124 ]; then
  echo "$model $run: FAIL, over $limit s"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$model-$run.log"; then
  grep -m1 -E "failed|read of|deadlock" "$build/$model-$run.log" || true
  echo "$model $run: FAIL ($result), see $build/$model-$run.log"
  exit 1
fi
echo "$model $run: pass, $result"
