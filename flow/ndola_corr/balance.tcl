# Main-tree balance, before the partitions are aligned with the registers
# The tree builder left the top's register tree spread over 224 ps at SS in T21 (574 to 798 ps
# over 10,128 registers, against at most 150 ps). The late end is the column of leaf buffers by
# the east edge, which the builder's tree reaches from the core's middle over chains of wire
# buffers (inputs at 695 to 797 ps in T21's clock tree stage), and some clock gates with one
# stage more than their neighbours. The early end is whole gate groups and ungated leaves with
# fewer stages. Late leaves move to earlier nets, early ones get delay in front of their input,
# and nothing is pushed past the latest register.
#
# The window is 95 ps at the clock tree stage's estimates. A leaf may stay up to half a stage
# (about 14 ps) below it, and T21 read its latest register 22 ps later on the final parasitics
# than at its clock tree stage, against 150 ps on the final database.

set ::balance_window 95e-12
set ::balance_late_margin 60e-12
set ::balance_stage_delay 27e-12
# Setup room kept at a register that moves earlier, the room that routing took on such paths in
# T12 (about 40 ps). The clock path that a moved leaf no longer shares with the rest of the tree
# is in the slack that the stage reads, since the timer removes only the shared part.
set ::balance_setup_room 40.0
# Registers that the later taps take, and the sample port registers, whose skew to the mean
# sign-off bounds
set ::balance_tap_registers {tracking/head_* tracking/rate_count* resets/core_sync/*}
set ::balance_port_registers {samples/pin_*}
set ::balance_tap_buffers {clock_head* clock_delayed_tap_* clock_reset_tap_*}

proc balance_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Latest rising clock arrival at a pin in ps, the slow corner's
proc balance_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} { error "balance: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return $pin
}
proc balance_arrival {iterm} {
  return [get_property [balance_pin $iterm] arrival_max_rise]
}

# Register clock pins of the main tree, {iterm SS name FF} in seconds, without the tracking
# branch, the partitions and the tap registers
proc balance_arrivals {} {
  estimate_parasitics -placement
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set name [string map {\\ {}} [sta::get_full_name $pin]]
    if {$name in $::tracking_pins} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} { error "balance: no database pin for $name" }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[balance_matches $inst_name $::balance_tap_registers]} continue
    set driver [balance_driver_of $iterm]
    if {$driver ne "NULL" && [balance_matches [$driver getName] $::balance_tap_buffers]} continue
    lappend found [list $iterm [dict get $corners slow] $inst_name [dict get $corners fast]]
  }
  if {![llength $found]} { error "balance: no register of the main tree found" }
  return $found
}

# The pin that moves a leaf: its driver's clock input
proc balance_leaf_input {driver} {
  set master [[$driver getMaster] getName]
  if {[string match ICG* $master]} { return [$driver findITerm CLK] }
  if {[string match BUF* $master]} { return [$driver findITerm A] }
  return NULL
}

proc balance_driver_of {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return NULL }
  set term [[$iterm getNet] getFirstOutput]
  if {$term eq "NULL"} { return NULL }
  return [$term getInst]
}

# The clock gate above a leaf driver, or NULL
proc balance_gate {driver} {
  set inst $driver
  for {set level 0} {$level < 40} {incr level} {
    if {$inst eq "NULL"} { return NULL }
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    set inst [balance_driver_of [balance_leaf_input $inst]]
  }
  return NULL
}

# Leaves by driver name, {min mean max count ports} at SS
proc balance_leaves {arrivals} {
  set times {}
  set ports {}
  foreach entry $arrivals {
    lassign $entry iterm time name
    set driver [balance_driver_of $iterm]
    if {$driver eq "NULL"} continue
    dict lappend times [$driver getName] $time
    if {[balance_matches $name $::balance_port_registers]} { dict set ports [$driver getName] 1 }
  }
  set leaves {}
  dict for {name values} $times {
    dict set leaves $name [list [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values] \
      [llength $values] [dict exists $ports $name]]
  }
  return $leaves
}

proc balance_report {label} {
  set arrivals [balance_arrivals]
  set times [lsort -real [lmap entry $arrivals { lindex $entry 1 }]]
  set fast [lsort -real [lmap entry $arrivals { lindex $entry 3 }]]
  utl::report [format "Balance %s: %d registers, %.0f / %.0f / %.0f ps (min / median / max) at SS, spread %.0f ps at SS and %.0f ps at FF" \
    $label [llength $times] [expr {[lindex $times 0] * 1e12}] \
    [expr {[lindex $times [expr {[llength $times] / 2}]] * 1e12}] [expr {[lindex $times end] * 1e12}] \
    [expr {([lindex $times end] - [lindex $times 0]) * 1e12}] [expr {([lindex $fast end] - [lindex $fast 0]) * 1e12}]]
  return $times
}

# Buffers of an old feed that drive nothing once their loads have left
# The tree builder's dummy loads (clkload) count as none and go with their net.
proc balance_real_loads {net} {
  set loads {}
  foreach iterm [net_loads $net] {
    if {![string match clkload* [[$iterm getInst] getName]]} { lappend loads $iterm }
  }
  return $loads
}
proc balance_prune {net} {
  set removed 0
  while {$net ne "NULL" && ![llength [balance_real_loads $net]] && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_* [$inst getName]]} break
    set input [[$inst findITerm A] getNet]
    foreach iterm [net_loads $net] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Worst setup slack at the data pins of a leaf's registers, in ps
proc balance_setup {driver} {
  set worst 1e9
  foreach iterm [net_loads [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]] getNet]] {
    set inst [$iterm getInst]
    foreach pin_name {D} {
      set data [$inst findITerm $pin_name]
      if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
      set slack [get_property [balance_pin $data] slack_max]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# Chain in front of a leaf input, stacked beside the leaf
proc balance_delay {name input stages} {
  lassign [[$input getInst] getLocation] x y
  delay_chain $name [list $input] $stages [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

set times [balance_report "before"]
set median [lindex $times [expr {[llength $times] / 2}]]

# Late ungated leaves on feeds of their own
# The register root stands by the clock pin at the east edge, within about 155 um of every late
# leaf of T21. A drive buffer at the late leaves' centre, fed from the root, feeds a BUFx12 at the
# middle of each group of up to eight leaf buffers on a 40 um grid, the clock nets are repaired
# for their length, and a delay chain in front of the drive brings the moved registers to the
# median. A leaf whose registers would keep less than the setup room after the move stays.
set late {}
set kept 0
dict for {name values} [balance_leaves [balance_arrivals]] {
  lassign $values low mean high count
  if {$mean <= $median + $::balance_late_margin} continue
  set driver [$block findInst $name]
  if {[balance_gate $driver] ne "NULL"} continue
  set input [balance_leaf_input $driver]
  if {$input eq "NULL"} continue
  if {[balance_setup $driver] - ($mean - $median) * 1e12 < $::balance_setup_room} {
    incr kept
    continue
  }
  lappend late $input
}
if {[llength $late]} {
  set points [lmap pin $late {
    lassign [$pin getAvgXY] found x y
    list $pin $x $y
  }]
  set drive_x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
  set drive_y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / [llength $points]}]]
  set root_net [[[$block findInst clock_register_root] findITerm Y] getNet]
  set drive_net [clock_buffer clock_balance_drive BUFx12_ASAP7_75t_L $drive_x $drive_y $root_net]
  set bins {}
  foreach point $points {
    lassign $point pin x y
    dict lappend bins [list [expr {int([ord::dbu_to_microns $x] / 40)}] [expr {int([ord::dbu_to_microns $y] / 40)}]] $point
  }
  set old_nets {}
  set feeds 0
  dict for {key group_points} $bins {
    set ordered [lsort -integer -index 2 $group_points]
    for {set first 0} {$first < [llength $ordered]} {incr first 8} {
      set group [lrange $ordered $first [expr {$first + 7}]]
      set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]]
      set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group]}]]
      # A feed far from the drive gets a repeater halfway, as a bare wire of 95 um gave
      # 83 ps of slew at SS in the first trial
      set feed_input $drive_net
      if {abs($x - $drive_x) + abs($y - $drive_y) > 50} {
        set feed_input [clock_buffer clock_balance_repeater[expr {$feeds + 1}] BUFx12_ASAP7_75t_L \
          [expr {($x + $drive_x) / 2}] [expr {($y + $drive_y) / 2}] $drive_net]
      }
      set feed_net [clock_buffer clock_balance_feed[incr feeds] BUFx12_ASAP7_75t_L $x $y $feed_input]
      foreach point $group {
        set pin [lindex $point 0]
        lappend old_nets [[$pin getNet] getName]
        $pin disconnect
        $pin connect $feed_net
      }
    }
  }
  set pruned 0
  foreach net_name [lsort -unique $old_nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} { incr pruned [balance_prune $net] }
  }
  estimate_parasitics -placement
  repair_clock_nets

  # The first round adds half the guess, since a chain can't be shortened
  set drive_input [[$block findInst clock_balance_drive] findITerm A]
  set moved [lmap pin $late { [$pin getInst] getName }]
  set stage_delay $::balance_stage_delay
  set added 0
  set stages 0
  for {set round 0} {$round < 5} {incr round} {
    set values {}
    dict for {name leaf} [balance_leaves [balance_arrivals]] {
      if {$name in $moved} { lappend values [lindex $leaf 1] }
    }
    set moved_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$round > 0 && $stages > 0} {
      set stage_delay [expr {max(5e-12, ($moved_mean - $previous) / $stages)}]
    }
    set stages [expr {int(round(($median - $moved_mean) / $stage_delay))}]
    if {$round == 0} { set stages [expr {$stages / 2}] }
    if {$stages <= 0} break
    delay_chain clock_balance_drive_delay [list $drive_input] $stages $drive_x $drive_y
    incr added $stages
    set previous $moved_mean
  }
  utl::report [format "Balance: %d late leaf buffers on %d feeds behind %d delay stages, %d buffers of their old feeds removed, their registers at %.0f ps mean at SS" \
    [llength $late] $feeds $added $pruned [expr {$moved_mean * 1e12}]]
}
utl::report "Balance: $kept late leaves kept for their setup"

# Late clock gates one stage up the tree
# A gate whose registers' mean lies beyond the margin above the median takes the input of the
# buffer that drives it, if that leaves its registers no earlier than the margin below the
# median, its enable and its registers keep the setup room, and that buffer is the tree
# builder's (not the root, the trunk, a tap or a delay stage).
set gates_moved 0
for {set round 0} {$round < 2} {incr round} {
  set gates {}
  dict for {name values} [balance_leaves [balance_arrivals]] {
    lassign $values low mean high count
    set gate [balance_gate [$block findInst $name]]
    if {$gate eq "NULL"} continue
    dict lappend gates [$gate getName] [list $mean $count $name]
  }
  set moved_gates 0
  dict for {gate_name entries} $gates {
    set sum 0.0
    set total 0
    set setup 1e9
    foreach entry $entries {
      lassign $entry mean count leaf
      set sum [expr {$sum + $mean * $count}]
      incr total $count
      set setup [expr {min($setup, [balance_setup [$block findInst $leaf]])}]
    }
    set gate_mean [expr {$sum / $total}]
    if {$gate_mean <= $median + $::balance_late_margin} continue
    set gate [$block findInst $gate_name]
    set clock_pin [$gate findITerm CLK]
    set driver [balance_driver_of $clock_pin]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [string match clock_* [$driver getName]]} continue
    set upper_driver [balance_driver_of [$driver findITerm A]]
    if {$upper_driver eq "NULL" || [string match clock_* [$upper_driver getName]]} continue
    set gain [expr {([balance_arrival $clock_pin] - [balance_arrival [$driver findITerm A]]) * 1e-12}]
    if {$gate_mean - $gain < $median - $::balance_late_margin} continue
    set enable_slack [get_property [balance_pin [$gate findITerm ENA]] slack_max]
    if {$enable_slack - $gain * 1e12 < $::balance_setup_room || $setup - $gain * 1e12 < $::balance_setup_room} continue
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    balance_prune $old_net
    incr moved_gates
  }
  incr gates_moved $moved_gates
  if {!$moved_gates} break
}
utl::report "Balance: $gates_moved clock gate moves one stage up"
set times [balance_report "after the late leaves"]
set latest_leaf ""
dict for {name values} [balance_leaves [balance_arrivals]] {
  if {$latest_leaf eq "" || [lindex $values 2] > $latest_high} {
    set latest_leaf $name
    set latest_high [lindex $values 2]
  }
}
utl::report "Balance: the latest register hangs on $latest_leaf"

# Early leaves into the window below the latest register
# A gate whose registers all lie below the window gets one chain at its CLK, the other early
# leaves one each, to the nearest stage as long as no register passes the latest. A second
# round adds what is still missing at the delay per stage that the first round gave.
set top [lindex $times end]
set floor [expr {$top - $::balance_window}]
set chains 0
set added 0
set stage_delay $::balance_stage_delay
set first_low {}
set first_stages {}
for {set round 0} {$round < 2} {incr round} {
  set leaves [balance_leaves [balance_arrivals]]
  if {$round > 0} {
    set measured {}
    dict for {name stages} $first_stages {
      if {[dict exists $leaves $name]} {
        lappend measured [expr {([lindex [dict get $leaves $name] 0] - [dict get $first_low $name]) / $stages}]
      }
    }
    if {[llength $measured]} { set stage_delay [expr {max(10e-12, [tcl::mathop::+ {*}$measured] / [llength $measured])}] }
  }
  set gates {}
  dict for {name values} $leaves {
    set gate [balance_gate [$block findInst $name]]
    if {$gate ne "NULL"} { dict lappend gates [$gate getName] $name }
  }
  set done {}
  dict for {gate_name names} $gates {
    set low [tcl::mathfunc::min {*}[lmap name $names { lindex [dict get $leaves $name] 0 }]]
    set high [tcl::mathfunc::max {*}[lmap name $names { lindex [dict get $leaves $name] 2 }]]
    set ports [tcl::mathfunc::max {*}[lmap name $names { lindex [dict get $leaves $name] 4 }]]
    if {$high >= $floor || $ports} continue
    set wanted [expr {($floor - $low) / $stage_delay}]
    set stages [expr {min($round ? int(round($wanted)) : int(floor($wanted)), int(floor(($top - $high) / $stage_delay)))}]
    foreach name $names { dict set done $name 1 }
    if {$stages <= 0} continue
    balance_delay clock_balance_gate [[$block findInst $gate_name] findITerm CLK] $stages
    incr chains
    incr added $stages
    if {$round == 0} {
      foreach name $names {
        dict set first_low $name [lindex [dict get $leaves $name] 0]
        dict set first_stages $name $stages
      }
    }
  }
  dict for {name values} $leaves {
    if {[dict exists $done $name]} continue
    lassign $values low mean high count ports
    if {$low >= $floor || $ports} continue
    set wanted [expr {($floor - $low) / $stage_delay}]
    set stages [expr {min($round ? int(round($wanted)) : int(floor($wanted)), int(floor(($top - $high) / $stage_delay)))}]
    if {$stages <= 0} continue
    set input [balance_leaf_input [$block findInst $name]]
    if {$input eq "NULL"} continue
    balance_delay clock_balance_leaf $input $stages
    incr chains
    incr added $stages
    if {$round == 0} {
      dict set first_low $name $low
      dict set first_stages $name $stages
    }
  }
  utl::report [format "Balance: round %d, %.1f ps a stage" $round [expr {$stage_delay * 1e12}]]
}
utl::report "Balance: $added delay stages in $chains chains in front of early leaves and gates"
set times [balance_report "after the early leaves"]

# Sample port registers at the median
# Sign-off bounds their skew to the mean (47 ps), so their leaves aim at the median rather than
# the window's floor, rounded down first and then to the nearest stage at the delay seen.
set port_stages 0
set port_first {}
for {set round 0} {$round < 2} {incr round} {
  set times [lsort -real [lmap entry [balance_arrivals] { lindex $entry 1 }]]
  set median [lindex $times [expr {[llength $times] / 2}]]
  set top [lindex $times end]
  dict for {name values} [balance_leaves [balance_arrivals]] {
    lassign $values low leaf_mean high count ports
    if {!$ports} continue
    if {$round == 0} {
      set stages [expr {int(floor(($median - $leaf_mean) / $stage_delay))}]
      dict set port_first $name [list $leaf_mean $stages]
    } else {
      lassign [dict get $port_first $name] first_mean first_stages
      set port_delay [expr {$first_stages > 0 ? max(10e-12, ($leaf_mean - $first_mean) / $first_stages) : $stage_delay}]
      set stages [expr {int(round(($median - $leaf_mean) / $port_delay))}]
    }
    set stages [expr {min($stages, int(floor(($top - $high) / $stage_delay)))}]
    set input [balance_leaf_input [$block findInst $name]]
    if {$stages <= 0 || $input eq "NULL"} continue
    balance_delay clock_balance_port $input $stages
    incr port_stages $stages
  }
}
utl::report "Balance: $port_stages delay stages in front of sample port leaves"
balance_report "done"
