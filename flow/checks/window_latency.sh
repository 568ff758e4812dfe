#!/usr/bin/env bash
# usage: window_latency.sh WORK [--netlists LANE.v TOP.v] [TEST...]; every run of the bench when
# no test is named, or directed and ecc alone on netlists. A run is a test name with the plusargs
# that follow it in design.json, as in "reset_core +verilator+rand+reset+2"
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

# paths as given, from the caller's folder
work=$(realpath -m "$1")
shift
netlists=()
if [ "${1:-}" = "--netlists" ]; then
  if [ $# -lt 3 ]; then
    echo "FAIL window latency: --netlists takes the lane's and the top's netlist"
    exit 1
  fi
  netlists=("$(realpath -m "$2")" "$(realpath -m "$3")")
  shift 3
fi
cd "$root"
tests=("$@")
threads=${WINDOW_THREADS:-4}
limit=${WINDOW_LIMIT:-6}
mkdir -p "$work"

for netlist in "${netlists[@]}"; do
  if [ ! -s "$netlist" ]; then
    echo "FAIL window latency: no netlist $netlist"
    exit 1
  fi
done

# bench runs
if ! mapfile -t runs < <(python3 -c 'import json; print("\n".join(a[len("+test="):] for a in json.load(open("design.json"))["bench"]["plusargs"] if a.startswith("+test=")))'); then
  echo "FAIL window latency: cannot read the bench runs of design.json"
  exit 1
fi
chosen=${#tests[@]}
if [ ${#tests[@]} -eq 0 ]; then
  # the workload and the other runs take too long on gates, so netlists get only the runs that
  # cover copy reads, context reads and read faults on every lane
  for run in "${runs[@]}"; do
    read -r test _ <<< "$run"
    if [ ${#netlists[@]} -eq 0 ] || [ "$test" = directed ] || [ "$test" = ecc ]; then
      tests+=("$run")
    fi
  done
  if [ ${#tests[@]} -eq 0 ]; then
    echo "FAIL window latency: design.json names no bench run for this check"
    exit 1
  fi
fi

# sources
# the bench and the gates give C++ files of several megabytes that take far longer to compile
# optimized than the runs take without optimization
options=(-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")
if [ ${#netlists[@]} -eq 0 ]; then
  source="the RTL"
  if ! python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' > "$work/files.f"; then
    echo "FAIL window latency: cannot read the file lists of design.json"
    exit 1
  fi
else
  source="the netlists ${netlists[*]}"
  if ! "$here/cell_models.sh" "$work/cells.v" > "$work/cells.log" 2>&1; then
    echo "FAIL window latency: the cell models were not written, see $work/cells.log"
    exit 1
  fi
  rm -rf "$work/netlists"
  mkdir -p "$work/netlists"
  if ! python3 - "$here" "$work/netlists" "${netlists[@]}" > "$work/copies.log" 2>&1 <<'PYTHON'
import sys
from pathlib import Path
sys.path.insert(0, sys.argv[1])
from scan_chains import Parser, simulation_copy
for number, path in enumerate(sys.argv[3:]):
    simulation_copy(path, Parser(Path(path).read_text(), path).modules(), sys.argv[2], number)
PYTHON
  then
    echo "FAIL window latency: the netlists were not read, see $work/copies.log"
    exit 1
  fi
  if ! python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' > "$work/bench.f"; then
    echo "FAIL window latency: cannot read the bench files of design.json"
    exit 1
  fi
  { echo "$work/cells.v"; ls "$work"/netlists/*.v; cat "$work/bench.f"; } > "$work/files.f"
  options+=(+define+WINDOW_NETLIST -Wwarn-PINMISSING)
fi
names=$(for run in "${tests[@]}"; do read -r test _ <<< "$run"; printf '%s ' "$test"; done)
echo "info  window latency: $source, bench runs ${names% }"
if [ ${#netlists[@]} -ne 0 ] && [ "$chosen" -eq 0 ]; then
  echo "info  window latency: the netlists run directed and ecc only, every other run is left to the RTL"
fi

start=$SECONDS
rm -rf "$work/obj"
if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MULTITOP --x-assign unique --x-initial unique --top-module window_latency_tb \
    -GLIMIT="$limit" "${options[@]}" --Mdir "$work/obj" -Irtl -Itb tb/macros/*.sv -f "$work/files.f" \
    "$here/window_latency_probe.sv" "$here/window_latency_tb.sv" > "$work/build.log" 2>&1; then
  echo "FAIL window latency: the bench did not build, see $work/build.log"
  grep -m 5 '%Error' "$work/build.log"
  exit 1
fi
echo "info  window latency: built in $((SECONDS - start)) s"

# every port of the top's netlist must be connected, scan_en and scan_in held low by the bench as
# on the RTL. Cells with an output left open are normal in the netlists and are not looked at
if [ ${#netlists[@]} -ne 0 ] && grep -q 'PINMISSING: tb/\|PINNOTFOUND' "$work/build.log"; then
  echo "FAIL window latency: the bench does not match the ports of the netlists, see $work/build.log"
  grep -m 5 'PINMISSING: tb/\|PINNOTFOUND' "$work/build.log"
  exit 1
fi

failed=0
for run in "${tests[@]}"; do
  read -r test extra <<< "$run"
  read -r -a extra_args <<< "${extra:-}"
  log=$work/run_$test.log
  start=$SECONDS
  # a failed assertion is printed and the run goes on, so that the probes still report
  "$work/obj/Vwindow_latency_tb" +verilator+seed+1 +verilator+error+limit+1000000 +test="$test" \
    +period_ns=1.06667 "${extra_args[@]}" > "$log" 2>&1
  status=$?
  echo "info  window latency test $test: ran in $((SECONDS - start)) s"
  if [ "$status" -ne 0 ] || grep -q 'BENCH FAIL\|%Error' "$log" || ! grep -q '^summary:' "$log"; then
    echo "FAIL window latency test $test: the bench failed or reported an error (status $status), see $log"
    grep -m 3 'BENCH FAIL\|%Error\|Assertion' "$log" | sed 's/^/  /'
    failed=1
  fi
  sed -n "s/^\(PASS\|FAIL\|info \) window latency \(lane [0-9]*\): /\1 window latency test $test \2: /p" "$log"

  # on the RTL the port probes must count exactly what the engine probes count
  for lane in 0 1 2 3; do
    engine=$(sed -n "s/^.... window latency lane $lane: //p" "$log")
    port=$(sed -n "s/^.... window latency port lane $lane: //p" "$log")
    if [ ${#netlists[@]} -eq 0 ] && [ "$engine" != "$port" ]; then
      echo "FAIL window latency test $test lane $lane: the lane's ports give '$port', the copy engine '$engine'"
    fi
  done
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
echo "PASS window latency: every lane's window reads are back within $limit cycles in ${#tests[@]} bench runs on $source"
