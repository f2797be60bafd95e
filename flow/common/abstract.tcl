# Abstract views of a hardened level, one corner a session (ABSTRACT_CORNER): a Liberty
# timing model for the corner and, from the slow session, the abstract LEF
#
# With several corners loaded, every model would get the slow clock-to-output, which hides
# hold misses at the top. The driving cell is left out of the constraints, since the model
# would count it into every arc.

set corner $::env(ABSTRACT_CORNER)
set design $::env(DESIGN_NAME)

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
# ABSTRACT_SOURCE (for example 4_cts) lets the top start before the partition is routed, on
# estimated parasitics. Its views are estimates only.
set stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

set ::timing_model 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The model carries nominal delays: the top applies its own derates to it, and the source
# latency of the top's tree is the top's.
unset_timing_derate
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(RESULTS_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}
