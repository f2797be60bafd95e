# Clock sinks of the top held out of the stock tree
#
# The stock tree builder balanced the partitions' clock pins against the top's registers as one
# macro tree and left the registers 640 ps after the pins. Here it builds the register tree
# alone. The partitions' pins leave the clock net, and the tracking port registers move behind
# a buffer of their own. post_cts.tcl then feeds both from a root buffer at the east pin, the
# partitions through a trunk along the spine.

source [file join [file dirname [info script]] .. common pre_cts.tcl]

set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]

# Partition clock pins
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "corr_partition"} continue
  set pin [$inst findITerm core_clk]
  lappend ::partition_clock_pins [$inst getName]
  $pin disconnect
}
utl::report "Clock pins of [llength $::partition_clock_pins] partitions held out of the tree"

# Tracking port registers
# A register counts when a trk_ input reaches it or it drives a trk_ output without another
# register between. Where such a register is gated, its clock gate moves with it. The
# specification times the tracking ports from the clock pin: an output has 301 ps from the pin's
# edge, clock insertion included, so its register takes the early branch. An input may change
# right after the pin's edge, so a register of the main tree, some 700 ps later at SS, would need
# that much delay in front of it within the 329 ps that the input's window leaves (run T7: the
# rate inputs missed hold by 100 ps with 13 delay cells and no setup slack left). On the early
# branch the delay moves to the paths into the main tree, which have a whole cycle.
proc port_registers {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[info exists ::port_search_seen([$inst getName])] || [[$inst getMaster] isBlock]} continue
    set ::port_search_seen([$inst getName]) 1
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
      continue
    }
    foreach next [$inst getITerms] {
      if {[$next getNet] eq "NULL" || [[$next getNet] getSigType] in {POWER GROUND}} continue
      if {$direction eq "in" ? [$next isOutputSignal] : [$next isInputSignal]} {
        set found [concat $found [port_registers [$next getNet] $direction]]
      }
    }
  }
  return $found
}

set port_cells {}
foreach bterm [$block getBTerms] {
  if {![string match trk_* [$bterm getName]]} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  set port_cells [concat $port_cells [port_registers [$bterm getNet] $direction]]
}

# The skid register of the measurement pins and its copy for the main tree go with them, so
# that the pin registers' load decisions stay on the early branch. The core reset's
# synchronizer, whose output resets them too, gets a tap of its own after the tree
# (post_cts.tcl).
foreach inst [$block getInsts] {
  if {![string match tracking/skid_* [$inst getName]]} continue
  if {[$inst findITerm CLK] ne "NULL"} {
    lappend port_cells $inst
  }
}

set tracking_sinks {}
foreach inst $port_cells {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set clock_pin [[$driver getInst] findITerm CLK]
  }
  if {[[$clock_pin getNet] getName] ne [$clock_net getName]} {
    error "tracking port register [$inst getName] is clocked from [[$clock_pin getNet] getName]"
  }
  dict set tracking_sinks [[$clock_pin getInst] getName] $clock_pin
}

# The buffer stands at the sinks' centre for now. The tree builder gives it a tree of its
# own, as it does a clock gate, and post_cts.tcl then feeds it from the root at the east pin.
set tracking_net [odb::dbNet_create $block clock_tracking]
$tracking_net setSigType CLOCK
set sum_x 0
set sum_y 0
dict for {name pin} $tracking_sinks {
  lassign [$pin getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  $pin disconnect
  $pin connect $tracking_net
}
set count [dict size $tracking_sinks]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clock_tracking_root]
$buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $clock_net
[$buffer findITerm Y] connect $tracking_net
utl::report "Tracking port registers: $count clock pins behind clock_tracking_root"
