#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

work=${1:-build/checks/fourstate}
time_limit=${FOURSTATE_TIMEOUT:-900}
mkdir -p "$work"

list=$work/files.f
if ! python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$list"; then
  echo "FAIL fourstate: cannot read the RTL list from design.json"
  exit 1
fi
ls tb/macros/*.sv >> "$list"
echo flow/checks/fourstate_tb.sv >> "$list"

# four states from an unknown start, so no --two-state option
timeout "$time_limit" poppy sim -f "$list" --top fourstate_tb --timescale 1ns/1ps --threads 4 \
  > "$work/sim.log" 2>&1
status=$?

grep -E "^(PASS|FAIL) fourstate|^fourstate:" "$work/sim.log"
failed=0
if [ "$status" -eq 124 ]; then
  echo "FAIL fourstate: the simulation ran past ${time_limit} s"
  failed=1
elif [ "$status" -ne 0 ]; then
  assertions=$(grep -ci "assert" "$work/sim.log")
  echo "FAIL fourstate: the simulator exited with $status ($assertions assertion messages, see $work/sim.log)"
  grep -i -m 5 "assert\|error" "$work/sim.log" | sed 's/^/  /'
  failed=1
fi
if ! grep -q "^fourstate:" "$work/sim.log"; then
  echo "FAIL fourstate: the harness did not finish"
  failed=1
fi
if grep -q "^FAIL fourstate" "$work/sim.log"; then
  failed=1
fi
exit $failed
