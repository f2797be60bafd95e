# Clock structure of the top: a root buffer at the east pin, the tracking port registers on
# its first branch, a balanced trunk along the spine to the partitions' clock pins, and a delay at
# the root of the register tree, so that the partitions' registers and the top's arrive together

set block [ord::get_db_block]
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set tracking_root [$block findInst clock_tracking_root]

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Repeaters on the spine's centre line from x0 to x1, at most trunk_spacing apart, the last at x1
proc clock_wire {name input x0 x1 y} {
  set stages [expr {max(1, int(ceil(abs($x1 - $x0) / $::trunk_spacing - 1e-6)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
    set input [clock_buffer ${name}_$stage BUFx12f_ASAP7_75t_SL $x $y $input]
  }
  return $input
}

# Buffers in front of some loads of a net, stacked at one spot
proc delay_chain {name loads stages x y} {
  set input [[lindex $loads 0] getNet]
  for {set stage 0} {$stage < $stages} {incr stage} {
    incr ::delay_stages($name)
    set input [clock_buffer ${name}_$::delay_stages($name) BUFx4_ASAP7_75t_L $x $y $input]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Tracking port registers on the first branch
# The tree builder treats the tracking buffer as a clock gate. It builds a small tree under it
# and pads it to the register tree's latency. Its few sinks stand together at the east pins,
# so those buffers are taken out, and the port's net drives the tracking buffer directly.
proc flatten_branch {net} {
  set buffers {}
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [net_loads $current] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        lappend sinks $iterm
        continue
      }
      lappend buffers $inst
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend pending $output }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
  }
  return [llength $buffers]
}

# Clock gates of the tracking branch
# Under each gate, the tree's top buffer only fans out to its leaf buffers.
# The gate drives those directly instead, at four times the drive, and the leaves are SLVT. The
# flow's list of cells to avoid bars clock gates only from its own choices.
proc remove_top_buffer {net} {
  set loads [net_loads $net]
  if {[llength $loads] != 1} { return 0 }
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  set output [[$inst findITerm Y] getNet]
  foreach iterm [net_loads $output] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  foreach iterm [net_loads $output] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return [expr {1 + [remove_top_buffer $net]}]
}

set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [$pin_box xMin]]
set pin_y [ord::dbu_to_microns [$pin_box yMin]]
set root_x [expr {$pin_x - 3}]

[$tracking_root findITerm A] disconnect
set tracking_net [[$tracking_root findITerm Y] getNet]
set removed [flatten_branch $tracking_net]
foreach iterm [net_loads $tracking_net] {
  set gate [$iterm getInst]
  if {[string match ICG* [[$gate getMaster] getName]]} {
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
    incr removed [remove_top_buffer [[$gate findITerm GCLK] getNet]]
    foreach leaf [net_loads [[$gate findITerm GCLK] getNet]] {
      [$leaf getInst] swapMaster [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
    }
  }
}
utl::report "Tracking branch: $removed buffers of the tree builder taken out"

# The tracking buffer stands halfway between the pin and its sinks' centre, which shares the
# wire between the port's driver and the buffer.
set sum_x 0
set sum_y 0
foreach iterm [net_loads $tracking_net] {
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set count [llength [net_loads $tracking_net]]
$tracking_root setLocation [ord::microns_to_dbu [expr {($root_x + [ord::dbu_to_microns $sum_x] / $count) / 2}]] \
  [ord::microns_to_dbu [expr {($pin_y + [ord::dbu_to_microns $sum_y] / $count) / 2}]]
[$tracking_root findITerm A] connect $port_net

# Root buffer at the east pin
set register_loads [net_loads $port_net]
set register_loads [lsearch -all -inline -not $register_loads [$tracking_root findITerm A]]
set root_net [clock_buffer clock_root BUFx12f_ASAP7_75t_SL $root_x $pin_y $port_net]

# Register tree behind the root
# Its own buffer drives the wire to the tree builder's first buffers. The delay set below goes
# in front of that buffer.
set register_x [expr {$root_x - 3}]
set register_net [clock_buffer clock_register_root BUFx12_ASAP7_75t_L $register_x $pin_y $root_net]
foreach iterm $register_loads {
  $iterm disconnect
  $iterm connect $register_net
}
set register_input [[$block findInst clock_register_root] findITerm A]

# Partition trunk
# An H-tree on the spine's centre line: the root runs west to the middle of the four columns,
# splits to the middle of each half and then to each column, where a buffer beside each
# clock pin drives it. Every pin sees the same stages and wire lengths, at every corner.
set ::trunk_spacing 80
set pins {}
foreach name $::partition_clock_pins {
  set inst [$block findInst $name]
  lassign [[$inst findITerm core_clk] getAvgXY] found x y
  lappend pins [list $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set columns [lsort -real -unique [lmap pin $pins { lindex $pin 1 }]]
if {[llength $columns] != 4} {
  error "expected the partitions' clock pins in 4 columns, found [llength $columns]"
}
set spine_y [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 2 }]] / [llength $pins]}]
set centre_x [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
set centre_net [clock_wire clock_trunk $root_net $root_x $centre_x $spine_y]

set ::partition_pin_nets {}
foreach half {west east} pair [list [lrange $columns 0 1] [lrange $columns 2 3]] {
  set half_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
  set half_net [clock_wire clock_trunk_$half $centre_net $centre_x $half_x $spine_y]
  foreach column_x $pair {
    set column [lsearch -real $columns $column_x]
    set column_net [clock_wire clock_trunk_column$column $half_net $half_x $column_x $spine_y]
    foreach pin $pins {
      lassign $pin name x y
      if {$x != $column_x} continue
      regexp {\[([0-9]+)\\?\]} $name -> index
      set buffer_y [expr {$y < $spine_y ? $y + 1.5 : $y - 1.5}]
      set pin_net [clock_buffer clock_partition$index BUFx8_ASAP7_75t_L $x $buffer_y $column_net]
      [[$block findInst $name] findITerm core_clk] connect $pin_net
      dict set ::partition_pin_nets $index $pin_net
    }
  }
}

# Partition insertion delay from the timing views
# The mean of the view's shortest and longest clock tree path, rising, at each corner
proc view_insertion {corner} {
  set files [string toupper $corner]_LIB_FILES
  set lib [lsearch -inline $::env($files) *corr_partition_*]
  set channel [open $lib]
  set text [read $channel]
  close $channel
  foreach kind {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $kind]
    if {![regexp $pattern $text -> value($kind)]} {
      error "no ${kind}_clock_tree_path in $lib"
    }
  }
  return [expr {($value(min) + $value(max)) / 2 * 1e-12}]
}
set insertion [dict create slow [view_insertion slow] fast [view_insertion fast]]

# Clock arrival helpers, as the SDC uses them
source /opt/signoff/sdc.tcl

# Latencies of the built structure
# Registers behind the tracking root are kept apart from the rest. Times are in seconds.
proc clock_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG|INV|CKINV|HB)} $master]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          set leaves [concat $leaves [clock_leaves [$term getNet]]]
        }
      }
    } else {
      lappend leaves [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $leaves
}
set ::tracking_pins [clock_leaves [[$tracking_root findITerm Y] getNet]]

proc measure_latencies {} {
  estimate_parasitics -placement
  set tracking {}
  set registers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set name [string map {\\ {}} [sta::get_full_name $pin]]
    if {$name in $::tracking_pins} {
      dict for {corner time} $corners { dict lappend tracking $corner $time }
    } else {
      dict for {corner time} $corners { dict lappend registers $corner $time }
    }
  }
  set partitions {}
  dict for {index net} $::partition_pin_nets {
    set pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    dict set partitions $index [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
  }
  return [list $tracking $registers $partitions]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc report_latencies {insertion} {
  lassign [measure_latencies] tracking registers partitions
  foreach corner {slow fast} {
    set times [dict get $registers $corner]
    set early [dict get $tracking $corner]
    utl::report [format "Clock at %s: tracking port registers %.0f to %.0f ps, top registers %.0f / %.0f / %.0f ps (min / mean / max)" \
      $corner [expr {[tcl::mathfunc::min {*}$early] * 1e12}] [expr {[tcl::mathfunc::max {*}$early] * 1e12}] \
      [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[mean $times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}]]
    dict for {index corners} $partitions {
      set arrival [dict get $corners $corner]
      utl::report [format "Clock at %s: partition %d pin %.0f ps, with its view's %.0f ps %.0f ps" \
        $corner $index [expr {$arrival * 1e12}] [expr {[dict get $insertion $corner] * 1e12}] \
        [expr {($arrival + [dict get $insertion $corner]) * 1e12}]]
    }
  }
}

# Delays to balance the partitions' registers with the top's at the slow corner
# A stage of four-drive buffers starts at about 20 ps. Each round adds the stages that the gap
# still asks for, at the delay per stage seen in the round before, and stops within half a stage.
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] balance.tcl]
set added_registers 0
set stage_delay 20e-12
for {set round 0} {$round < 5} {incr round} {
  lassign [measure_latencies] tracking registers partitions
  set register_mean [mean [dict get $registers slow]]
  if {$round > 0 && $stages > 0} {
    set stage_delay [expr {max(5e-12, ($register_mean - $previous_mean) / $stages)}]
  }
  set latest 0
  dict for {index corners} $partitions {
    set latest [expr {max($latest, [dict get $corners slow] + [dict get $insertion slow])}]
  }
  set stages [expr {int(round(($latest - $register_mean) / $stage_delay))}]
  if {$stages <= 0} break
  delay_chain clock_register_delay [list $register_input] $stages [expr {$register_x - 1}] $pin_y
  incr added_registers $stages
  set previous_mean $register_mean
}

# Each partition pin up to the registers' mean, with a chain in front of its own buffer
set added_partitions {}
set stage_delay 20e-12
for {set round 0} {$round < 5} {incr round} {
  lassign [measure_latencies] tracking registers partitions
  set register_mean [mean [dict get $registers slow]]
  set changed 0
  dict for {index corners} $partitions {
    set gap [expr {$register_mean - [dict get $corners slow] - [dict get $insertion slow]}]
    set stages [expr {int(round($gap / $stage_delay))}]
    if {$stages <= 0} continue
    set driver [[[dict get $::partition_pin_nets $index] getFirstOutput] getInst]
    lassign [[$driver findITerm A] getAvgXY] found x y
    delay_chain clock_partition${index}_delay [list [$driver findITerm A]] $stages [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
    dict incr added_partitions $index $stages
    set changed 1
  }
  if {!$changed} break
}
utl::report "Clock delay stages: $added_registers at the register root, partitions $added_partitions"
report_latencies $insertion

# Registers that the early branch reads, on earlier taps of the register tree
# The head register of the measurement FIFO passes the FIFO's word to the early pin and skid
# registers, so a path from it has the cycle less the gap between the trees, and its load
# decisions reach a clock gate with 63 ps of setup. On a late leaf of the register tree (821 ps
# at SS in run T9) it missed by 65 ps. The storage's 40-way multiplexer in front of it needs it
# no earlier than about 560 ps, the early registers no later than about 730 ps, so it gets a
# buffer of its own on the tree's net that arrives nearest 615 ps, about 650 ps at its clock pins.
# The rate FIFO's count feeds the early trk_rate_ready register through an adder and a compare.
# On the register tree's latest leaf (847 ps at SS in run T10) it missed by 36 ps. Its own
# inputs come from the dispatcher and the early rate pin register with over 180 ps to spare, so
# it may arrive anywhere from about 500 to 750 ps. The register tree reaches the east edge only
# through its leaves, so taps of about 650 ps stand 100 um or more away, and their wire took
# 155 ps (821 and 805 ps in two tries). Its three registers stand 30 um from the register
# tree's root buffer, so a chain of four-drive buffers beside them, fed from that root, brings
# them to about 650 ps.
# A gated register's sink is its clock gate, found above the buffers of the gate's own tree.
proc register_sink {clock_pin} {
  set pin $clock_pin
  while 1 {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} { return $clock_pin }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} { return [[$driver getInst] findITerm CLK] }
    if {![string match BUF* $master] || [string match *core_clk* [[$driver getInst] getName]]} {
      return $clock_pin
    }
    set pin [[$driver getInst] findITerm A]
  }
}

# Latest rising clock arrival at a pin, in ps: the slow corner's
proc slow_arrival {iterm} {
  set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  return [get_property $pin arrival_max_rise]
}

proc early_tap {pattern target buffer at} {
  set block [ord::get_db_block]
  set sinks {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set sink [register_sink $clock_pin]
    dict set sinks "[[$sink getInst] getName]/[[$sink getMTerm] getName]" $sink
  }
  if {![dict size $sinks]} {
    error "no register matches $pattern"
  }

  estimate_parasitics -placement
  set tap_net [[lindex [dict values $sinks] 0] getNet]
  while 1 {
    set driver [$tap_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set input [[$driver getInst] findITerm A]
    set tap_net [$input getNet]
    if {[slow_arrival $input] <= $target} break
  }
  set sum_x 0
  set sum_y 0
  dict for {name pin} $sinks {
    lassign [$pin getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [dict size $sinks]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  if {$at eq "tap"} {
    lassign [[$tap_net getFirstOutput] getAvgXY] found x y
  }
  set net [clock_buffer $buffer BUFx8_ASAP7_75t_L [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $tap_net]
  dict for {name pin} $sinks {
    $pin disconnect
    $pin connect $net
  }
  estimate_parasitics -placement
  utl::report [format "%s: %d clock pins on %s, %.0f ps at SS" $pattern $count [$tap_net getName] \
    [slow_arrival [lindex [dict values $sinks] 0]]]
}

early_tap tracking/head_* 615 clock_head sinks

# Leaf buffers of the delayed tap, each for a group of nearby clock pins
# In T12 one four-drive buffer at the end of the chain drove all 51 pins over the tracking area,
# and sign-off read 395 ps of clock slew at TT against 60 ps. The pins are split into groups of
# at most 12 by a few rounds of k-means on their positions, and a BUFx12 after the chain feeds
# one BUFx8 at the middle of each group.
proc pin_groups {sinks size} {
  set points {}
  foreach pin $sinks {
    lassign [$pin getAvgXY] found x y
    lappend points [list $pin $x $y]
  }
  set count [expr {int(ceil([llength $points] / double($size)))}]
  set ordered [lsort -integer -index 1 $points]
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    set point [lindex $ordered [expr {int(($group + 0.5) * [llength $ordered] / $count)}]]
    lappend centres [lrange $point 1 2]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point pin x y
      set best 0
      for {set group 1} {$group < $count} {incr group} {
        lassign [lindex $centres $group] cx cy
        lassign [lindex $centres $best] bx by
        if {abs($x - $cx) + abs($y - $cy) < abs($x - $bx) + abs($y - $by)} { set best $group }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set centres [lmap group $members {
      if {![llength $group]} { continue }
      list [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group]}]
    }]
    set count [llength $centres]
  }
  # k-means bounds no group's size: a large group is halved along its longer side
  set pending [lmap group $members { if {![llength $group]} { continue } ; set group }]
  set members {}
  while {[llength $pending]} {
    set pending [lassign $pending group]
    if {[llength $group] <= $size} {
      lappend members $group
      continue
    }
    set xs [lmap point $group { lindex $point 1 }]
    set ys [lmap point $group { lindex $point 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $group]
    set half [expr {[llength $sorted] / 2}]
    lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  set groups {}
  foreach group $members {
    set centre [list [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group]}]]
    lappend groups [list $centre [lmap point $group { lindex $point 0 }]]
  }
  return $groups
}

proc delayed_tap {sinks target name} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach pin $sinks {
    lassign [$pin getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [ord::dbu_to_microns [expr {$sum_x / [llength $sinks]}]]
  set y [ord::dbu_to_microns [expr {$sum_y / [llength $sinks]}]]
  set root_net [[[$block findInst clock_register_root] findITerm Y] getNet]
  set drive_net [clock_buffer ${name}_drive BUFx12_ASAP7_75t_L $x $y $root_net]
  set leaves 0
  foreach group [pin_groups $sinks 12] {
    lassign $group centre pins
    lassign $centre leaf_x leaf_y
    set leaf_net [clock_buffer ${name}_leaf[incr leaves] BUFx8_ASAP7_75t_L \
      [ord::dbu_to_microns $leaf_x] [ord::dbu_to_microns $leaf_y] $drive_net]
    foreach pin $pins {
      $pin disconnect
      $pin connect $leaf_net
    }
  }
  set drive_input [[$block findInst ${name}_drive] findITerm A]

  # Stages from the delay seen per stage, in up to five rounds. The first round adds half the
  # guess, since a chain can't be shortened: 20 ps a stage overshot to 788 ps on T10's tree.
  set stage_delay 20
  set added 0
  for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set arrival [slow_arrival [lindex $sinks 0]]
    if {$round > 0 && $stages > 0} {
      set stage_delay [expr {max(5.0, ($arrival - $previous) / $stages)}]
    }
    set stages [expr {int(round(($target - $arrival) / $stage_delay))}]
    if {$round == 0} { set stages [expr {$stages / 2}] }
    if {$stages <= 0} break
    delay_chain $name [list $drive_input] $stages $x $y
    incr added $stages
    set previous $arrival
  }
  estimate_parasitics -placement
  set arrivals [lmap pin $sinks { slow_arrival $pin }]
  utl::report [format "%s: %d clock pins on %d leaf buffers behind %d delay stages from the register root, %.0f to %.0f ps at SS" \
    $name [llength $sinks] $leaves $added [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# The same tap takes the tracking interface's registers at the register tree's latest leaves,
# by the east edge, that the early branch drives. In run T11 six of them (tracking/committed)
# arrived at 826 ps at SS and needed some 780 ps on paths from the early skid register, whose
# setup room the hold repair's buffers had already taken, and they kept -317 ps of hold. At
# about 650 ps they need some 175 ps less. Gated registers stay, since their gate moves a whole
# group, and so do other units' registers: taken from the whole top, 324 of them spread the
# tap too far to reach 650 ps.
#
# A register whose inputs also come from the main tree loses setup room by as much as it moves.
# In T12 the rate FIFO's discard marks, which the dispatcher's enable compare feeds, moved with
# the rest and missed setup by 37.7 ps after routing. A register moves only when its setup slack
# at placement, less the move, keeps the room that routing took there (about 40 ps) twice over;
# the others stay on the main tree, and hold repair pads their paths from the early branch.
proc early_readers {latest worst target room} {
  estimate_parasitics -placement
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    set data_pin [$inst findITerm D]
    if {$clock_pin eq "NULL" || $data_pin eq "NULL"} continue
    if {[register_sink $clock_pin] ne $clock_pin} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![string match tracking/* $name] || "$name/CLK" in $::tracking_pins} continue
    if {[slow_arrival $clock_pin] < $latest} continue
    if {[get_property [get_pins $name/D] slack_min] >= $worst} continue
    set setup [expr {[get_property [get_pins $name/D] slack_max] - ([slow_arrival $clock_pin] - $target)}]
    if {$setup < $room} {
      utl::report [format "%s stays on the main tree: %.0f ps of setup slack after the move" $name $setup]
      continue
    }
    lappend found $clock_pin
  }
  return $found
}

set delayed [early_readers 760 -300 650 80]
foreach inst [$block getInsts] {
  if {[string match tracking/rate_count* [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [lsearch -exact $delayed $clock_pin] < 0} { lappend delayed $clock_pin }
  }
}
utl::report "Registers on the delayed tap: [join [lmap pin $delayed { [$pin getInst] getName }] { }]"
delayed_tap $delayed 650 clock_delayed_tap

# Core reset synchronizer on a tap of about 450 ps at SS
# Its output resets the early branch's registers and the whole main tree. On the early branch
# (T8 to T13) a path into the main tree had to be held back some 540 ps at FF and still fit
# the cycle at SS, where the same buffers are 2.5 times slower: hold repair ran out of setup
# room on the correction unit's band table (T12 -24 ps after routing, T13's first clock tree
# stage -222 ps). From the main tree the reset's fanout took 247 ps of the 296 ps that a path
# into the early branch has (T8, -100 ps). At about 450 ps the early branch has some 480 ps,
# and the main tree (570 to 850 ps) is held back at most about 280 ps at FF.
set reset_sinks {}
foreach inst [$block getInsts] {
  if {![string match resets/core_sync/* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} { lappend reset_sinks $clock_pin }
}
delayed_tap $reset_sinks 450 clock_reset_tap

source [file join [file dirname [info script]] .. common post_cts.tcl]

# Hold pads where the clock arrival gap is beyond the resizer, then its repair again
# Pads before the resizer's first repair were tried in T12: planned on unchanged timing, two
# sites on one path each took the whole setup room, and 674 sites (7,016 cells) left setup at
# -733 ps on the sample pin registers. They stay after it, as in T10.
# The resizer weighs a hold buffer against the setup slack at the driver, so it pads no path
# whose driver also feeds the early branch: the core reset into rate_count and the dispatcher's
# issue_valid kept -93 and -75 ps in T13's clock tree stage. Pads take every path below -60 ps.
source [file join [file dirname [info script]] hold_pads.tcl]
::hold_pads -60.0
hold_repair
detailed_placement
check_placement -verbose

# Latencies after repair and legalisation
report_latencies $insertion
balance_report "at the end of the stage"
