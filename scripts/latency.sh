#!/usr/bin/env bash
# Sample pin to buffer stages and coherent bank read to write-back cycles, measured in Icarus
# on the RTL, on the RTL top around the partition netlist, and on the top netlist.
# Usage: scripts/latency.sh [--rtl-only] [SOURCE_TREE]
set -uo pipefail
cd "$(dirname "$0")/.."

variants="rtl partition_netlist top_netlist"
if [[ ${1:-} == --rtl-only ]]; then
  variants=rtl
  shift
fi
root=${1:-.}
work=build/latency/$(basename "$(realpath "$root")")
mkdir -p "$work"

partition_netlist=build/corr_partition/synth/synth.v
top_netlist=build/ndola_corr/synth/synth.v
mapfile -t rtl < <(jq -r '.files[]' designs/ndola_corr.json | sed "s|^|$root/|")
mapfile -t top_rtl < <(printf '%s\n' "${rtl[@]}" | grep -v '/rtl/partition/')

# Cell models
# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells behave alike, so
# their models are the RVT ones under the other names, generated into the build folder.
stdcells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit_cells=("$stdcells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v)
cells=("${kit_cells[@]}")
for vt in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "${kit_cells[@]}" >"$work/cells_$vt.v"
  cells+=("$work/cells_$vt.v")
done

# Probe connections, one per partition. $1 lists the partitions' paths, and $2 says whether
# the partition is a netlist, whose generate scopes became escaped names.
write_probes() {
  local entry bank number=0
  if [[ $2 == netlist ]]; then
    entry='%s.samples.\\bands[%d].entries[0].entry_enable '
    bank='%s.coherent.\\banks[%d].bank .%s'
  else
    entry='%s.samples.bands[%d].entries[0].entry_enable'
    bank='%s.coherent.banks[%d].bank.%s'
  fi
  while IFS= read -r path; do
    local list
    echo "latency_probe #(.NAME(\"$number\")) probe_$number ("
    list=$(printf "$entry, " "$path" 2 "$path" 1 "$path" 0)
    echo "  .entry_enable ({${list%, }}),"
    for port in read_enable read_address write_enable write_address; do
      list=$(printf "$bank, " "$path" 3 $port "$path" 2 $port "$path" 1 $port "$path" 0 $port)
      echo "  .$port ({${list%, }}),"
    done
    echo "  .clk (core_clk)"
    echo ");"
    number=$((number + 1))
  done <<<"$1"
}

rtl_partitions=$(for p in {0..7}; do echo "dut.partitions[$p].partition"; done)

# One run: compile, simulate and judge the eight probes' lines
measure() {
  local variant=$1 dir=$work/$1
  shift
  if ! iverilog -g2012 -I "$dir" -o "$dir/latency.vvp" -s latency_tb tests/latency/latency_tb.sv \
      tests/latency/latency_probe.sv "$@" tb/models/*.sv "${cells[@]}" >"$dir/compile.log" 2>&1; then
    echo "$variant: Icarus could not compile it, see $dir/compile.log"
    return 1
  fi
  vvp -n "$dir/latency.vvp" >"$dir/run.log" 2>&1
  awk -v variant="$variant" '
    $1 == "partition" {
      partitions++
      list = list " " $4
      if (stages == "") stages = $4
      if ($4 != stages || $5 != stages || $6 != stages) unequal = 1
      if ($4 < 1 || $5 < 1 || $6 < 1 || $11 < 1 || $13 > 0) unmeasured = 1
      if (shortest == "" || $8 < shortest) shortest = $8
      if ($9 > longest) longest = $9
      writes += $11
    }
    END {
      if (partitions != 8 || unmeasured) {
        printf "%s: the run did not measure every partition, see its log\n", variant
        exit 1
      }
      if (unequal) {
        printf "%s: sample pin to buffer stages differ between partitions (%s), see its log\n", variant, substr(list, 2)
        exit 1
      }
      coherent = (shortest == longest) ? longest : shortest " to " longest
      printf "%s: sample pin to buffer %d stages in all 8, bank read to write-back %s cycles (%d writes)\n",
        variant, stages, coherent, writes
      exit !(stages <= 5 && longest <= 5)
    }' "$dir/run.log"
}

failed=0
figures=()
for variant in $variants; do
  mkdir -p "$work/$variant"
  case $variant in
    rtl)
      write_probes "$rtl_partitions" rtl >"$work/$variant/probes.svh"
      sources=("${rtl[@]}")
      ;;
    partition_netlist)
      write_probes "$rtl_partitions" netlist >"$work/$variant/probes.svh"
      sources=("${top_rtl[@]}" "$partition_netlist")
      ;;
    top_netlist)
      if [[ ! -f $top_netlist ]]; then
        figures+=("$variant: no top netlist at $top_netlist")
        failed=1
        continue
      fi
      instances=$(awk '$1 == "corr_partition" { print "dut." $2 ($2 ~ /^\\/ ? " " : "") }' "$top_netlist")
      write_probes "$instances" netlist >"$work/$variant/probes.svh"
      sources=("$top_netlist" "$partition_netlist")
      ;;
  esac
  if [[ $variant != rtl && ! -f $partition_netlist ]]; then
    figures+=("$variant: no partition netlist at $partition_netlist")
    failed=1
    continue
  fi
  figure=$(measure "$variant" "${sources[@]}") || failed=1
  figures+=("$figure")
done

summary=$(printf '%s; ' "${figures[@]}")
if [[ $failed -eq 0 ]]; then
  echo "latency PASS (limits 5 stages, 5 cycles): ${summary%; }"
else
  echo "latency FAIL (limits 5 stages, 5 cycles): ${summary%; }"
  exit 1
fi
