#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/model}
budget_s=300
threads=${MODEL_THREADS:-4}
mkdir -p "$build"

usage() {
  echo "usage: run.sh pass MODEL [SWITCH...]" >&2
  echo "       run.sh fail 'EXPECTED ERROR' MODEL SWITCH..." >&2
  exit 2
}

# Copy the model with the named rule switches turned off
variant() {
  local model=$1; shift
  local name=$model
  for switch in "$@"; do
    name=$name-no-$(echo "$switch" | tr 'A-Z_' 'a-z-')
  done
  cp "$here/$model.m" "$build/$name.m"
  for switch in "$@"; do
    if ! grep -q "^  $switch: true;" "$build/$name.m"; then
      echo "FAIL $name: $model.m has no switch $switch" >&2
      exit 1
    fi
    sed -i "s/^  $switch: true;/  $switch: false;/" "$build/$name.m"
  done
  echo "$name"
}

# Generate, compile and run one verifier; sets status and seconds
verify() {
  local name=$1 threads=$2 start
  rumur --threads "$threads" --output "$build/$name.c" "$build/$name.m" > "$build/$name.gen.log" 2>&1
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread
  start=$(date +%s)
  status=0
  timeout "$budget_s" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
}

[ $# -ge 2 ] || usage
mode=$1; shift

case $mode in
  pass)
    name=$(variant "$@")
    verify "$name" "$threads"
    explored=$(grep -E 'states, [0-9]+ rules fired' "$build/$name.log" | sed 's/^[[:space:]]*//; s/\.$//' || true)
    if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
      echo "FAIL $name (exit $status after $seconds s), see $build/$name.log"
      grep -E 'failed|violated|not hit|deadlock' "$build/$name.log" | head -5 || true
      exit 1
    fi
    echo "PASS $name: $explored, $seconds s wall on $threads threads"
    ;;
  fail)
    expected=$1; shift
    [ $# -ge 2 ] || usage
    name=$(variant "$@")
    # one thread gives the shortest counterexample, the same on every run
    verify "$name" 1
    if [ "$status" -ne 1 ] || ! grep -qF "$expected" "$build/$name.log"; then
      echo "FAIL $name: expected \"$expected\" (exit $status), see $build/$name.log"
      exit 1
    fi
    echo "PASS $name fails as expected: $expected"
    ;;
  *)
    usage
    ;;
esac
