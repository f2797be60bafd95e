# After the tree: SRAM clock pins onto the register tree, port budgets from the built
# tree, scan chains in order of clock arrival, then timing repair

set block [ord::get_db_block]

# Hold repair with the kit's hold cells
# The platform's list of cells to avoid bars the xp cells, the hold cells HB1xp67 to HB4xp67
# among them, so hold repair stacked BUFx2, about 12 ps each at FF: 3,520 of them on P19's clock
# tree database with its hold buffers taken out. With the hold cells allowed for the repair
# alone, it put 1,630 HB4xp67 (about 38 ps each, 0.102 um2 against 0.073) on the same database
# and left 1 path 8 ps short, where one hold cell is more than the setup slack allows. A second
# pass with the hold cells barred again covers such paths with buffers. Later stages keep them
# barred: in T21 the global routing stage's repair, with them allowed, added some 390 hold cells
# without the rescue, and the core reset's fanout into correction/band_table, +208.1 ps at the
# clock tree stage, opened the ECO at -34.4 ps.
#
# The repair sizes a hold cell's setup cost at a nominal input edge. Behind a loaded flop output
# (150 ps at SS) HB4xp67 takes 146 ps there, and on the top's first clock tree run with hold
# cells, paths through such cells missed setup by up to 40 ps. Hold cells on paths below
# HOLD_RESCUE_SLACK of setup slack (0 ps unless a level sets it) turn back into buffers before
# the second pass.
proc hold_repair {} {
  unset_dont_use HB*xp67_ASAP7*
  repair_timing_helper
  set_dont_use $::env(DONT_USE_CELLS)

  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set swapped {}
  set rescue_slack [expr {[info exists ::env(HOLD_RESCUE_SLACK)] ? $::env(HOLD_RESCUE_SLACK) : 0}]
  foreach path_end [find_timing_paths -path_delay max -slack_max $rescue_slack -group_path_count 10000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      set inst [[ord::get_db_block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst eq "NULL" || ![string match HB* [[$inst getMaster] getName]]} continue
      if {[dict exists $swapped [$inst getName]]} continue
      $inst swapMaster $buffer
      dict set swapped [$inst getName] 1
    }
  }
  utl::report "Hold cells on paths below $rescue_slack ps of setup slack turned into buffers: [dict size $swapped]"
  estimate_parasitics -placement
  repair_timing_helper -hold
}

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

# SRAM clocks ahead of the registers that write them
# Hung beside the leaf of a flop that shared its clock, an SRAM's clock arrived with the
# ungated registers, while the registers that write it sit under clock gates whose trees arrive
# up to 40 ps sooner at FF, and the SRAM asks 50 ps of hold on every input. In P19's clock tree
# stage 2,175 of its 3,546 hold buffers stood in front of SRAM inputs (write data, addresses and
# enables), up to 80 ps of hold each, while those inputs had 105 ps or more of setup slack at SS
# and the SRAMs' outputs as much. Each SRAM's clock buffer therefore moves up the register tree,
# one stage at a time, while its inputs' hold slack is below the flow's hold margin and their
# setup slack keeps twice the flow's setup margin. An earlier SRAM clock only gains its outputs
# time.
proc memory_slacks {macro} {
  set hold 1e9
  set setup 1e9
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} continue
    set pin [get_pins [string map {\\ {}} "[$macro getName]/[[$iterm getMTerm] getName]"]]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  return [list $hold $setup]
}

# Taps of the ungated register tree: {net arrival x y}, arrival early at FF in ps
proc register_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(clkbuf_|delaybuf_)} [$inst getName]] || [string match clkbuf_memory_* [$inst getName]]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set gated 0
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    while {$driver ne "NULL"} {
      set master [[[$driver getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        set gated 1
        break
      }
      if {![string match BUF* $master]} break
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$gated} continue
    set output [$inst findITerm Y]
    lassign [$output getAvgXY] found x y
    lappend taps [list [$output getNet] [get_property [get_pins [$inst getName]/Y] arrival_min_rise] $x $y]
  }
  return $taps
}

# The tap that arrives nearest to, and not after, the wanted time, the nearest of those within
# 10 ps of it
proc pick_tap {taps wanted x y} {
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    if {$arrival > $wanted} continue
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set key [list [expr {$wanted - $arrival > 10 ? $wanted - $arrival : 0}] $distance]
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $tap
      set best_key $key
    }
  }
  return $best
}

# A tap higher up the tree lies far from the SRAM. A buffer of its own beside the tap drives
# the wire, and the SRAM's buffer moves next to the SRAM. Hung on the tap itself, the wire slowed
# the tree's root delay chain by 16 ps at FF and moved every ungated register with it, and with
# the SRAM's buffer halfway along (P20) coherent bank 3's clock pins saw 156 ps of slew at TT.
set hold_target [expr {double($::env(HOLD_SLACK_MARGIN))}]
set setup_keep [expr {2.0 * $::env(SETUP_SLACK_MARGIN)}]
dict for {macro_name buffer} $memory_buffers {
  set macro [$block findInst $macro_name]
  lassign [memory_slacks $macro] hold setup
  set start_hold $hold
  set input [$buffer findITerm A]
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq [[$buffer findITerm Y] getNet]} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      break
    }
  }
  set name [regsub -all {[^A-Za-z0-9]+} $macro_name _]
  set tap_buffer ""
  lassign [$buffer getLocation] buffer_x buffer_y
  for {set try 0} {$try < 4 && $hold < $hold_target} {incr try} {
    set feed [expr {$tap_buffer eq "" ? [$input getNet] : [[$tap_buffer findITerm A] getNet]}]
    set feed_driver [[$feed getFirstOutput] getInst]
    set feed_arrival [get_property [get_pins [string map {\\ {}} "[$feed_driver getName]/Y"]] arrival_min_rise]
    set tap [pick_tap [register_taps] [expr {$feed_arrival - ($hold_target - $hold)}] $pin_x $pin_y]
    if {$tap eq "" || [lindex $tap 0] eq $feed} break
    lassign $tap tap_net tap_arrival tap_x tap_y

    set created [expr {$tap_buffer eq ""}]
    if {$created} {
      set tap_buffer [odb::dbInst_create $block [$buffer getMaster] "clkbuf_memory_${name}_tap"]
      $tap_buffer setPlacementStatus PLACED
      set wire [odb::dbNet_create $block "clknet_memory_${name}_tap"]
      $wire setSigType CLOCK
      [$tap_buffer findITerm Y] connect $wire
      $input disconnect
      $input connect $wire
      $buffer setLocation [expr {round($pin_x + 0.1 * ($tap_x - $pin_x))}] [expr {round($pin_y + 0.1 * ($tap_y - $pin_y))}]
    } else {
      lassign [$tap_buffer getLocation] old_x old_y
    }
    set tap_input [$tap_buffer findITerm A]
    $tap_input disconnect
    $tap_input connect $tap_net
    $tap_buffer setLocation $tap_x $tap_y
    estimate_parasitics -placement
    lassign [memory_slacks $macro] new_hold new_setup
    if {$new_setup < $setup_keep || $new_hold <= $hold} {
      if {$created} {
        $input disconnect
        $input connect $feed
        odb::dbInst_destroy $tap_buffer
        odb::dbNet_destroy $wire
        set tap_buffer ""
        $buffer setLocation $buffer_x $buffer_y
      } else {
        $tap_input disconnect
        $tap_input connect $feed
        $tap_buffer setLocation $old_x $old_y
      }
      estimate_parasitics -placement
      break
    }
    set hold $new_hold
    set setup $new_setup
  }
  set source [expr {$tap_buffer eq "" ? [$input getNet] : [[$tap_buffer findITerm A] getNet]}]
  utl::report [format "SRAM clock %s: fed from %s, input hold %.1f to %.1f ps at FF, setup %.1f ps at SS" \
    $macro_name [$source getName] $start_hold $hold $setup]
}
read_sdc $::env(POST_CTS_SDC)
estimate_parasitics -placement

# Scan chains in the order of the clock tree
# A hold check between two flops is pessimistic by the derate on the part of their clock paths
# that they don't share. Ordered by falling arrival alone, a chain stepped between the trees of
# different clock gates, which part at the clock port, and 693 of P19's 3,546 hold buffers at
# its clock tree stage stood on such steps. Each chain now walks the clock tree depth first: the
# flops of one leaf buffer together, latest first, then the next branch under the same parent,
# so that a step leaves a leaf group only once and shares its clock path down to the parent of
# the two branches. Branches follow one another in order of falling mean arrival.
source [file join [file dirname [info script]] scan.tcl]
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict set arrivals [string map {\\ {}} [sta::get_full_name $pin]] \
      [list [dict get $corners fast] [dict get $corners slow]]
  }
}

# The clock cells above a flop, from the clock port down
proc clock_path {flop} {
  set path {}
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [$inst findITerm A]
    } else {
      break
    }
    set path [linsert $path 0 [$inst getName]]
    set net [$input getNet]
  }
  return $path
}

# Depth-first order of {flop arrival} entries
proc tree_order {ranked} {
  set children [dict create]
  set flops [dict create]
  set sum [dict create]
  set count [dict create]
  foreach entry $ranked {
    lassign $entry flop arrival
    set parent ""
    foreach node [clock_path $flop] {
      if {![dict exists $sum $node]} {
        dict lappend children $parent $node
        dict set sum $node 0.0
        dict set count $node 0
      }
      dict set sum $node [expr {[dict get $sum $node] + $arrival}]
      dict incr count $node
      set parent $node
    }
    dict lappend flops $parent $entry
  }
  return [tree_walk "" $children $flops $sum $count]
}

proc tree_walk {node children flops sum count} {
  set items {}
  if {[dict exists $flops $node]} {
    foreach entry [dict get $flops $node] {
      lappend items [list flop [lindex $entry 1] [lindex $entry 0]]
    }
  }
  if {[dict exists $children $node]} {
    foreach child [dict get $children $node] {
      lappend items [list node [expr {[dict get $sum $child] / [dict get $count $child]}] $child]
    }
  }
  set order {}
  foreach item [lsort -real -decreasing -index 1 $items] {
    lassign $item kind arrival name
    if {$kind eq "flop"} {
      lappend order $name
    } else {
      set order [concat $order [tree_walk $name $children $flops $sum $count]]
    }
  }
  return $order
}
#
# The first and last flop of a chain are port registers, whose clock must arrive within the port
# skew limit of the mean (P9: 50.6 ps from the mean against 47 ps for the latest and earliest),
# so the two flops nearest the mean take the ends. Each costs one step that hold repair covers.
# Nearest counts at FF and SS together, since the port skew limit is read at SS.
set total_fast 0.0
set total_slow 0.0
dict for {pin arrival} $arrivals {
  set total_fast [expr {$total_fast + [lindex $arrival 0]}]
  set total_slow [expr {$total_slow + [lindex $arrival 1]}]
}
set mean_fast [expr {$total_fast / max(1, [dict size $arrivals])}]
set mean_slow [expr {$total_slow / max(1, [dict size $arrivals])}]

proc nearest {ranked mean_fast mean_slow} {
  set best ""
  for {set index 0} {$index < [llength $ranked]} {incr index} {
    lassign [lindex $ranked $index] flop fast slow
    set distance [expr {abs($fast - $mean_fast) + abs($slow - $mean_slow)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}

foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  set ranked {}
  foreach flop [scan::chain_flops $chain] {
    lappend ranked [list $flop {*}[dict get $arrivals [string map {\\ {}} "[$flop getName]/CLK"]]]
  }
  if {[llength $ranked] < 3} continue
  set ranked [lsort -real -decreasing -index 1 $ranked]
  set head [nearest $ranked $mean_fast $mean_slow]
  set first [lindex $ranked $head 0]
  set ranked [lreplace $ranked $head $head]
  set tail [nearest $ranked $mean_fast $mean_slow]
  set last [lindex $ranked $tail 0]
  set ranked [lreplace $ranked $tail $tail]
  set order [concat [list $first] [tree_order $ranked] [list $last]]
  scan::connect_chain $chain [scan::safe_end $order $chain]
}
scan::remove_unloaded
estimate_parasitics -placement

hold_repair
detailed_placement
check_placement -verbose
report_clock_skew
