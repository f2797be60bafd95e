# Gates on the globally placed partition: timing at both corners, every endpoint
# constrained, every constraint matching an object, macros legal and every supply pin
# connected. Any failure ends the session with an error.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set failures {}
set block [ord::get_db_block]

# Unconstrained endpoints, in the implementation constraints
estimate_parasitics -placement
check_setup -unconstrained_endpoints -verbose > $::env(REPORTS_DIR)/ci_check_setup.rpt
set report [open $::env(REPORTS_DIR)/ci_check_setup.rpt]
set unconstrained [regexp -all -line {^\s+\S} [read $report]]
close $report
if {$unconstrained} {
  lappend failures "$unconstrained unconstrained endpoints, see ci_check_setup.rpt"
}

# Macros: inside the core, on the placement grid, fixed, and clear of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend failures "$net_name: $message"
  }
}

# Timing after global placement
foreach corner {slow fast} {
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
  utl::report [format "Worst setup slack at %s: %.1f ps" $corner $slack]
}
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  -scenes slow > $::env(REPORTS_DIR)/ci_setup_paths.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -scenes slow \
  -fields {slew cap fanout} >> $::env(REPORTS_DIR)/ci_setup_paths.rpt

# Constraints that match nothing
# Each object query is wrapped to record an empty answer. The constraints of every mode are
# read in turn, so this comes after the checks that use the implementation constraints.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::ci_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
set ::clock_tree_built 0
set constraints [glob constraints/$::env(DESIGN_NAME)/*.sdc]
if {[info exists ::env(CI_CONSTRAINTS)]} {
  set constraints $::env(CI_CONSTRAINTS)
}
foreach sdc $constraints {
  set ::unmatched {}
  read_sdc $sdc
  foreach query $::unmatched {
    lappend failures "$sdc: '$query' matches nothing"
  }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::ci_$command ::$command
}

if {[llength $failures]} {
  foreach failure $failures {
    utl::report "FAIL $failure"
  }
  error "[llength $failures] CI gates failed"
}
utl::report "CI gates passed"
