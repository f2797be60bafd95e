# After the tree: SRAM clock pins onto the register tree, port budgets from the built
# tree, scan chains in order of clock arrival, then timing repair

set block [ord::get_db_block]

# The SRAM clock pins of a macro get a buffer of their own, fed from the net that feeds the
# leaf buffer of the nearest flop that shared their clock, so they arrive with that leaf.
# Hung on the leaf net itself, their 25 fF a pin slowed its edge to 88 ps at TT.
set memory_buffers {}
foreach entry $::memory_clock_pins {
  lassign $entry macro_name pin_name flops
  set pin [[$block findInst $macro_name] findITerm $pin_name]
  if {[dict exists $memory_buffers $macro_name]} {
    $pin connect [[[dict get $memory_buffers $macro_name] findITerm Y] getNet]
    continue
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach flop_name $flops {
    set flop [$block findInst $flop_name]
    lassign [[$flop findITerm CLK] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set leaf_net [[$best findITerm CLK] getNet]
  set leaf_buffer [[$leaf_net getFirstOutput] getInst]
  if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "SRAM $macro_name: the leaf of [$best getName] is driven by [$leaf_buffer getName], not a buffer"
  }
  set feed_net [[$leaf_buffer findITerm A] getNet]
  set name [regsub -all {[^A-Za-z0-9]+} $macro_name _]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_memory_$name"]
  lassign [[$best findITerm CLK] getAvgXY] found flop_x flop_y
  $buffer setLocation [expr {($flop_x + $pin_x) / 2}] [expr {($flop_y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed_net
  set memory_net [odb::dbNet_create $block "clknet_memory_$name"]
  $memory_net setSigType CLOCK
  [$buffer findITerm Y] connect $memory_net
  $pin connect $memory_net
  dict set memory_buffers $macro_name $buffer
}
global_connect
estimate_parasitics -placement
repair_clock_nets

# Port budgets against the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(POST_CTS_SDC)
estimate_parasitics -placement

# Scan chains reordered by clock arrival at the fast corner, latest first
# A chain stitched by location steps between branches of the tree that arrive up to 100 ps
# apart, and each step to a later branch needs hold buffers on the bare QN to SI wire. In
# order of falling arrival no step does, at the price of a few hops across the stripe.
source [file join [file dirname [info script]] scan.tcl]
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict set arrivals [string map {\\ {}} [sta::get_full_name $pin]] [dict get $corners fast]
  }
}
#
# The first and last flop of a chain are port registers, whose clock must arrive within the port
# skew limit of the mean. In falling order they would be the chain's latest and earliest (P9:
# 50.6 ps from the mean against 47 ps), so the two flops nearest the mean take the ends. Each
# costs one step to a later branch, which hold repair covers.
set total 0.0
dict for {pin arrival} $arrivals {
  set total [expr {$total + $arrival}]
}
set mean [expr {$total / max(1, [dict size $arrivals])}]

proc nearest {ranked mean} {
  set best 0
  for {set index 1} {$index < [llength $ranked]} {incr index} {
    if {abs([lindex $ranked $index 1] - $mean) < abs([lindex $ranked $best 1] - $mean)} {
      set best $index
    }
  }
  return $best
}

foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  set ranked {}
  foreach flop [scan::chain_flops $chain] {
    lappend ranked [list $flop [dict get $arrivals [string map {\\ {}} "[$flop getName]/CLK"]]]
  }
  if {[llength $ranked] < 3} continue
  set ranked [lsort -real -decreasing -index 1 $ranked]
  set head [nearest $ranked $mean]
  set first [lindex $ranked $head 0]
  set ranked [lreplace $ranked $head $head]
  set tail [nearest $ranked $mean]
  set last [lindex $ranked $tail 0]
  set ranked [lreplace $ranked $tail $tail]
  set order [list $first]
  foreach entry $ranked {
    lappend order [lindex $entry 0]
  }
  lappend order $last
  scan::connect_chain $chain [scan::safe_end $order $chain]
}
scan::remove_unloaded
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_skew
