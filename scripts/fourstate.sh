#!/usr/bin/env bash
# Four-state simulation of ndola_corr in Icarus. An optional argument names another source
# tree, such as a patched copy, to take the RTL from.
set -uo pipefail
cd "$(dirname "$0")/.."

root=${1:-.}
work=build/fourstate/$(basename "$(realpath "$root")")
mkdir -p "$work"

# The kit's cell model of the clock gate is used in place, and the SRAMs get the bench models.
cells=(${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)
mapfile -t rtl < <(jq -r '.files[]' designs/ndola_corr.json | sed "s|^|$root/|")

if ! iverilog -g2012 -o "$work/fourstate.vvp" -s fourstate_tb tests/fourstate/fourstate_tb.sv \
    "${rtl[@]}" tb/models/*.sv "${cells[@]}" >"$work/compile.log" 2>&1; then
  echo "fourstate FAIL: Icarus could not compile the design, see $work/compile.log"
  exit 1
fi

vvp -n "$work/fourstate.vvp" >"$work/run.log" 2>&1
verdict=$(grep -E '^fourstate (PASS|FAIL)' "$work/run.log" | tail -n 1)
echo "${verdict:-fourstate FAIL: the simulation ended without a verdict, see $work/run.log}"
[[ $verdict == "fourstate PASS"* ]]
