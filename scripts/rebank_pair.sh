#!/usr/bin/env bash
# The testbench on the top's final netlist with the partition's final netlist in all eight
# partitions, in Verilator.
# Usage: scripts/rebank_pair.sh [--top-netlist FILE] [--partition-netlist FILE]
#          [--edit SED_SCRIPT] [RUN ...]
# Each RUN is one run's plus arguments (for example "+test=reset +seed=2 +pulse"), by default
# the bench's runs from the design file. --edit applies a sed script from tests/cases
# to a copy of the partition's netlist.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "rebank_pair FAIL: $*"
  exit 1
}

top_netlist=build/ndola_corr/final/final.v
partition_netlist=build/corr_partition/final/final.v
edit=""
while [[ ${1:-} == --* ]]; do
  option=$1
  shift
  case $option in
    --top-netlist) top_netlist=${1:-} ;;
    --partition-netlist) partition_netlist=${1:-} ;;
    --edit) edit=${1:-} ;;
    *) fail "unknown option $option" ;;
  esac
  shift
done
runs=("$@")
if [[ ${#runs[@]} -eq 0 ]]; then
  mapfile -t runs < <(jq -r '.bench.plusargs[]' designs/ndola_corr.json)
fi
[[ ${#runs[@]} -gt 0 ]] || fail "no runs given and none in designs/ndola_corr.json"

work=build/rebank_pair/final
if [[ -n $edit ]]; then
  work=build/rebank_pair/$(basename "$edit" .sed)
fi
mkdir -p "$work"

# Netlists
for netlist in "$top_netlist" "$partition_netlist"; do
  [[ -f $netlist ]] || fail "no netlist at $netlist"
done
instances=$(awk '$1 == "corr_partition" { count++ } END { print count + 0 }' "$top_netlist")
[[ $instances -eq 8 ]] || fail "$top_netlist holds $instances partitions, not 8"
grep -q '^module corr_partition[ (]' "$top_netlist" && fail "$top_netlist defines corr_partition itself"
grep -q '^module corr_partition[ (]' "$partition_netlist" || fail "$partition_netlist does not define corr_partition"
partition_copy=$partition_netlist
if [[ -n $edit ]]; then
  partition_copy=$work/corr_partition.v
  sed -f "$edit" "$partition_netlist" >"$partition_copy" || fail "could not apply $edit"
  cmp -s "$partition_netlist" "$partition_copy" && fail "$edit changed nothing in $partition_netlist"
fi

# Cell models
# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells behave alike, so
# their models are the RVT ones under the other names. The kit's flops and clock gates are
# replaced by the models in tests/scan, which stay race-free behind a clock tree.
stdcells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit_cells=("$stdcells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_*.v "$stdcells/empty.v" tests/scan/scan_cells.sv)
cells=("${kit_cells[@]}")
for vt in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "${kit_cells[@]}" >"$work/cells_$vt.sv"
  cells+=("$work/cells_$vt.sv")
done

mapfile -t bench < <(jq -r '.bench.files[]' designs/ndola_corr.json)
[[ ${#bench[@]} -gt 0 ]] || fail "no bench files in designs/ndola_corr.json"
sources=("${cells[@]}" tb/models/*.sv "$top_netlist" "$partition_copy" "${bench[@]}"
  tests/rebank/bank_activity.sv)

# Compile
# The binary is kept while the content of every source and the command stay the same.
command=(verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
  --top-module ndola_tb --Mdir "$work/obj" -o bench --build-jobs 4 -j 4 "${sources[@]}")
key=$({ sha256sum "${sources[@]}" | cut -c1-64; echo "${command[*]}"; } | sha256sum | cut -c1-64)
if [[ -x $work/obj/bench && $key == "$(cat "$work/key" 2>/dev/null)" ]]; then
  compiled="compile reused"
else
  rm -f "$work/key"
  if ! /usr/bin/time -f 'elapsed %e s, peak %M kB' -o "$work/compile.time" "${command[@]}" \
      >"$work/compile.log" 2>&1; then
    fail "Verilator could not compile the pairing, see $work/compile.log"
  fi
  echo "$key" >"$work/key"
  phases=$(grep -o 'elab=[0-9.]*, cvt=[0-9.]*, bld=[0-9.]*' "$work/compile.log" | tail -1)
  compiled=$(awk -v phases="$phases" '{
    split(phases, phase, /[=,]/)
    printf "compile %d s (Verilator %d s, C++ %d s), peak %.1f GB", $2, phase[2] + phase[4], phase[6], $5 / 1048576
  }' "$work/compile.time")
fi

# Runs
# The binary runs on one thread, so up to four runs go side by side.
run_one() {
  local log=$1
  shift
  /usr/bin/time -f 'elapsed %e s, peak %M kB' -o "$log.time" "$work/obj/bench" "$@" +period_ns=0.941 \
    >"$log" 2>&1
  echo $? >"$log.status"
}

logs=()
for run in "${runs[@]}"; do
  name=${run//+test=/}
  name=${name//+/}
  name=${name//[ ,=]/_}
  log=$work/$name.log
  rm -f "$log" "$log.time" "$log.status"
  logs+=("$log")
  while [[ $(jobs -rp | wc -l) -ge 4 ]]; do
    wait -n
  done
  read -ra plusargs <<<"$run"
  run_one "$log" "${plusargs[@]}" &
done
wait

failed=0
figures=()
for index in "${!runs[@]}"; do
  run=${runs[$index]}
  log=${logs[$index]}
  figure=$(awk -v run="$run" -v status="$(cat "$log.status" 2>/dev/null)" -v timefile="$log.time" '
    /^bench: test .* core cycles/ { cycles += $6 }
    /^bench: test .* compared [0-9]+ profiles and [0-9]+ time tags with the model$/ {
      closing = closing sprintf("; %s", substr($0, 8))
      lines++
      if ($8 == 0) empty = 1
    }
    /^BENCH PASS$/ { verdict = "BENCH PASS" }
    /^BENCH FAIL/ { verdict = "BENCH FAIL" }
    /^ERROR/ && errors < 3 { first = first "\n  " $0; errors++ }
    $1 == "bank" && $2 == "activity:" {
      if (match($0, /partitions\[[0-7]\]/)) p = substr($0, RSTART + 11, 1); else p = "?"
      if (match($0, /banks\[[0-3]\]/)) b = substr($0, RSTART + 6, 1); else b = "?"
      seen[p "," b]++
      early_written += $(NF - 10)
      early_read += $(NF - 8)
      written += $(NF - 5)
      read += $(NF - 3)
      unwritten += $NF
      if ($(NF - 5) > 0) used++
      if ($(NF - 5) == 64 && $(NF - 3) == 64) full++
    }
    END {
      getline timing < timefile
      split(timing, t, " ")
      for (key in seen) {
        if (key !~ /\?/ && seen[key] == 1) banks++
      }
      match(run, /\+test=[^ ]+/)
      programs = split(substr(run, RSTART + 6, RLENGTH - 6), list, ",")
      printf "%s: %s%s; coherent banks at the macro pins: %d addresses written and %d read in %d of 32 banks, all 64 in %d, %d read but never written (before the first reset ended %d written and %d read); %d cycles, run %d s, %.2f ms per cycle, %d MB",
        run, verdict == "" ? "no verdict" : verdict, closing, written, read, used, full, unwritten,
        early_written, early_read, cycles, t[2], cycles ? 1000 * t[2] / cycles : 0, t[5] / 1024
      if (status != 0) printf "\n  the bench stopped with status %s", status == "" ? "unknown" : status
      if (banks != 32) printf "\n  the macro monitor reported %d of 32 coherent banks", banks
      if (lines != programs) printf "\n  %d closing lines for %d programs", lines, programs
      if (errors) printf "%s", first
      printf "\n"
      exit !(status == 0 && verdict == "BENCH PASS" && lines == programs && !empty && banks == 32)
    }' "$log") || failed=1
  figures+=("$figure")
done

if [[ $failed -eq 0 ]]; then
  echo "rebank_pair PASS ($top_netlist with $partition_copy in 8 partitions, $compiled)"
else
  echo "rebank_pair FAIL ($top_netlist with $partition_copy in 8 partitions, $compiled)"
fi
printf '%s\n' "${figures[@]}"
exit $failed
