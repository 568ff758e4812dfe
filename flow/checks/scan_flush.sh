#!/usr/bin/env bash
# usage: scan_flush.sh WORK TOP NETLIST... (blocks' netlists first)
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

work=$1
top=$2
shift 2
netlists=("$@")
threads=${SCAN_THREADS:-4}
seed=${SCAN_SEED:-1}
mkdir -p "$work"

for netlist in "${netlists[@]}"; do
  if [ ! -s "$netlist" ]; then
    echo "FAIL scan flush $top: no netlist $netlist"
    exit 1
  fi
done

if ! "$here/cell_models.sh" "$work/cells.v" > "$work/cells.log" 2>&1; then
  echo "FAIL scan flush $top: the cell models were not written, see $work/cells.log"
  exit 1
fi

# chains traced in the netlist; a broken chain is still simulated, so the flush shows it too
macros=("$root"/tb/macros/*.sv)
arguments=(--cells "$work/cells.v" --headers "${macros[@]}" --top "$top"
  --parameters "$work/scan_chains.svh" --instance "$work/scan_dut.svh" --members "$work/members.tsv"
  --copies "$work/netlists")
rm -rf "$work/netlists"
mkdir -p "$work/netlists"
for netlist in "${netlists[@]}"; do
  arguments+=(--netlist "$netlist")
done
python3 "$here/scan_chains.py" "${arguments[@]}" > "$work/chains.log" 2>&1
traced=$?
cat "$work/chains.log"
if [ ! -s "$work/scan_dut.svh" ]; then
  echo "FAIL scan flush $top: no chain table, see $work/chains.log"
  exit 1
fi

# two-state, with every register starting at a random value. The run takes seconds, so the C++
# is built without optimization, which takes about a third of the time
rm -rf "$work/obj"
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
    --x-assign unique --x-initial unique --top-module scan_flush_tb --Mdir "$work/obj" -I"$work" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$work/cells.v" "${macros[@]}" "$work"/netlists/*.v "$here/scan_flush_tb.sv" \
    > "$work/build.log" 2>&1; then
  echo "FAIL scan flush $top: the bench did not build, see $work/build.log"
  grep -m 5 '%Error' "$work/build.log"
  exit 1
fi
"$work/obj/Vscan_flush_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$work/sim.log" 2>&1
simulated=$?
grep -E '^(PASS|FAIL) |^scan flush:' "$work/sim.log"
if [ "$simulated" -ne 0 ] || ! grep -q '^scan flush:' "$work/sim.log"; then
  echo "FAIL scan flush $top: the simulation stopped with status $simulated, see $work/sim.log"
  exit 1
fi
if [ "$traced" -ne 0 ] || grep -q '^FAIL' "$work/sim.log"; then
  exit 1
fi
echo "PASS scan flush $top: every chain shifts its pattern out after its own length"
