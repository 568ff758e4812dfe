#!/usr/bin/env bash
# usage: window_latency.sh WORK [TEST...]; every run of the bench when none is named. A run is a
# test name with the plusargs that follow it in design.json, as in "reset_core +verilator+rand+reset+2"
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"

work=$1
shift
tests=("$@")
threads=${WINDOW_THREADS:-4}
limit=${WINDOW_LIMIT:-6}
mkdir -p "$work"

if ! python3 - "$work/files.f" <<'PYTHON'
import json, sys
design = json.load(open("design.json"))
with open(sys.argv[1], "w") as stream:
    stream.write("\n".join(design["files"] + design["bench"]["files"]) + "\n")
PYTHON
then
  echo "FAIL window latency: cannot read the file lists of design.json"
  exit 1
fi
if [ ${#tests[@]} -eq 0 ]; then
  mapfile -t tests < <(python3 -c 'import json; print("\n".join(a[len("+test="):] for a in json.load(open("design.json"))["bench"]["plusargs"] if a.startswith("+test=")))')
  if [ ${#tests[@]} -eq 0 ]; then
    echo "FAIL window latency: design.json names no bench run"
    exit 1
  fi
fi

rm -rf "$work/obj"
if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MULTITOP --x-assign unique --x-initial unique --top-module window_latency_tb \
    -GLIMIT="$limit" --Mdir "$work/obj" -Irtl -Itb tb/macros/*.sv -f "$work/files.f" \
    "$here/window_latency_probe.sv" "$here/window_latency_tb.sv" > "$work/build.log" 2>&1; then
  echo "FAIL window latency: the bench did not build, see $work/build.log"
  grep -m 5 '%Error' "$work/build.log"
  exit 1
fi

failed=0
for run in "${tests[@]}"; do
  read -r test extra <<< "$run"
  read -r -a extra_args <<< "${extra:-}"
  log=$work/run_$test.log
  # a failed assertion is printed and the run goes on, so that the probes still report
  "$work/obj/Vwindow_latency_tb" +verilator+seed+1 +verilator+error+limit+1000000 +test="$test" \
    +period_ns=1.06667 "${extra_args[@]}" > "$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] || grep -q 'BENCH FAIL\|%Error' "$log" || ! grep -q '^summary:' "$log"; then
    echo "FAIL window latency test $test: the bench failed or reported an error (status $status), see $log"
    grep -m 3 'BENCH FAIL\|%Error\|Assertion' "$log" | sed 's/^/  /'
    failed=1
  fi
  sed -n "s/^\(PASS\|FAIL\|info \) window latency \(lane [0-9]*\): /\1 window latency test $test \2: /p" "$log"
done > "$work/latency.log"
cat "$work/latency.log"

# every lane must have read the window in some test
for lane in 0 1 2 3; do
  lines=$(grep -E "^(PASS|FAIL) window latency test .* lane $lane: [0-9]+ reads" "$work/latency.log")
  reads=$(sed -n 's/.*: \([0-9]*\) reads.*/\1/p' <<< "$lines" | awk '{ total += $1 } END { print total + 0 }')
  longest=$(sed -n 's/.* reads, [0-9]* to \([0-9]*\) cycles.*/\1/p' <<< "$lines" | sort -n | tail -1)
  if [ "$reads" -eq 0 ]; then
    echo "FAIL window latency lane $lane: no window read in any test"
    failed=1
  else
    echo "info  window latency lane $lane: $reads reads, at most $longest cycles"
  fi
done
if grep -q '^FAIL' "$work/latency.log"; then
  failed=1
fi
if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "PASS window latency: every lane's window reads are back within $limit cycles in ${#tests[@]} tests"
