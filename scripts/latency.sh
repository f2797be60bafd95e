#!/usr/bin/env bash
# Sample pin to buffer stages and coherent bank read to write-back cycles, in Icarus.
# Usage: scripts/latency.sh [--rtl-only] [--partition-netlist FILE] [--top-netlist FILE]
#          [SOURCE_TREE]
# Without --rtl-only the RTL top runs around the partition netlist, and then the top netlist
# around it, by default both final. SOURCE_TREE gives the RTL.
set -uo pipefail
cd "$(dirname "$0")/.."

variants="rtl partition top"
partition_netlist=build/corr_partition/final/final.v
top_netlist=build/ndola_corr/final/final.v
while [[ ${1:-} == --* ]]; do
  option=$1
  shift
  case $option in
    --rtl-only)
      variants=rtl
      continue
      ;;
    --partition-netlist) partition_netlist=${1:-} ;;
    --top-netlist) top_netlist=${1:-} ;;
    *)
      echo "latency FAIL: unknown option $option"
      exit 1
      ;;
  esac
  shift
done
root=${1:-.}
work=build/latency/$(basename "$(realpath "$root")")
mkdir -p "$work"

mapfile -t rtl < <(jq -r '.files[]' designs/ndola_corr.json | sed "s|^|$root/|")
mapfile -t top_rtl < <(printf '%s\n' "${rtl[@]}" | grep -v '/rtl/partition/')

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

# Probed cells below a partition: the clock gates of entry 0 of bands 0 to 2, then the
# coherent macros of banks 0 to 3. Each band's first sample after reset goes to entry 0.
rtl_cells=()
for b in 0 1 2; do
  rtl_cells+=("samples.bands[$b].entries[0].entry_gate.gate")
done
for b in 0 1 2 3; do
  rtl_cells+=("coherent.banks[$b].bank.sram")
done

# The same cells in the partition's flattened netlist, found by the hierarchy in their
# names, which the flow joins with slashes into one escaped name ending at a space
netlist_cells() {
  awk '
    $1 == "module" { inside = ($2 ~ /^corr_partition($|\()/) }
    !inside { next }
    $1 ~ /^ICGx/ && $2 ~ /^\\samples\/bands\[[0-2]\]\.entries\[0\]\.entry_gate\// {
      match($2, /bands\[[0-2]/)
      name["entry" substr($2, RSTART + 6, 1)] = $2
      count["entry" substr($2, RSTART + 6, 1)]++
    }
    $1 == "fakeregfile_64x64" && $2 ~ /^\\coherent\/banks\[[0-3]\]\.bank\// {
      match($2, /banks\[[0-3]/)
      name["bank" substr($2, RSTART + 6, 1)] = $2
      count["bank" substr($2, RSTART + 6, 1)]++
    }
    END {
      for (b = 0; b < 3; b++) {
        if (count["entry" b] != 1) exit 1
        print name["entry" b] " "
      }
      for (b = 0; b < 4; b++) {
        if (count["bank" b] != 1) exit 1
        print name["bank" b] " "
      }
    }' "$1"
}

# One pin of several cells below a partition, as the items of a concatenation
pins() {
  local path=$1 pin=$2 cell list=""
  shift 2
  for cell in "$@"; do
    list+="$path.$cell.$pin, "
  done
  echo "${list%, }"
}

# Probe connections, one per partition. $1 lists the partitions' paths, and the rest are
# the probed cells. Each port takes band 2 or bank 3 first.
write_probes() {
  local paths=$1 path port number=0
  shift
  local entries=("$3" "$2" "$1")
  local banks=("$7" "$6" "$5" "$4")
  while IFS= read -r path; do
    echo "latency_probe #(.NAME(\"$number\")) probe_$number ("
    echo "  .entry_enable ({$(pins "$path" ENA "${entries[@]}")}),"
    for port in ren_in:read_enable raddr_in:read_address wen_in:write_enable waddr_in:write_address; do
      echo "  .${port#*:} ({$(pins "$path" "${port%:*}" "${banks[@]}")}),"
    done
    echo "  .clk (core_clk)"
    echo ");"
    number=$((number + 1))
  done <<<"$paths"
}

rtl_partitions=$(for p in {0..7}; do echo "dut.partitions[$p].partition"; done)

# One run: compile, simulate and judge the eight probes' lines
measure() {
  local variant=$1 label=$2 dir=$work/$1
  shift 2
  if ! iverilog -g2012 -I "$dir" -o "$dir/latency.vvp" -s latency_tb tests/latency/latency_tb.sv \
      tests/latency/latency_probe.sv "$@" tb/models/*.sv "${cells[@]}" >"$dir/compile.log" 2>&1; then
    echo "$label: Icarus could not compile it, see $dir/compile.log"
    return 1
  fi
  vvp -n "$dir/latency.vvp" >"$dir/run.log" 2>&1
  local status=$?
  if [[ $status -ne 0 ]]; then
    echo "$label: the simulation stopped with status $status, see $dir/run.log"
    return 1
  fi
  awk -v label="$label" '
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
        printf "%s: the run did not measure every partition, see its log\n", label
        exit 1
      }
      if (unequal) {
        printf "%s: sample pin to buffer stages differ between partitions (%s), see its log\n", label, substr(list, 2)
        exit 1
      }
      coherent = (shortest == longest) ? longest : shortest " to " longest
      printf "%s: sample pin to buffer %d stages in all 8, bank read to write-back %s cycles (%d writes)\n",
        label, stages, coherent, writes
      exit !(stages <= 5 && longest <= 5)
    }' "$dir/run.log"
}

failed=0
figures=()
for variant in $variants; do
  mkdir -p "$work/$variant"
  case $variant in
    rtl)
      label=rtl
      sources=("${rtl[@]}")
      write_probes "$rtl_partitions" "${rtl_cells[@]}" >"$work/$variant/probes.svh"
      ;;
    partition)
      label="RTL top with $partition_netlist"
      netlists=("$partition_netlist")
      sources=("${top_rtl[@]}" "$partition_netlist")
      ;;
    top)
      label="$top_netlist with $partition_netlist"
      netlists=("$top_netlist" "$partition_netlist")
      sources=("${netlists[@]}")
      ;;
  esac

  if [[ $variant != rtl ]]; then
    missing=""
    for netlist in "${netlists[@]}"; do
      if [[ ! -f $netlist ]]; then
        missing=$netlist
      fi
    done
    if [[ -n $missing ]]; then
      figures+=("$label: no netlist at $missing")
      failed=1
      continue
    fi
    if ! probed_names=$(netlist_cells "$partition_netlist"); then
      figures+=("$label: the probed cells are not all in $partition_netlist")
      failed=1
      continue
    fi
    mapfile -t probed <<<"$probed_names"
    partitions=$rtl_partitions
    if [[ $variant == top ]]; then
      partitions=$(awk '$1 == "corr_partition" { print "dut." $2 ($2 ~ /^\\/ ? " " : "") }' "$top_netlist")
    fi
    write_probes "$partitions" "${probed[@]}" >"$work/$variant/probes.svh"
  fi

  figure=$(measure "$variant" "$label" "${sources[@]}") || failed=1
  figures+=("$figure")
done

summary=$(printf '%s; ' "${figures[@]}")
if [[ $failed -eq 0 ]]; then
  echo "latency PASS (limits 5 stages, 5 cycles): ${summary%; }"
else
  echo "latency FAIL (limits 5 stages, 5 cycles): ${summary%; }"
  exit 1
fi
