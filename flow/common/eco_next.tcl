# The ECO's next step after its repair, one step a session: the routing violations left, then
# extraction, then registers' clock pins over the clock slew target at the typical corner,
# then long wires, then hold pads on the extracted wires, and again from the top after each.
# The step taken goes into eco_next.step, with "done" once nothing is left, and make runs
# sessions until then.

set results $::env(RESULTS_DIR)
set report $::env(REPORTS_DIR)/eco_drc.rpt
set spef $results/eco_after.spef
set splits_checked $results/eco_splits.checked
set repaired $results/eco_repairs.checked
set clocks_judged $results/eco_clock_slew.judged
set clocks_rounds $results/eco_clock_slew.rounds
source [file join [file dirname [info script]] eco_route.tcl]

# Clock slew rounds
# Every step that changes the layout drops the extraction and the clock pins' judgment, and the
# clock pins are judged again on every new extraction, since a leaf buffer can leave its
# pin over the target: T27's one split of correction/band_table[37]_reg/CLK (107.6 ps at TT)
# left it at 61.3 ps behind a BUFx4 82.8 um away. A pin gets a new split in each round, halving
# its wire, for at most three rounds.
set clock_rounds_limit 3
set clock_rounds 0
if {[file exists $clocks_rounds]} {
  set channel [open $clocks_rounds]
  set clock_rounds [string trim [read $channel]]
  close $channel
}

# Sign-off's clock slew limit holds at the registers' clock pins at the typical corner, which
# the flow's sessions (slow and fast) don't load. The session that judges it loads the typical
# corner alone, so it is decided before the Liberty files are read.
set clock_step [expr {[info exists ::env(ECO_CLOCK_SLEW_TARGET)] && ![::eco_violations $report] \
  && [file exists $spef] && ![file exists $clocks_judged]}]
if {$clock_step} {
  set ::env(CORNERS) typ
}

proc step {text} {
  utl::report "ECO step: $text"
  set channel [open $::env(RESULTS_DIR)/eco_next.step w]
  puts $channel $text
  close $channel
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_1_fill.odb
source $::env(LAYER_PARASITICS_FILE)

proc timing {spef} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
}

# Violations left by the last routing pass
set violations [::eco_violations $report]
if {$violations} {
  remove_fillers
  set removed 0
  foreach name [::eco_violating_nets $report] {
    incr removed [::eco_unroute [::eco_find_net $name] "at a routing violation"]
  }
  if {!$removed} {
    error "ECO: $violations routing violations left on nets that have no wires to remove"
  }
  eco_route_and_fill
  write_db $results/6_1_fill.odb
  file delete $spef $clocks_judged
  step "routed again: $violations violations before, [::eco_violations $report] after"
  exit
}

# Extraction
# Extraction rewrites the database's wires (see eco.tcl), so this session doesn't write it.
if {![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  step "extracted"
  exit
}

# Registers' clock pins over the clock slew target at the typical corner
# The tree builder can hang a register on a trunk net: T14's
# resets/partitions[4].reset_copy_n_reg/CLK sat on clknet_5_2_0_core_clk_regs (a BUFx12 that
# drives six leaf buffers some 75 um away) at 70.6 ps at TT, against sign-off's limit of 60 ps,
# while the next register was at 47.4 ps. Such a pin gets a leaf buffer of the tree's smallest
# size at the middle of its wire, which drives it alone. The target (ECO_CLOCK_SLEW_TARGET, ps
# at the typical corner) lies inside the limit; the Liberty views' times are in ps.
if {$clock_step} {
  timing $spef
  set pins {}
  foreach pin [all_registers -clock_pins] {
    # OpenSTA's list holds the memories' and partitions' clock pins too, which the limit does
    # not cover: P15's ECO buffered slot-state bank 0's read clock (55.5 ps). On P15's result
    # the filter leaves 7,002 registers, sign-off's count, and 9 memories.
    set instance [[sta::sta_to_db_pin $pin] getInst]
    if {[[$instance getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $::env(ECO_CLOCK_SLEW_TARGET)} {
      utl::report [format "ECO: clock pin %s at %.1f ps at the typical corner" [get_full_name $pin] $slew]
      lappend pins [get_full_name $pin]
    }
  }
  set channel [open $clocks_judged w]
  puts $channel "[llength $pins] registers' clock pins over $::env(ECO_CLOCK_SLEW_TARGET) ps at the typical corner, after $clock_rounds rounds of splits"
  close $channel
  if {![llength $pins]} {
    step "no register's clock pin over $::env(ECO_CLOCK_SLEW_TARGET) ps at the typical corner"
    exit
  }
  if {$clock_rounds >= $clock_rounds_limit} {
    utl::warn FLW 902 "ECO: [llength $pins] registers' clock pins left over $::env(ECO_CLOCK_SLEW_TARGET) ps at the typical corner after $clock_rounds rounds of splits"
    step "[llength $pins] registers' clock pins left over $::env(ECO_CLOCK_SLEW_TARGET) ps at the typical corner after $clock_rounds rounds"
    exit
  }
  set channel [open $clocks_rounds w]
  puts $channel [expr {$clock_rounds + 1}]
  close $channel
  eco_snapshot
  remove_fillers
  global_route -start_incremental
  set split 0
  foreach pin $pins {
    incr split [split_wire $pin [lindex $::env(CTS_BUF_LIST) 0]]
  }
  global_connect
  eco_place_and_route
  write_db $results/6_1_fill.odb
  file delete $spef $clocks_judged
  step "round [expr {$clock_rounds + 1}]: $split registers' clock pins given a leaf buffer, placed and routed, [::eco_violations $report] violations"
  exit
}

timing $spef
summary "extracted"

# Repairs on the extracted wires: long wires once, then hold pads once, each in a session of
# its own
# The routing of the repair can lengthen wires that it did not change: T13's wire8676/A stood at
# 325 ps after the ECO though it was below the slew limit before. Pins over the limit get a
# buffer halfway along their wire here (split_wire).
#
# The resizer's hold repair times its new nets on estimates, and after routing T13 kept two
# endpoints at -3.7 ps (FF) and -1.7 ps (SS) whose setup slack was about 300 ps. A level with a
# hold pad script (ECO_HOLD_PADS) pads every path below ECO_HOLD_PAD_THRESHOLD ps.
#
# The pads are placed on the timing of the wires after the splits, extracted: on T26 a split
# of the register tree's net8822 and the pads were made in one session, the pads on timing from
# before the split, and the split's buffer in the capture clock then left hold at -51.7 ps.
if {![file exists $splits_checked]} {
  set violators [slew_violators]
  set channel [open $splits_checked w]
  puts $channel [format "hold %.2f ps, %d pins over the slew limit" [worst min] [llength $violators]]
  close $channel
  if {[llength $violators]} {
    report_check_types -max_slew -violators -corner slow
    eco_snapshot
    remove_fillers
    global_route -start_incremental
    set split 0
    foreach pin $violators {
      incr split [split_wire $pin]
    }
    global_connect
    summary "after $split wires split, on unextracted new nets"
    eco_place_and_route
    write_db $results/6_1_fill.odb
    file delete $spef $clocks_judged
    step "$split of [llength $violators] wires over the slew limit split, placed and routed, [::eco_violations $report] violations"
    exit
  }
}

if {![file exists $repaired]} {
  set pads [expr {[info exists ::env(ECO_HOLD_PADS)] && [worst min] < $::env(ECO_HOLD_PAD_THRESHOLD)}]
  set channel [open $repaired w]
  puts $channel [format "hold %.2f ps, %d pins over the slew limit" [worst min] [llength [slew_violators]]]
  close $channel
  if {$pads} {
    report_checks -path_delay min -group_path_count 5 -format end -corner fast
    report_checks -path_delay min -group_path_count 5 -format end -corner slow
    eco_snapshot
    remove_fillers
    global_route -start_incremental
    source $::env(ECO_HOLD_PADS)
    ::hold_pads $::env(ECO_HOLD_PAD_THRESHOLD) 0 1
    global_connect
    summary "after hold pads, on unextracted new nets"
    eco_place_and_route
    write_db $results/6_1_fill.odb
    file delete $spef $clocks_judged
    step "hold pads placed and routed, [::eco_violations $report] violations"
    exit
  }
}

report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
report_checks -path_delay min -group_path_count 5 -format end -corner slow
report_check_types -max_slew -violators -corner slow
step [format "done: setup %.2f ps, hold %.2f ps, %d pins over the slew limit" \
  [worst max] [worst min] [llength [slew_violators]]]
