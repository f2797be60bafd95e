# Scan stitching by location, after global placement
#
# SCAN_CHAIN_PLAN lists, for each clock port, the first scan port index and the number of
# chains, e.g. "core_clk 96 23 ring_clk 119 1". The flops of one clock domain are cut into
# vertical stripes of equal count, one chain each. A chain runs from its scan_in pin on
# the north edge down the west half of its stripe and back up the east half to scan_out.
# post_cts.tcl later reorders each chain by clock arrival.

source [file join [file dirname [info script]] scan.tcl]
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_x {a b} { expr {[lindex $a 1] - [lindex $b 1]} }
proc by_y {a b} { expr {[lindex $a 2] - [lindex $b 2]} }

# Flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [scan::clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock port at the root of its clock"
  }
  dict lappend domains $root [list $inst {*}[center $inst]]
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-10s %6s  %s" chain clock flops "first ... last"]
foreach {clock first_chain chain_count} $::env(SCAN_CHAIN_PLAN) {
  if {![dict exists $domains $clock]} {
    error "no scan flop is clocked from $clock"
  }
  set flops [lsort -command by_x [dict get $domains $clock]]
  dict unset domains $clock
  set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]
  if {$per_chain > $::env(SCAN_CHAIN_MAX_FLOPS)} {
    error "$clock: [llength $flops] flops need chains of $per_chain, above $::env(SCAN_CHAIN_MAX_FLOPS)"
  }

  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [expr {$first_chain + $index}]
    set stripe [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    if {![llength $stripe]} {
      error "$clock: chain $chain would be empty"
    }
    set half [expr {[llength $stripe] / 2}]
    set down [lreverse [lsort -command by_y [lrange $stripe 0 [expr {$half - 1}]]]]
    set up [lsort -command by_y [lrange $stripe $half end]]
    set order {}
    foreach entry [concat $down $up] {
      lappend order [lindex $entry 0]
    }
    set order [scan::safe_end $order $chain]
    scan::connect_chain $chain $order
    puts $report [format "%-6d %-10s %6d  %s ... %s" $chain $clock [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
close $report

if {[dict size $domains]} {
  error "scan flops on clocks outside SCAN_CHAIN_PLAN: [dict keys $domains]"
}
scan::remove_unloaded
utl::report "Scan chains stitched: see $::env(REPORTS_DIR)/scan_chains.rpt"

# Supply pins of the cells that placement added
global_connect
