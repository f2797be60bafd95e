#!/usr/bin/env bash
# Flat timing of ndola_corr with both levels' final gates and parasitics, in OpenSTA.
# Usage: scripts/flat_timing.sh [--mode NAME=SDC ...] [--corners slow,fast,typical] [--jobs N]
#          [--out DIR]
# Without --mode it times func and shift with the top's constraints. Each mode and corner runs
# in an OpenSTA session of its own, at most N at once (3).
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "flat_timing FAIL: $*"
  exit 1
}

modes=()
corners=(slow fast typical)
jobs=3
out=build/flat
while [[ $# -gt 0 ]]; do
  [[ $# -ge 2 ]] || fail "option $1 needs a value"
  case $1 in
    --mode) modes+=("$2") ;;
    --corners) IFS=, read -ra corners <<<"$2" ;;
    --jobs) jobs=$2 ;;
    --out) out=$2 ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2
done
if [[ ${#modes[@]} -eq 0 ]]; then
  modes=(func=constraints/ndola_corr/func.sdc shift=constraints/ndola_corr/shift.sdc)
fi

# Both levels' final netlists and parasitics
top=ndola_corr
block=corr_partition
for file in build/$top/final/final.v build/$top/final/final.spef \
    build/$block/final/final.v build/$block/final/final.spef; do
  [[ -f $file ]] || fail "no $file"
done
for mode in "${modes[@]}"; do
  [[ $mode == *=* && -f ${mode#*=} ]] || fail "no constraints for mode $mode"
done
rm -rf "$out"
mkdir -p "$out/liberty"

# Views of each corner, as the flow lists them
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
flow_setting() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/$block/config.mk" \
    "print-$1" 2>/dev/null | sed -n "s/^$1: //p"
}
memories=$(flow_setting KIT_MEMORIES)
[[ -n $memories ]] || fail "no memory views listed; run make kit"

# OpenSTA drops the clock at an ICG cell whose SE is held high, through the condition on its
# CLK to GCLK fall arc, and so leaves every gated register of shift mode unclocked. The
# sessions read copies of the views with clock gates without that condition.
declare -A liberty
for corner in "${corners[@]}"; do
  case $corner in
    slow) setting=SLOW_LIB_FILES ;;
    fast) setting=FAST_LIB_FILES ;;
    typical) setting=TYP_LIB_FILES ;;
    *) fail "unknown corner $corner (slow, fast or typical)" ;;
  esac
  files=()
  for file in $(flow_setting $setting); do
    [[ -f $file ]] || fail "no view $file"
    if zgrep -q clock_gating_integrated_cell "$file"; then
      copy=$out/liberty/$(basename "$file" .gz)
      zcat -f "$file" | sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' >"$copy"
      file=$copy
    fi
    files+=("$file")
  done
  [[ ${#files[@]} -gt 0 ]] || fail "no views listed for the $corner corner"
  liberty[$corner]="${files[*]}"
done

# One session a mode and corner
session() {
  local mode=$1 sdc=$2 corner=$3
  local folder=$out/$mode/$corner
  local start=$SECONDS
  mkdir -p "$folder"
  FLAT_LIBERTY="${liberty[$corner]}" FLAT_MEMORIES="$memories" FLAT_SDC="$sdc" FLAT_OUT="$folder" \
    FLAT_TOP=$top FLAT_TOP_NETLIST=build/$top/final/final.v FLAT_TOP_SPEF=build/$top/final/final.spef \
    FLAT_BLOCK=$block FLAT_BLOCK_NETLIST=build/$block/final/final.v \
    FLAT_BLOCK_SPEF=build/$block/final/final.spef \
    sta -no_init -no_splash -exit scripts/flat_timing.tcl >"$folder/sta.log" 2>&1
  echo $? >"$folder/status"
  echo $((SECONDS - start)) >"$folder/seconds"
}

for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
      wait -n
    done
    session "${mode%%=*}" "${mode#*=}" "$corner" &
  done
done
wait

# Results
misses=()
{
  printf '%-6s %-8s %10s %12s %8s %10s %12s %8s %8s\n' mode corner setup_ps setup_tns_ps failing \
    hold_ps hold_tns_ps failing seconds
  for mode in "${modes[@]}"; do
    mode=${mode%%=*}
    for corner in "${corners[@]}"; do
      folder=$out/$mode/$corner
      if [[ $(cat "$folder/status") -ne 0 || ! -f $folder/summary.txt ]]; then
        misses+=("$mode/$corner did not finish, see $folder/sta.log")
        continue
      fi
      read -r _ setup setup_total setup_failing < <(grep '^setup ' "$folder/summary.txt")
      read -r _ hold hold_total hold_failing < <(grep '^hold ' "$folder/summary.txt")
      printf '%-6s %-8s %10s %12s %8s %10s %12s %8s %8s\n' "$mode" "$corner" "$setup" \
        "$setup_total" "$setup_failing" "$hold" "$hold_total" "$hold_failing" "$(cat "$folder/seconds")"
      while read -r _ problem; do
        misses+=("$mode/$corner $problem")
      done < <(grep '^problem ' "$folder/summary.txt")
      if [[ $setup_failing -gt 0 ]]; then
        misses+=("setup $mode/$corner $setup ps on $setup_failing endpoints")
      fi
      if [[ $hold_failing -gt 0 ]]; then
        misses+=("hold $mode/$corner $hold ps on $hold_failing endpoints")
      fi
    done
  done
  echo
  for mode in "${modes[@]}"; do
    mode=${mode%%=*}
    for corner in "${corners[@]}"; do
      [[ -f $out/$mode/$corner/levels.txt ]] && sed "s|^|$mode/$corner |" "$out/$mode/$corner/levels.txt"
    done
  done
} >"$out/results.txt"
cat "$out/results.txt"

if [[ ${#misses[@]} -eq 0 ]]; then
  echo "flat_timing PASS"
else
  summary=$(printf '%s; ' "${misses[@]}")
  echo "flat_timing FAIL: ${summary%; }"
  exit 1
fi
