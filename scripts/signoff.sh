#!/usr/bin/env bash
# Both levels from their sources to GDS and sign-off, then the project's own checks, with one
# summary at the end. Each step runs even when an earlier one failed, unless it needs a build
# that failed. The partition's sign-off runs beside the top's build, and the own checks beside
# the top's sign-off.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
cores=${SIGNOFF_CORES:-8}
partition_cores=${PARTITION_SIGNOFF_CORES:-4}
logs=build/signoff_all
rm -rf "$logs"
mkdir -p "$logs"

order=()

# Each step leaves its result in NAME.status: "pass SECONDS s" or "FAIL ..."
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "pass $((SECONDS - start)) s" >"$logs/$name.status"
  else
    echo "FAIL $((SECONDS - start)) s" >"$logs/$name.status"
  fi
  echo "   $name: $(cat "$logs/$name.status")"
}

passed() {
  [[ $(cat "$logs/$1.status" 2>/dev/null) == pass* ]]
}

# A step that needs another step's result is not run when that one failed
needs() {
  local name=$1 before=$2
  shift 2
  if passed "$before"; then
    step "$name" "$@"
  else
    echo "FAIL, not run: $before failed" >"$logs/$name.status"
    echo "== $name: $(cat "$logs/$name.status")"
  fi
}

# Builds: the partition to its views, ECO included, then the top on them
order+=(partition_build partition_signoff top_build bump_sources top_signoff)
step partition_build make --no-print-directory THREADS="$threads" abstract-corr_partition
needs partition_signoff partition_build \
  signoff run signoff/corr_partition.toml --record -j "$partition_cores" &
needs top_build partition_build make --no-print-directory THREADS="$threads" eco-ndola_corr

# The bump feed points are generated from the top's floorplan and committed
needs bump_sources top_build bash -c \
  'make --no-print-directory bump-sources && git diff --exit-code signoff/ndola_corr.power.toml'

# The top's sign-off once the partition's has ended, since both write the records
wait
needs top_signoff top_build signoff run signoff/ndola_corr.toml --record -j "$cores" &

# Own checks
order+=(scan_shift fourstate power_up latency slvt_share flat_timing floorplan clock_arrivals)
needs scan_shift top_build make --no-print-directory check-scan
step fourstate make --no-print-directory check-fourstate
step power_up make --no-print-directory check-power-up
needs latency top_build make --no-print-directory check-latency
needs slvt_share top_build make --no-print-directory check-slvt
needs flat_timing top_build make --no-print-directory check-flat-timing
needs floorplan top_build make --no-print-directory check-floorplan-levels
needs clock_arrivals top_build make --no-print-directory check-clock-arrivals
wait

echo
echo "Summary"
failed=0
for name in "${order[@]}"; do
  status=$(cat "$logs/$name.status" 2>/dev/null || echo "FAIL, no result")
  printf '  %-20s %s\n' "$name" "$status"
  [[ $status == pass* ]] || failed=$((failed + 1))
done
for log in "$logs/partition_signoff.log" "$logs/top_signoff.log"; do
  [[ -f $log ]] && grep -h '^SIGNOFF ' "$log" | tail -n 1 | sed 's/^/  /'
done
echo "$((${#order[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
