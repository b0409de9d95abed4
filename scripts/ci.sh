#!/usr/bin/env bash
# Landing checks: function and coverage, four-state reset, flow to global placement, early sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
passed=0
failed=0

step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@"; then
    echo "=== $name: pass"
    passed=$((passed + 1))
  else
    echo "=== $name: FAIL"
    failed=$((failed + 1))
  fi
}

tools_present() {
  local tool
  for tool in yosys openroad verilator iverilog signoff; do
    if ! command -v "$tool" >/dev/null; then
      echo "missing tool: $tool"
      return 1
    fi
  done
}

step tools tools_present
step function signoff run signoff/weald_iov.toml --only lock,design,bench,mutants,coverage,faults --out build/signoff/ci_function -j "$THREADS"
step reset_xcheck make sim4
step flow_to_placement make ci-place FLOW_PLACE_THREADS="$THREADS"
step placed_integrity make check-placed
step floorplan_targets make check-floorplan
step early signoff run signoff/weald_iov.toml --early build/flow/9_place.odb --out build/signoff/ci_early -j "$THREADS"

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
