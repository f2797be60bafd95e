#!/usr/bin/env bash
# Clock arrival at the register and partition clock pins of a finished level, in OpenSTA.
# Usage: scripts/clock_arrivals.sh [--level LEVEL] [--build DIR] [--sdc FILE]
#          [--corners slow,fast,typical] [--max-spread PS] [--jobs N] [--out DIR]
# The build folder defaults to $BUILD, else build, and the constraints to the level's func.sdc.
# --max-spread bounds the level's own core_clk registers of the main tree, off the early branch
# and the taps, at the slow corner.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "clock_arrivals FAIL: $*"
  exit 1
}

level=ndola_corr
build=${BUILD:-build}
corners=(slow fast)
sdc=
max_spread=
jobs=2
out=
while [[ $# -gt 0 ]]; do
  [[ $# -ge 2 ]] || fail "option $1 needs a value"
  case $1 in
    --level) level=$2 ;;
    --build) build=$2 ;;
    --sdc) sdc=$2 ;;
    --corners) IFS=, read -ra corners <<<"$2" ;;
    --max-spread) max_spread=$2 ;;
    --jobs) jobs=$2 ;;
    --out) out=$2 ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2
done
[[ -z $max_spread || $max_spread =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "--max-spread takes ps, not '$max_spread'"
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "--jobs takes a count, not '$jobs'"
[[ -d $build ]] || fail "no build folder $build"
build=$(cd "$build" && pwd)
out=${out:-$build/clock_arrivals}

# The level's netlist, parasitics and constraints
netlist=$build/$level/final/final.v
spef=$build/$level/final/final.spef
sdc=${sdc:-constraints/$level/func.sdc}
for file in flow/$level/config.mk $netlist $spef $sdc; do
  [[ -f $file ]] || fail "no $file"
done
rm -rf "$out"
mkdir -p "$out"

# Views of each corner, as the flow lists them
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
flow_setting() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/$level/config.mk" \
    BUILD="$build" WORK_HOME="$build/$level" "print-$1" 2>/dev/null | sed -n "s/^$1: //p"
}
declare -A liberty views
for corner in "${corners[@]}"; do
  case $corner in
    slow) setting=SLOW_LIB_FILES level_setting=LEVEL_SLOW_LIBS ;;
    fast) setting=FAST_LIB_FILES level_setting=LEVEL_FAST_LIBS ;;
    typical) setting=TYP_LIB_FILES level_setting=LEVEL_TYP_LIBS ;;
    *) fail "unknown corner $corner (slow, fast or typical)" ;;
  esac
  files=$(flow_setting $setting)
  [[ -n $files ]] || fail "no views listed for the $corner corner"
  for file in $files; do
    [[ -f $file ]] || fail "no view $file"
  done
  liberty[$corner]=$files
  views[$corner]=$(flow_setting $level_setting)
  for file in ${views[$corner]}; do
    [[ " $files " == *" $file "* ]] || fail "partition view $file is not among the $corner views"
  done
done
if [[ -n $max_spread && " ${corners[*]} " != *" slow "* ]]; then
  fail "--max-spread needs the slow corner"
fi

# One session a corner
session() {
  local corner=$1
  local folder=$out/$corner
  mkdir -p "$folder"
  ARRIVALS_LIBERTY="${liberty[$corner]}" ARRIVALS_VIEWS="${views[$corner]}" ARRIVALS_CORNER=$corner \
    ARRIVALS_TOP=$level ARRIVALS_NETLIST=$netlist ARRIVALS_SPEF=$spef ARRIVALS_SDC=$sdc \
    ARRIVALS_OUT=$folder \
    sta -no_init -no_splash -exit scripts/clock_arrivals.tcl >"$folder/sta.log" 2>&1
  echo $? >"$folder/status"
}

for corner in "${corners[@]}"; do
  while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
    wait -n
  done
  session "$corner" &
done
wait

# Every session finished, and every summary line read
misses=()
for corner in "${corners[@]}"; do
  folder=$out/$corner
  if [[ $(cat "$folder/status") -ne 0 || ! -f $folder/summary.tsv ]]; then
    misses+=("$corner did not finish: $(grep -m1 -i '^error' "$folder/sta.log")")
    continue
  fi
  warnings=$(grep -c -i -E '^(warning|error)' "$folder/sta.log")
  if [[ $warnings -gt 0 ]]; then
    misses+=("$corner: $warnings warnings, such as '$(grep -m1 -i -E '^(warning|error)' "$folder/sta.log")'")
  fi
  while IFS=$'\t' read -r kind _ rest; do
    case $kind in
      group | overall) ;;
      problem) misses+=("$corner $rest") ;;
      *) misses+=("$corner: unparsed summary line '$kind $rest'") ;;
    esac
  done <"$folder/summary.tsv"
done
if [[ ${#misses[@]} -gt 0 ]]; then
  summary=$(printf '%s; ' "${misses[@]}")
  fail "${summary%; }"
fi

# Tables
{
  printf 'kind\tcorner\tclock\tgroup\tbranch\tgate\tcount\tmin_ps\tmean_ps\tmax_ps\tearly_ps\tlate_ps\n'
  for corner in "${corners[@]}"; do
    grep -v '^problem' "$out/$corner/summary.tsv"
  done
} >"$out/groups.tsv"
{
  printf 'corner\tclock\tpin\tearly_ps\tlate_ps\tarrival_ps\tview_min_ps\tview_max_ps\tinsertion_ps\ttotal_ps\n'
  for corner in "${corners[@]}"; do
    cat "$out/$corner/partitions.tsv"
  done
} >"$out/partitions.tsv"
{
  printf 'corner\tclock\tgroup\tgate\tbranch\tpin\tearly_ps\tlate_ps\tarrival_ps\n'
  for corner in "${corners[@]}"; do
    cat "$out/$corner/pins.tsv"
  done
} >"$out/pins.tsv"

awk -F'\t' '
  FILENAME ~ /groups/ && FNR > 1 {
    if (NF != 12 || $7 !~ /^[0-9]+$/) { print "unparsed: " $0; bad = 1; next }
    if ($1 == "group") {
      line[$2] = line[$2] sprintf("%-7s %-8s %-10s %-6s %-44s %6d %7.1f %7.1f %7.1f %7.1f %7.1f\n",
        $2, $3, $4, $5, $6, $7, $8, $9, $10, $11, $12)
    } else if ($1 == "overall") {
      total[$2] = total[$2] sprintf("%-7s %-8s %-20s %-6s %6d %7.1f %7.1f %7.1f %7.1f %7.1f\n",
        $2, $3, $4, $5, $7, $8, $9, $10, $11, $12)
    } else { print "unparsed: " $0; bad = 1; next }
    if (!($2 in seen)) { seen[$2] = 1; order[++corners] = $2 }
  }
  FILENAME ~ /partitions/ && FNR > 1 {
    if (NF != 10) { print "unparsed: " $0; bad = 1; next }
    part[$1] = part[$1] sprintf("%-7s %-8s %-36s %7.1f %7.1f %7.1f\n", $1, $2, $3, $6, $9, $10)
  }
  END {
    for (i = 1; i <= corners; i++) {
      c = order[i]
      if (i > 1) print ""
      printf "%-7s %-8s %-10s %-6s %-44s %6s %7s %7s %7s %7s %7s\n", "corner", "clock", "group", "branch",
        "gate", "count", "min", "mean", "max", "early", "late"
      printf "%s", line[c]
      print ""
      printf "%-7s %-8s %-20s %-6s %6s %7s %7s %7s %7s %7s\n", "corner", "clock", "sinks", "branch", "count",
        "min", "mean", "max", "early", "late"
      printf "%s", total[c]
      if (c in part) {
        print ""
        printf "%-7s %-8s %-36s %7s %7s %7s\n", "corner", "clock", "partition pin", "pin", "view", "total"
        printf "%s", part[c]
      }
    }
    exit bad
  }
' "$out/groups.tsv" "$out/partitions.tsv" | tee "$out/table.txt"
[[ ${PIPESTATUS[0]} -eq 0 ]] || fail "unparsed lines in $out/groups.tsv or $out/partitions.tsv"

# Spread of the top's own registers of the main tree, at the slow corner
if [[ -n $max_spread ]]; then
  read -r count low high < <(awk -F'\t' '$1 == "overall" && $2 == "slow" && $3 == "core_clk" &&
    $4 == "registers" && $5 == "main" { print $7, $8, $10 }' "$out/groups.tsv")
  [[ -n ${count:-} ]] || fail "no core_clk registers of the main branch at the slow corner"
  spread=$(awk -v low="$low" -v high="$high" 'BEGIN { printf "%.1f", high - low }')
  if awk -v spread="$spread" -v bound="$max_spread" 'BEGIN { exit !(spread > bound) }'; then
    fail "core_clk registers of the main branch spread $spread ps at slow ($low to $high ps over $count pins), more than $max_spread ps"
  fi
  echo "core_clk registers of the main branch spread $spread ps at slow, within $max_spread ps"
fi
echo "clock_arrivals PASS: $out"
