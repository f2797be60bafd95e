# Hold pads on the ECO's routed and extracted result, in a session of its own
#
# The resizer's hold repair times its new nets on estimates, and after routing T13 kept two
# endpoints at -3.7 ps (FF) and -1.7 ps (SS) whose setup slack was about 300 ps. A level with a
# hold pad script (ECO_HOLD_PADS) pads every path below ECO_HOLD_PAD_THRESHOLD ps here, on the
# extracted wires, and its pads are routed and extracted in turn. Extraction rewrites the
# database's wires (see eco.tcl), so this starts from the written database, not from the
# repair's session.

set done $::env(RESULTS_DIR)/eco_pads.done
if {![info exists ::env(ECO_HOLD_PADS)]} {
  set channel [open $done w]
  puts $channel "no hold pads for this level"
  close $channel
  exit
}

set source_dir $::env(ECO_SOURCE_DIR)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(LAYER_PARASITICS_FILE)

# The repair's extraction, or the finishing report's when the repair changed nothing
set spef $::env(RESULTS_DIR)/eco_after.spef
if {![file exists $spef]} {
  set spef $source_dir/6_final.spef
}
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] eco_route.tcl]

set threshold $::env(ECO_HOLD_PAD_THRESHOLD)
summary "before hold pads"
report_checks -path_delay min -group_path_count 5 -format end -corner fast
report_checks -path_delay min -group_path_count 5 -format end -corner slow

if {[worst min] < $threshold} {
  source $::env(ECO_HOLD_PADS)
  eco_snapshot
  remove_fillers
  global_route -start_incremental
  ::hold_pads $threshold 0 1
  summary "after hold pads, their nets unextracted"
  eco_place_and_route eco_pads_drc.rpt
  write_db $::env(RESULTS_DIR)/6_1_fill.odb

  define_process_corner -ext_model_index 0 X
  eco_extract "after hold pads"
  report_checks -path_delay max -group_path_count 5 -format end -corner slow
  report_checks -path_delay min -group_path_count 5 -format end -corner fast
  report_checks -path_delay min -group_path_count 5 -format end -corner slow
  report_check_types -max_slew -violators -corner slow
}

set channel [open $done w]
puts $channel [format "hold %.2f ps against a threshold of %s ps" [worst min] $threshold]
close $channel
