#!/bin/sh
# Model-check the update messages and the pipe stages with rumur.
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/model}/murphi
threads=4
limit=300
failures=0
mkdir -p "$build"

# run one model: name, source, patch or "-", expected message or "pass"
check() {
  name=$1
  source=$2
  patch=$3
  expect=$4
  cp "$here/$source" "$build/$name.m"
  if [ "$patch" != "-" ] && ! patch -s "$build/$name.m" "$here/faults/$patch"; then
    echo "$name: FAIL, patch does not apply"
    failures=$((failures + 1))
    return
  fi
  if ! rumur --threads $threads --quiet "$build/$name.m" -o "$build/$name.c" ||
     ! cc -O2 -mcx16 -w -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "$name: FAIL, does not build"
    failures=$((failures + 1))
    return
  fi

  start=$(date +%s)
  timeout $limit "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(($(date +%s) - start))
  explored=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -n 1)
  found=$(grep -A 2 'error trace for the error' "$build/$name.log" | sed -n '3s/^[[:space:]]*//p')

  if [ $status -eq 124 ]; then
    verdict="FAIL, cut at $limit s"
  elif [ "$expect" = pass ] && [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    verdict="pass"
  elif [ "$expect" = pass ]; then
    verdict="FAIL, exit $status: ${found:-no error trace}"
  elif [ $status -ne 0 ] && [ "$found" = "$expect" ]; then
    verdict="fails as expected: $found"
  else
    verdict="FAIL, expected \"$expect\" but exit $status: ${found:-no error trace}"
  fi
  echo "$name: $verdict ($explored, $seconds s)"
  case $verdict in
    FAIL*) failures=$((failures + 1)) ;;
  esac
}

check update_messages update_messages.m - pass
check pipe_stages pipe_stages.m - pass

check swap_before_fill update_messages.m swap_before_fill.patch 'invariant "ownership" failed'
check bitmap_row_whole update_messages.m bitmap_row_whole.patch 'invariant "data" failed'
check no_notice pipe_stages.m no_notice.patch 'request and slot reach S0 together'
check early_l32 pipe_stages.m early_l32.patch 'two accesses to one macro in a cycle'
check early_ready pipe_stages.m early_ready.patch 'lookup reads a table that the clear has not reached'
check other_row pipe_stages.m other_row.patch 'slot reads and writes two rows of one macro'

if [ $failures -ne 0 ]; then
  echo "$failures model check(s) failed"
  exit 1
fi
echo "all model checks as expected"
