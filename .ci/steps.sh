#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name="$1"
  shift
  local log="build/ci/${name}.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS ${name} ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL ${name} ($((SECONDS - start)) s)"
    tail -n 40 "$log"
  fi
  tail -n 3 "$log" | sed 's/^/  /'
}

# sign-off verdicts: OPEN and PARTIAL exit 0, FAIL and ERROR do not
signoff_step() {
  local name="$1"
  shift
  step "$name" signoff run "$@" --out "build/ci/${name}"
}

step model python3 -m model.check
signoff_step top-function signoff/dcmp_top.toml --only lock,design,bench,coverage,mutants
signoff_step lane-function signoff/dcmp_lane.toml --only lock,design,coverage,mutants
step lane-flow make ci-flow
step lane-equivalence make equivalence-lane
signoff_step lane-early signoff/dcmp_lane.toml --early build/lane/gp.def
step top-synthesis make synth-top
signoff_step top-early signoff/dcmp_top.toml --early build/top/synth.v

echo "ci: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
