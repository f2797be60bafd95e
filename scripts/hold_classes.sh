#!/usr/bin/env bash
# Hold cells of a finished level by the path they serve, at the fast corner in OpenSTA.
# Usage: scripts/hold_classes.sh --level corr_partition|ndola_corr [--build DIR] [--out DIR]
#          [--run NAME] [--edit SED_SCRIPT]
# The build folder defaults to $BUILD, else build, and the results go to BUILD/hold_classes/LEVEL.
# --edit applies a sed script from tests/cases to the level's netlist.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "hold_classes FAIL: $*"
  exit 1
}

level=
build=${BUILD:-build}
out=
run=
edit=
while [[ $# -gt 0 ]]; do
  [[ $# -ge 2 ]] || fail "option $1 needs a value"
  case $1 in
    --level) level=$2 ;;
    --build) build=$2 ;;
    --out) out=$2 ;;
    --run) run=$2 ;;
    --edit) edit=$2 ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2
done
case $level in
  corr_partition | ndola_corr) ;;
  *) fail "no level given (--level corr_partition or ndola_corr)" ;;
esac
[[ -d $build ]] || fail "no build folder $build"
build=$(cd "$build" && pwd)
out=${out:-$build/hold_classes/$level}
run=${run:-$level}
start_time=$SECONDS

# The level's netlist, parasitics and constraints
netlist=$build/$level/final/final.v
spef=$build/$level/final/final.spef
sdc=constraints/$level/func.sdc
for file in flow/$level/config.mk $netlist $spef $sdc ${edit:+$edit}; do
  [[ -f $file ]] || fail "no $file"
done
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# A netlist edited by a script from tests/cases
if [[ -n $edit ]]; then
  sed -f "$edit" "$netlist" >"$out/final.v" || fail "could not apply $edit"
  netlist=$out/final.v
fi

# Fast views, as the flow lists them, the partition's timing model among them at the top
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
flow_setting() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/$level/config.mk" \
    BUILD="$build" WORK_HOME="$build/$level" "print-$1" 2>/dev/null | sed -n "s/^$1: //p"
}
liberty=$(flow_setting FAST_LIB_FILES)
[[ -n $liberty ]] || fail "no views listed for the fast corner"
for file in $liberty; do
  [[ -f $file ]] || fail "no view $file"
done
views=$(flow_setting LEVEL_FAST_LIBS)
for file in $views; do
  [[ " $liberty " == *" $file "* ]] || fail "partition view $file is not among the fast views"
done

# Hold cells counted in the netlist itself, by the instance's own name below its last level
direct_count=$(awk '
  /^ *[A-Za-z0-9_]+ +[^ ]+ +\(/ {
    name = $2
    sub(/^\\/, "", name)
    sub(/.*\//, "", name)
    if (name ~ /^(hold[0-9]|hold_pad_|eco_pad_)/) count++
  }
  END { print count + 0 }
' "$netlist")
[[ $direct_count -gt 0 ]] || fail "no hold cell in $netlist"

# One session
HOLD_LIBERTY="$liberty" HOLD_VIEWS="$views" HOLD_LEVEL=$level HOLD_NETLIST=$netlist \
  HOLD_SPEF=$spef HOLD_SDC=$sdc HOLD_OUT=$out \
  sta -no_init -no_splash -exit scripts/hold_classes.tcl >"$out/sta.log" 2>&1
status=$?
if [[ $status -ne 0 || ! -f $out/summary.tsv ]]; then
  fail "sta did not finish (status $status): $(grep -m1 -i '^error' "$out/sta.log")"
fi

# Warnings, every summary line read, and the classes adding up to the netlist's hold cells
# The top's two clocks are asynchronous and the paths between them are bounded by
# set_max_delay, so a search through the ring node reports that they have no common period.
misses=()
expected='^Warning 1010: No common period was found between clocks core_clk and ring_clk\.$'
warnings=$(grep -i -E '^(warning|error)' "$out/sta.log" | grep -c -v -E "$expected")
if [[ $warnings -gt 0 ]]; then
  misses+=("$warnings warnings, such as '$(grep -i -E '^(warning|error)' "$out/sta.log" | grep -m1 -v -E "$expected")'")
fi
classes=()
declare -A cells area
total=
while IFS=$'\t' read -r kind item figure extra; do
  case $kind in
    class)
      if [[ ! $figure =~ ^[0-9]+$ || ! $extra =~ ^[0-9]+\.[0-9]+$ ]]; then
        misses+=("unparsed summary line 'class $item $figure $extra'")
        continue
      fi
      classes+=("$item")
      cells[$item]=$figure
      area[$item]=$extra
      ;;
    total)
      [[ $figure =~ ^[0-9]+$ ]] || misses+=("unparsed summary line 'total $item $figure'")
      case $item in
        hold_cells) total=$figure ;;
        shared) shared=$figure ;;
        timed) timed=$figure ;;
        *) misses+=("unparsed summary line 'total $item $figure'") ;;
      esac
      ;;
    problem) misses+=("$item") ;;
    *) misses+=("unparsed summary line '$kind $item $figure $extra'") ;;
  esac
done <"$out/summary.tsv"
if [[ ${#misses[@]} -gt 0 ]]; then
  summary=$(printf '%s; ' "${misses[@]}")
  fail "${summary%; }"
fi
[[ -n $total && -n ${shared:-} && -n ${timed:-} ]] || fail "no totals in $out/summary.tsv"
sum=0
for class in "${classes[@]}"; do
  sum=$((sum + cells[$class]))
done
if [[ $total -ne $direct_count || $sum -ne $direct_count ]]; then
  fail "the netlist holds $direct_count hold cells, sta found $total and the classes count $sum"
fi

# A typical path for every class
declare -A path
while IFS= read -r line; do
  IFS=$'\t' read -ra fields <<<"$line"
  if [[ ${#fields[@]} -ne 13 || -z ${cells[${fields[0]}]:-} ]]; then
    fail "unparsed path line '$line'"
  fi
  for figure in "${fields[@]:4}"; do
    [[ $figure =~ ^-?[0-9]+(\.[0-9]+)?$ || $figure == - ]] || fail "unparsed path line '$line'"
  done
  path[${fields[0]}]=$line
done <"$out/paths.tsv"
for class in "${classes[@]}"; do
  [[ -n ${path[$class]:-} ]] || fail "no typical path for class '$class'"
done
while IFS=$'\t' read -r from to count; do
  [[ -n $from && -n $to && $count =~ ^[0-9]+$ ]] || fail "unparsed unit pair line '$from $to $count'"
done <"$out/pairs.tsv"

# Tables
{
  printf 'class\tcells\tarea_um2\tcell\tstartpoint\tendpoint\thold_cells_on_path\tlaunch_ps\tcapture_ps\t'
  printf 'clock_to_output_ps\twire_ps\thold_cells_ps\tarrival_ps\trequirement_ps\tslack_ps\n'
  for class in "${classes[@]}"; do
    IFS=$'\t' read -ra fields <<<"${path[$class]}"
    printf '%s\t%s\t%s\t%s\n' "$class" "${cells[$class]}" "${area[$class]}" \
      "$(IFS=$'\t'; echo "${fields[*]:1}")"
  done
} >"$out/classes.tsv"
{
  printf 'class\tcell\tstartpoint\tendpoint\thold_cells_on_path\tlaunch_ps\tcapture_ps\t'
  printf 'clock_to_output_ps\twire_ps\thold_cells_ps\tarrival_ps\trequirement_ps\tslack_ps\n'
  cat "$out/paths.tsv"
} >"$out/paths.tsv.new" && mv "$out/paths.tsv.new" "$out/paths.tsv"
{
  printf 'from_unit\tto_unit\tcells\n'
  cat "$out/pairs.tsv"
} >"$out/pairs.tsv.new" && mv "$out/pairs.tsv.new" "$out/pairs.tsv"

awk -F'\t' -v run="$run" -v level="$level" -v total="$total" -v shared="$shared" \
  -v rst="$out/classes.rst" '
  FILENAME ~ /classes\.tsv$/ && FNR > 1 {
    cells += $2
    area += $3
    printf "%-40s %6d %7.2f %5s %7s %7s %6s %6s %6s %7s %6s\n", $1, $2, $3, $7, $8, $9, $10, $11,
      $12, $14, $15
    row[++rows] = $0
  }
  FILENAME ~ /pairs\.tsv$/ && FNR > 1 && pairs < 8 {
    pair[++pairs] = $0
  }
  FILENAME ~ /classes\.tsv$/ && FNR == 1 {
    printf "%-40s %6s %7s %5s %7s %7s %6s %6s %6s %7s %6s\n", "class", "cells", "um2", "holds",
      "launch", "capture", "clk-q", "wire", "hold", "require", "slack"
  }
  END {
    printf "%-40s %6d %7.2f\n", "total (" shared " cells serve several classes)", cells, area
    if (pairs) {
      print ""
      printf "%-20s %-20s %6s\n", "functional from", "to", "cells"
      for (i = 1; i <= pairs; i++) {
        split(pair[i], field, "\t")
        printf "%-20s %-20s %6d\n", field[1], field[2], field[3]
      }
    }

    print ".. list-table:: Hold cells of " run " by the path they serve (fast corner, ps)" >rst
    print "   :header-rows: 1" >rst
    print "" >rst
    split("class|cells|area (um²)|hold cells on path|launch clock|capture clock|clock to output|wire|hold cells|hold requirement|slack", head, "|")
    for (i = 1; i <= 11; i++) {
      print (i == 1 ? "   * - " : "     - ") head[i] >rst
    }
    for (r = 1; r <= rows; r++) {
      split(row[r], field, "\t")
      value[1] = field[1]; value[2] = field[2]; value[3] = sprintf("%.1f", field[3])
      value[4] = field[7]; value[5] = field[8]; value[6] = field[9]; value[7] = field[10]
      value[8] = field[11]; value[9] = field[12]; value[10] = field[14]; value[11] = field[15]
      for (i = 1; i <= 11; i++) {
        print (i == 1 ? "   * - " : "     - ") value[i] >rst
      }
    }
    print "   * - total" >rst
    print "     - " cells >rst
    print "     - " sprintf("%.1f", area) >rst
    for (i = 4; i <= 11; i++) {
      print "     -" >rst
    }
    print "" >rst
    print "A cell that serves several classes (" shared " of " total ") is counted in the first of them. " \
      "For a port the launch clock is the clock arrival that its input delay refers to." >rst
    if (pairs) {
      print "" >rst
      print ".. list-table:: Functional hold cells of " run " between units, largest pairs" >rst
      print "   :header-rows: 1" >rst
      print "" >rst
      print "   * - from" >rst
      print "     - to" >rst
      print "     - cells" >rst
      for (i = 1; i <= pairs; i++) {
        split(pair[i], field, "\t")
        print "   * - " field[1] >rst
        print "     - " field[2] >rst
        print "     - " field[3] >rst
      }
    }
  }
' "$out/classes.tsv" "$out/pairs.tsv" | tee "$out/table.txt"
[[ ${PIPESTATUS[0]} -eq 0 ]] || fail "could not write the tables"

echo "$level: $total hold cells, $shared of them serving several classes, $timed classified from timed paths through logic"
echo "hold_classes PASS: $out in $((SECONDS - start_time)) s"
