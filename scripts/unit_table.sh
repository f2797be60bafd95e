#!/usr/bin/env bash
# Cells, flops and area by unit of both levels, synthesized and finished, into doc/units.rst.
# Usage: scripts/unit_table.sh --runs "PARTITION_RUN TOP_RUN" [--build DIR] [--out FILE] [--work DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "unit_table FAIL: $*"
  exit 1
}

build=${BUILD:-build}
runs=
out=doc/units.rst
work=
while [[ $# -gt 0 ]]; do
  [[ $# -ge 2 ]] || fail "option $1 needs a value"
  case $1 in
    --build) build=$2 ;;
    --runs) runs=$2 ;;
    --out) out=$2 ;;
    --work) work=$2 ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2
done
read -ra run_names <<<"$runs"
[[ ${#run_names[@]} -eq 2 ]] || fail "--runs takes two run names, the partition's and the top's, not '$runs'"
[[ -d $build ]] || fail "no build folder $build"
build=$(cd "$build" && pwd)
levels=(corr_partition ndola_corr)
declare -A run_of=([corr_partition]=${run_names[0]} [ndola_corr]=${run_names[1]})

# Inputs
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
flow_setting() {
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/$1/config.mk" \
    BUILD="$build" WORK_HOME="$build/$1" "print-$2" 2>/dev/null | sed -n "s/^$2: //p"
}
declare -A lefs
for level in "${levels[@]}"; do
  for file in "$build/$level/synth/synth.v" "$build/$level/final/final.odb"; do
    [[ -f $file ]] || fail "no $file"
  done
  lefs[$level]="$(flow_setting "$level" TECH_LEF) $(flow_setting "$level" SC_LEF) $(flow_setting "$level" ADDITIONAL_LEFS)"
  [[ -n ${lefs[$level]// /} ]] || fail "the flow lists no LEF files for $level"
  for file in ${lefs[$level]}; do
    [[ -f $file ]] || fail "no LEF $file"
  done
done

work=${work:-$build/unit_table}
rm -rf "$work"
mkdir -p "$work"

# Rows of each level and stage, and OpenROAD's count by cell type
for level in "${levels[@]}"; do
  for stage in synth final; do
    log=$work/$level.$stage.log
    UNIT_LEVEL=$level UNIT_STAGE=$stage UNIT_LEFS="${lefs[$level]}" \
      UNIT_NETLIST=$build/$level/synth/synth.v UNIT_ODB=$build/$level/final/final.odb \
      UNIT_OUT=$work/$level.$stage.tsv \
      openroad -no_init -no_splash -exit -threads 1 scripts/unit_table.tcl >"$log" 2>&1 ||
      { grep "FAIL" "$log"; fail "OpenROAD failed on $level $stage, see $log"; }
    [[ -s $work/$level.$stage.tsv ]] || fail "no rows for $level $stage, see $log"

    # The report lists macros, fill, taps and ties apart from the other standard cells.
    awk '
      /^Cell type report:/ { inside = 1; next }
      inside && /^  [A-Za-z][A-Za-z ]*[a-z] +[0-9]+ +[0-9.]+$/ {
        count = $(NF - 1); area = $NF; $(NF - 1) = ""; $NF = ""
        sub(/ +$/, ""); sub(/^ +/, "")
        seen[$0] = 1; counts[$0] = count; areas[$0] = area; next
      }
      inside { inside = 0 }
      END {
        if (!seen["Total"]) { print "no cell type report"; exit 1 }
        for (kind in seen) {
          if (kind !~ /^(Macro|Fill cell|Tap cell|Tie cell|Standard cell|Total)$/) {
            print "unknown cell type " kind; exit 1
          }
        }
        printf "standard\t%d\t%.3f\n", counts["Total"] - counts["Macro"] - counts["Fill cell"] - counts["Tap cell"], \
          areas["Total"] - areas["Macro"] - areas["Fill cell"] - areas["Tap cell"]
        printf "macro\t%d\n", counts["Macro"]
        printf "tap\t%d\n", counts["Tap cell"]
      }' "$log" >"$work/$level.$stage.report" || fail "$(cat "$work/$level.$stage.report"), see $log"

    # Every standard cell must sit in exactly one row.
    awk -F '\t' -v where="$level $stage" '
      FNR == NR { report[$1] = $2; report_area[$1] = $3; next }
      $1 ~ /^(memory|block) / { macros += $2; next }
      $1 == "tap" { taps += $2; next }
      { cells += $2; area += $4 }
      END {
        status = 0
        if (cells != report["standard"] || area - report_area["standard"] > 0.5 || report_area["standard"] - area > 0.5) {
          printf "the rows of %s hold %d standard cells of %.1f um2, OpenROAD counts %d of %.1f um2\n", \
            where, cells, area, report["standard"], report_area["standard"]
          status = 1
        }
        if (macros != report["macro"]) {
          printf "the rows of %s hold %d macros, OpenROAD counts %d\n", where, macros, report["macro"]
          status = 1
        }
        if (taps != report["tap"]) {
          printf "the rows of %s hold %d tap cells, OpenROAD counts %d\n", where, taps, report["tap"]
          status = 1
        }
        exit status
      }' "$work/$level.$stage.report" "$work/$level.$stage.tsv" >"$work/$level.$stage.check" ||
      fail "$(cat "$work/$level.$stage.check")"
    echo "$level $stage: $(cut -f2 "$work/$level.$stage.report" | head -1) standard cells in the rows, as OpenROAD counts"
  done

  # The module of each unit, from the uniquified module names of the netlist
  sed -n 's/^module \\\([A-Za-z0-9_]*\)\$'"$level"'\.\([^ ]*\) .*/\2\t\1/p' \
    "$build/$level/synth/synth.v" >"$work/$level.modules"
  while IFS=$'\t' read -r row _; do
    [[ $row == unit\ * ]] || continue
    cut -f1 "$work/$level.modules" | grep -qxF "${row#unit }" || fail "no module for $level unit ${row#unit }"
  done < <(cat "$work/$level.synth.tsv" "$work/$level.final.tsv")
done

# Plan figures of the Floorplan section, and the macro counts of the Memories section
declare -A plan=(
  [corr_partition]="total 21000 3300
memory:fakeregfile_64x64 4
memory:fakeram_256x64 1
memory:fakeregfile_32x46 4"
  [ndola_corr]="total 17000
block:corr_partition 8"
)

# Page
mkdir -p "$(dirname "$out")"
{
  echo ".. Generated by scripts/unit_table.sh from runs ${run_of[corr_partition]} (corr_partition) and ${run_of[ndola_corr]} (ndola_corr). Do not edit."
  cat <<'EOF'

Cells by unit
-------------

The tables count the standard cells, flops and area of every unit of both levels in the
synthesized netlist and in the finished database, next to the plan's estimates as the Floorplan
section gives them and the macro counts of the Memories section. The plan has figures for whole
levels only. A unit is an instance right below the level's module (``taps``, ``collector``), and
the cells of the level's module itself are counted apart. The flop columns count flops and
latches, and the clock gates (ICG) have a row of their own. Cells that the flow adds after synthesis
are counted by kind in the rows below the units, also where the resizer or the clock tree builder
named them inside a unit, so the unit rows of the finished database hold the netlist's cells as
sized and restructured by the flow. A gate that timing repair copied to share out its loads
(``clone`` and a number) is counted in a row of its own, not in the unit of the gate it copies.
The ECO's wire splits (``eco_split_``) count as timing repair buffers and its hold pads
(``eco_pad_``) as hold pads.
Fill and decap cells are not counted. Tap and row-end cells are listed below the total and are
not part of it. Areas are in um², from the LEF masters.
EOF
  for level in "${levels[@]}"; do
    echo
    awk -F '\t' -v level="$level" -v run="${run_of[$level]}" -v plan="${plan[$level]}" '
      function comma(value,   text) {
        text = sprintf("%d", value + 0.5)
        while (text ~ /[0-9][0-9][0-9][0-9]/) sub(/[0-9][0-9][0-9]([,]|$)/, ",&", text)
        return text
      }
      function figure(stage, key, column) {
        return ((stage, key) in present) ? comma(value[stage, key, column]) : ""
      }
      function add(label, key, plan_cells, plan_area, flops,   n) {
        n = ++rows
        cell[n, 1] = label; cell[n, 2] = plan_cells; cell[n, 3] = plan_area
        cell[n, 4] = figure("synth", key, 1); cell[n, 5] = flops ? figure("synth", key, 2) : ""
        cell[n, 6] = figure("synth", key, 3)
        cell[n, 7] = figure("final", key, 1); cell[n, 8] = flops ? figure("final", key, 2) : ""
        cell[n, 9] = figure("final", key, 3)
      }
      function line(fill,   column, text) {
        text = "+"
        for (column = 1; column <= 9; column++) text = text repeat(fill, width[column] + 2) "+"
        return text
      }
      function repeat(fill, count,   text) {
        text = ""
        while (count-- > 0) text = text fill
        return text
      }
      function pad(text, size) {
        return text repeat(" ", size - length(text))
      }
      BEGIN {
        split(plan, plan_lines, "\n")
        for (i in plan_lines) {
          split(plan_lines[i], words, " ")
          plan_cells[words[1]] = words[2]; plan_area[words[1]] = words[3]
        }
      }
      FILENAME ~ /modules$/ { module[$1] = $2; next }
      {
        stage = FILENAME ~ /synth.tsv$/ ? "synth" : "final"
        present[stage, $1] = 1
        value[stage, $1, 1] = $2; value[stage, $1, 2] = $3; value[stage, $1, 3] = $4
        keys[$1] = 1
        if ($1 !~ /^(memory |block |tap$)/) {
          value[stage, "total", 1] += $2; value[stage, "total", 2] += $3; value[stage, "total", 3] += $4
          present[stage, "total"] = 1
        }
        if ($1 ~ /^unit / && stage == "synth") order[$1] = $2
      }
      END {
        # Units, largest first
        count = 0
        for (key in order) sorted[++count] = key
        for (i = 2; i <= count; i++)
          for (j = i; j > 1 && order[sorted[j]] > order[sorted[j - 1]]; j--) {
            swap = sorted[j]; sorted[j] = sorted[j - 1]; sorted[j - 1] = swap
          }
        for (key in keys) if (key ~ /^unit / && !(key in order)) sorted[++count] = key
        for (i = 1; i <= count; i++) {
          unit = substr(sorted[i], 6)
          add("``" unit "`` (" module[unit] ")", sorted[i], "", "", 1)
        }

        # Rows outside the units
        split("own clock_gates tie ports repair clones hold clock_tree scan_out", kinds, " ")
        label["own"] = "``" level "`` itself"
        label["clock_gates"] = "clock gates (ICG)"
        label["tie"] = "tie cells of the flow"
        label["ports"] = "port buffers"
        label["repair"] = "timing repair buffers"
        label["clones"] = "gates cloned by timing repair"
        label["hold"] = "hold buffers and pads"
        label["clock_tree"] = "clock tree"
        label["scan_out"] = "scan output buffers"
        for (i = 1; i <= 9; i++)
          if ((("synth", kinds[i]) in present) || (("final", kinds[i]) in present))
            add(label[kinds[i]], kinds[i], "", "", 0)
        add("standard cells", "total", comma(plan_cells["total"]), \
          plan_area["total"] == "" ? "" : comma(plan_area["total"]), 1)
        total_row = rows
        if ((("synth", "tap") in present) || (("final", "tap") in present))
          add("tap cells", "tap", "", "", 0)
        for (key in keys) {
          if (key !~ /^(memory|block) /) continue
          name = substr(key, index(key, " ") + 1)
          add("``" name "`` " (key ~ /^memory/ ? "macros" : "instances"), key, \
            plan_cells[(key ~ /^memory/ ? "memory:" : "block:") name], "", 0)
        }

        # Grid table with a two-line header
        head[1, 1] = "Row"; head[1, 2] = "Plan"; head[1, 4] = "Synthesized netlist"; head[1, 7] = "Finished database"
        split("Row|Cells|Area|Cells|Flops|Area|Cells|Flops|Area", names, "|")
        for (column = 1; column <= 9; column++) {
          head[2, column] = column == 1 ? "" : names[column]
          width[column] = length(head[2, column])
          for (n = 1; n <= rows; n++) if (length(cell[n, column]) > width[column]) width[column] = length(cell[n, column])
        }
        width[1] = width[1] < 3 ? 3 : width[1]
        if (width[2] + width[3] + 3 < 4) width[3] = 4 - width[2] - 3
        while (width[4] + width[5] + width[6] + 6 < length(head[1, 4])) width[6]++
        while (width[7] + width[8] + width[9] + 6 < length(head[1, 7])) width[9]++

        printf ".. table:: ``%s``, synthesized and finished in run %s\n\n", level, run
        print "   " line("-")
        printf "   | %s | %s | %s | %s |\n", pad("Row", width[1]), pad("Plan", width[2] + width[3] + 3), \
          pad(head[1, 4], width[4] + width[5] + width[6] + 6), pad(head[1, 7], width[7] + width[8] + width[9] + 6)
        text = "   | " pad("", width[1]) " +"
        for (column = 2; column <= 9; column++) text = text repeat("-", width[column] + 2) "+"
        print text
        text = "   |"
        for (column = 1; column <= 9; column++) text = text " " pad(head[2, column], width[column]) " |"
        print text
        print "   " line("=")
        for (n = 1; n <= rows; n++) {
          text = "   |"
          for (column = 1; column <= 9; column++) {
            if (column == 1) text = text " " pad(cell[n, column], width[column]) " |"
            else text = text " " repeat(" ", width[column] - length(cell[n, column])) cell[n, column] " |"
          }
          print text
          print "   " line("-")
        }
      }' "$work/$level.modules" "$work/$level.synth.tsv" "$work/$level.final.tsv" ||
      fail "no table for $level"
  done
} >"$out.new" || fail "could not write $out"
mv "$out.new" "$out"
echo "unit_table: wrote $out"
