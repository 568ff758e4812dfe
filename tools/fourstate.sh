#!/usr/bin/env bash
# usage: fourstate.sh WORK [NETLIST...]; the RTL of design.json when no netlist is given, else the
# netlists (blocks first) with the kit's cells as written from the Liberty
set -uo pipefail
cd "$(dirname "$0")/.."

work=${1:-build/checks/fourstate}
shift
netlists=("$@")
time_limit=${FOURSTATE_TIMEOUT:-900}
mkdir -p "$work"

list=$work/files.f
parameters=()
if [ ${#netlists[@]} -eq 0 ]; then
  source="RTL"
  if ! python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$list"; then
    echo "FAIL fourstate: cannot read the RTL list from design.json"
    exit 1
  fi
else
  source="netlists ${netlists[*]}"
  parameters=(-GJUDGE_SCAN_OUT=0)
  for netlist in "${netlists[@]}"; do
    if [ ! -s "$netlist" ]; then
      echo "FAIL fourstate: no netlist $netlist"
      exit 1
    fi
  done
  if ! flow/checks/cell_models.sh "$work/cells.v" > "$work/cells.log" 2>&1; then
    echo "FAIL fourstate: the cell models were not written, see $work/cells.log"
    exit 1
  fi
  { echo "$work/cells.v"; printf '%s\n' "${netlists[@]}"; } > "$list"
fi
ls tb/macros/*.sv >> "$list"
echo flow/checks/fourstate_tb.sv >> "$list"
echo "info  fourstate: $source"

# four states from an unknown start, so no --two-state option
timeout "$time_limit" poppy sim -f "$list" --top fourstate_tb --timescale 1ns/1ps --threads 4 -nospecify \
  "${parameters[@]}" \
  > "$work/sim.log" 2>&1
status=$?

grep -E "^(PASS|FAIL|info ) fourstate|^fourstate:" "$work/sim.log"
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
