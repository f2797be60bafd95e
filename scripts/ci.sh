#!/usr/bin/env bash
# Landing checks: each step runs even when an earlier one failed, and the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
  grep -E '^SIGNOFF ' "$log" | tail -n 1 | sed 's/^/   /'
}

mkdir -p build/ci

# Sources, bench, mutants and coverage at both levels
cores=${SIGNOFF_CORES:-12}
step partition_function signoff run signoff/corr_partition.toml -j "$cores" \
  --only "${PARTITION_CHECKS:-lock,design,bench,mutants,coverage}" --out build/signoff/ci_corr_partition
step top_function signoff run signoff/ndola_corr.toml -j "$cores" \
  --only "${TOP_CHECKS:-lock,design,bench,mutants,coverage}" --out build/signoff/ci_ndola_corr

# Four-state reset simulation of the top, and its bad input
step fourstate make --no-print-directory check-fourstate
step fourstate_rejects_bad_input make --no-print-directory check-fourstate-fails

# The partition through global placement, its gates and the floorplan check
step partition_flow make --no-print-directory flow-ci
step partition_scan scripts/scan_shift.sh --netlist build/corr_partition/placed.odb corr_partition
step scan_check_rejects_bad_input make --no-print-directory check-scan-fails
step floorplan_check_rejects_bad_input make --no-print-directory check-floorplan-fails
step flow_gates_reject_bad_input make --no-print-directory ci-checks-fail

# Constraints of every level against the limits, the top on its netlist with the partition a
# black box
step partition_early signoff run signoff/corr_partition.toml -j "$cores" --early build/corr_partition/placed.odb
step top_synth make --no-print-directory synth-ndola_corr-early
step top_early signoff run signoff/ndola_corr.toml -j "$cores" --early build/ndola_corr/early/synth.v

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
