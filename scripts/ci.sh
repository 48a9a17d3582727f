#!/usr/bin/env bash
# Runs every check of a landing and ends with a line of passed and failed counts.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# A check whose tool is missing fails rather than being skipped.
for command in signoff make python3 verilator openroad; do
  command -v "$command" > /dev/null || { echo "missing command: $command"; exit 1; }
done

mkdir -p build
step bench-src make bench-src
step model make model-test
step unit make unit-test
step reset-x make xprop
step reset-cross make reset-cross
step random-start make bench-random-start THREADS="$threads"
step sram-activity make sram-activity THREADS="$threads"
step function signoff run signoff/trc.toml --only lock,design,bench,mutants,coverage -j "$threads" --out build/signoff/ci-function
step flow make place THREADS="$threads"
step route make final THREADS="$threads"
step flow-gate python3 scripts/flow_gate.py
step sram-gates make sram-gates
step spares make spares
step spare-cases python3 tests/cases/spares/spare_cases.py build/place/trc_top.def --out build/spare_cases
step equivalence make equiv-final THREADS="$threads"
step early signoff run signoff/trc.toml --early build/place/trc_top.def -j "$threads" --out build/signoff/ci-early
step floorplan make checks
step scan make scan-sim
step threshold-mix make vt
step ir-sources make ir-sources-check


if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
