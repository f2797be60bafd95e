# Synthesis with clock gating, run by the flow in place of the stock script

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Black boxes
# The front end records a black box's default parameters on each of its instances, and
# OpenSTA reads no parameters in a netlist, so we take them off.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set listing [tee -q -s result.string dump =$module]
  foreach {line parameter} [regexp -all -inline -line {^ *parameter \\(\S+)$} $listing] {
    setparam -unset $parameter t:$module
  }
}

# Coarse synthesis, with every module kept so that cells keep their module's name
synth -run :fine
if {$::env(SYNTH_HIERARCHICAL)} {
  keep_hierarchy
}
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)

# Inferred memories, held to SYNTH_MEMORY_MAX_BITS
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# Fine synthesis
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
opt -purge

# Registers named after the wires they drive. Tcl's own rename hides the Yosys command.
yosys rename -wire -suffix _reg t:\$_*DFF*

# Clock gating
# Registers that share an enable get one ICG. Its test enable is tied low here and moved to
# scan_en when the flops become scan flops, so that every gated register shifts.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Registers
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# Logic
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
