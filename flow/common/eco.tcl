# ECO on the finished database of the base variant, written as this variant's 6_1_fill

set source_dir $::env(ECO_SOURCE_DIR)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_1_fill.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Parasitics of the finishing report, for both corners
# Extraction rewrites every wire of the database in its own order and drops the router's
# min-area patches. Written after it, P11's database had 21,273 routing violations in sign-off
# (15,495 of them min-area), its GDS lost five M2 shapes, and the router started from 787,381.
# The report's SPEF of the same wires is read instead, and extraction comes in a session of
# its own once the database is written (eco_next.tcl).
#
# The resizer estimates the wires of every net that it changes, and with no estimate set up it
# takes them as bare (EST-0027). T12's repair then read setup +76 ps on the core reset's
# shared buffer chain while it put 190 ps of hold buffers on it, and the routed result missed
# by 117 ps. Placement estimates are set up first, so that changed nets get those, and the
# report's SPEF then replaces them on every net.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}

# Port budgets against the mean clock arrival of the extracted tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file join [file dirname [info script]] eco_route.tcl]

summary before
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
report_check_types -max_slew -violators -corner slow

# On P11 these parasitics read within 0.2 ps of sign-off's (setup -1.32 against -1.13 ps, hold
# 1.10 against 1.24 ps), so a few ps of margin are enough. Hold keeps the flow's 10 ps, since
# flat timing reads hold inside a partition worse than alone. A level can set its own margins
# (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN for the repair's hold target) in its config.mk.
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set setup_margin [setting ECO_SETUP_MARGIN 3.0]
set hold_margin 10.0
set hold_repair_margin [setting ECO_HOLD_MARGIN 0]
# Hold buffers keep 25 ps of setup room, since the nets they split are timed on placement
# estimates until they are routed again.
set hold_setup_margin [setting ECO_HOLD_SETUP_MARGIN 25]
set hold_before [worst min]

# Threshold-voltage swaps
# The kit's three flavours of a cell differ only in their implant layers (all 212 cells of its
# LEFs), so a swap needs no placement and no new wires. A swap is kept only when hold through
# the cell stays above the margin or no worse than before.
proc faster {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavor]} {
    return ""
  }
  set next [dict get {R L L SL} $flavor]
  return [expr {[[ord::get_db] findMaster $stem$next] eq "NULL" ? "" : "$stem$next"}]
}

proc hold_through {inst} {
  set slack Inf
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set pin_slack [get_property $pin slack_min]
    if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  return $slack
}

proc swap {inst hold_margin} {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [[$db_inst getMaster] getName]
  set next [faster $master]
  if {$next eq ""} {
    return 0
  }
  set hold [hold_through $inst]
  set setup [worst max]
  $db_inst swapMaster [[ord::get_db] findMaster $next]
  set new_hold [hold_through $inst]
  if {($new_hold < $hold_margin && $new_hold < $hold) || [worst max] < $setup - 0.5} {
    $db_inst swapMaster [[ord::get_db] findMaster $master]
    return 0
  }
  utl::report [format "ECO: %s %s to %s, hold through it %.1f to %.1f ps" \
    [get_full_name $inst] $master $next $hold $new_hold]
  return 1
}

set swapped 0

# Drivers of the nets over the slew limit, each as far as SLVT
foreach pin [slew_violators] {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
  while {[lsearch -exact [slew_violators] $pin] >= 0 && [swap $driver $hold_margin]} {
    incr swapped
  }
}

# Cells on the worst path, the slowest stage first, until it meets the margin
set tried {}
while {[worst max] < $setup_margin} {
  set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0]
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      set name [get_full_name [get_cells -of_objects $pin]]
      set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
      if {[lsearch -exact $tried $name] < 0} {
        lappend stages [list $name $delay]
      }
    }
    set previous $point
  }
  if {$stages eq {}} {
    break
  }
  set name [lindex [lsort -real -decreasing -index 1 $stages] 0 0]
  if {[swap [get_cells $name] $hold_margin]} {
    incr swapped
  } else {
    lappend tried $name
  }
}
summary "after $swapped swaps"

# The swaps leave the nets of the swapped cells marked for new estimates, which stops the
# resizer (EST-0104), and the worst slack read after them stood at -907 ps on T12 against
# -117 ps after extraction. The estimates are made again to clear the marks, and the SPEF,
# whose wires the swaps left as they were, replaces them once more.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
summary "after $swapped swaps, on the SPEF again"

# Repair of what the swaps left
# Only the cells that repair adds or resizes are legalized, and only the nets whose pins
# changed are routed again.
set repaired [expr {[worst max] < 0 || [worst min] < min($hold_before, 0) ||
  [slew_violators] ne {} || ([info exists ::env(ECO_HOLD_MARGIN)] && [worst min] < $hold_repair_margin)}]
if {$repaired} {
  eco_snapshot

  # Repair aims only just inside the limits. With the flow's margins (20% and 10 ps) and no
  # swaps, it changed 233 cells of P11, most of them hold buffers for endpoints that passed.
  set_dont_use $::env(DONT_USE_CELLS)
  remove_fillers
  global_route -start_incremental
  set split 0
  foreach pin [slew_violators] {
    incr split [split_wire $pin]
  }
  # As after the swaps, the split nets' marks stop the resizer (EST-0104) until the estimates
  # are made again. The SPEF read over them drops the moved pin from each split net's entry
  # (STA-1651), so those nets are timed without their far half until they are extracted.
  if {$split} {
    global_connect
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $source_dir/6_final.spef
    }
    summary "after $split wires split"
  }
  repair_design -slew_margin 5 -cap_margin 5
  # No buffer removal: T15's setup repair stopped on its first move (GRT-0703, "No segment was
  # found in the routing that connects to the pin position") on its one endpoint below the
  # margin, partitions[7].partition/scan_in[3] at +2.8 ps, whose path from scan_in[87] runs
  # through three long-wire buffers (wire8858, wire8857, wire5961). Removing a buffer, the
  # resizer's first move, joins two routed nets, and the global router's incremental update
  # then finds no route to a pin of the joined net (T14's repair had no setup endpoint to mend).
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_repair_margin -setup_margin $hold_setup_margin
  summary "repaired, on estimates for the changed nets"

  eco_place_and_route
}

# Results under the names that the finishing steps read. Routing violations, extraction and
# hold pads follow in sessions of their own (eco_next.tcl).
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $source_dir/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
