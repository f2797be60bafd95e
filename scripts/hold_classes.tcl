# Hold cells of one finished level by the path they serve, for scripts/hold_classes.sh, in OpenSTA

set out $::env(HOLD_OUT)
set level $::env(HOLD_LEVEL)
set problems {}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc name {object} {
  string map {\\ {}} [sta::get_full_name $object]
}

proc write_file {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# Partition views: cell names of the timing models that the top instantiates
set partition_cells {}
foreach file $::env(HOLD_VIEWS) {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {\n\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $text -> cell]} {
    error "no cell in $file"
  }
  lappend partition_cells $cell
}

# Cells, memories and views at the fast corner
define_corners fast
suppress_msg 1212
foreach file $::env(HOLD_LIBERTY) {
  read_liberty -corner fast $file
}

# Gates and parasitics
read_verilog $::env(HOLD_NETLIST)
link_design -no_black_boxes $level
read_spef $::env(HOLD_SPEF)

# Functional constraints on the built tree
# The flow repairs hold with scan_en switching, so the shift paths from scan_en are timed here
# as well. Setting ::scan_enable_free keeps the functional mode's case analysis off scan_en.
set ::clock_tree_built 1
set ::scan_enable_free 1
source $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd min

# Hold cells
# The instance's own name below its last hierarchy level, as scripts/unit_table.tcl reads it
proc leaf_of {instance_name} {
  lindex [split $instance_name /] end
}

proc unit_of {instance_name} {
  set parts [split $instance_name /]
  if {[llength $parts] < 2} {
    return (top)
  }
  return [lindex $parts 0]
}

proc is_hold_cell {instance_name} {
  regexp {^(hold[0-9]|hold_pad_|eco_pad_)} [leaf_of $instance_name]
}

# Kind of a leaf cell: pass (buffer, hold buffer, inverter), flop, gate (clock gate),
# memory, partition or logic
proc cell_kind {instance} {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    error "[name $instance] has no Liberty cell"
  }
  set cell_name [$cell name]
  if {[info exists ::cell_kinds($cell_name)]} {
    return $::cell_kinds($cell_name)
  }
  if {[regexp {^(BUF|HB|INV)} $cell_name]} {
    set kind pass
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell_name]} {
    set kind flop
  } elseif {[regexp {^ICG} $cell_name]} {
    set kind gate
  } elseif {[regexp {^fake(ram|regfile)_} $cell_name]} {
    set kind memory
  } elseif {$cell_name in $::partition_cells} {
    set kind partition
  } else {
    set kind logic
  }
  set ::cell_kinds($cell_name) $kind
  return $kind
}

proc instance_pins {instance direction} {
  set found {}
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {($direction eq "output" && [$pin is_driver]) || ($direction eq "input" && [$pin is_load])} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

# Port group: the scan ports by name, the others by prefix (smp, trk, upd, ring)
proc port_group {port_name} {
  regsub {\[[0-9]+\]$} $port_name {} base
  if {[string match scan_* $base]} {
    return $base
  }
  return [lindex [split $base _] 0]
}

proc is_reset_name {text} {
  regexp -nocase {reset|(^|_)rst(_|$)} $text
}

# A path point: {kind name unit lib_pin instance}
proc point_of {pin} {
  if {[$pin is_top_level_port]} {
    set port_name [name $pin]
    return [list port $port_name (port) [port_group $port_name] {}]
  }
  set instance [$pin instance]
  set instance_name [name $instance]
  return [list [cell_kind $instance] [name $pin] [unit_of $instance_name] [$pin port_name] $instance]
}

# Driver of a hold cell's input, back through buffers, hold cells and inverters
# {point holds}, the holds counting the hold cells passed
proc trace_back {pin} {
  set holds 0
  while {1} {
    set net [$pin net]
    if {$net eq "NULL"} {
      return [list [list open [name $pin] - - {}] $holds]
    }
    set driver ""
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set candidate [$pins next]
      if {[$candidate is_driver]} {
        set driver $candidate
        break
      }
    }
    $pins finish
    if {$driver eq ""} {
      return [list [list open [name $pin] - - {}] $holds]
    }
    set point [point_of $driver]
    if {[lindex $point 0] ne "pass"} {
      return [list $point $holds]
    }
    set instance [lindex $point 4]
    if {[is_hold_cell [name $instance]]} {
      incr holds
    }
    set inputs [instance_pins $instance input]
    if {[llength $inputs] != 1} {
      error "[name $instance] passes [llength $inputs] inputs"
    }
    set pin [lindex $inputs 0]
  }
}

# Endpoints of a hold cell's output, forward through buffers, hold cells and inverters
# {{point holds} ...}; a load on logic ends the walk with a logic point.
proc trace_forward {pin holds} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return [list [list [list open [name $pin] - - {}] $holds]]
  }
  set found {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set load [$pins next]
    if {$load eq $pin || [$load is_driver] && ![$load is_top_level_port]} {
      continue
    }
    if {[$load is_top_level_port]} {
      if {[$load is_driver]} {
        continue
      }
      set port_name [name $load]
      lappend found [list [list output $port_name (port) [port_group $port_name] {}] $holds]
      continue
    }
    set point [point_of $load]
    if {[lindex $point 0] ne "pass"} {
      lappend found [list $point $holds]
      continue
    }
    set instance [lindex $point 4]
    set more [expr {$holds + [is_hold_cell [name $instance]]}]
    foreach output [instance_pins $instance output] {
      lappend found {*}[trace_forward $output $more]
    }
  }
  $pins finish
  if {![llength $found]} {
    lappend found [list [list open [name $pin] - - {}] $holds]
  }
  return $found
}

# Clock group of a flop: the leaf buffer driving its clock net and the first clock gate above
proc net_driver {net} {
  set pins [$net connected_pin_iterator]
  set driver ""
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      set driver $pin
      break
    }
  }
  $pins finish
  return $driver
}

proc gate_above {net} {
  if {[info exists ::gates_above($net)]} {
    return $::gates_above($net)
  }
  set gate ungated
  set driver [net_driver $net]
  if {$driver ne "" && ![$driver is_top_level_port]} {
    set instance [$driver instance]
    set cell_name [[$instance liberty_cell] name]
    if {[string match ICG* $cell_name]} {
      set gate [name $instance]
    } elseif {[regexp {^(BUF|HB|INV)} $cell_name]} {
      set input [$instance find_pin A]
      if {$input ne "NULL" && [$input net] ne "NULL"} {
        set gate [gate_above [$input net]]
      }
    }
  }
  set ::gates_above($net) $gate
  return $gate
}

proc clock_group {instance} {
  set pin [$instance find_pin CLK]
  if {$pin eq "NULL" || [$pin net] eq "NULL"} {
    return {- -}
  }
  set driver [net_driver [$pin net]]
  set leaf -
  if {$driver ne ""} {
    set leaf [name $driver]
  }
  return [list $leaf [gate_above [$pin net]]]
}

# Class of one start and end pair, or empty
set class_order {
  resets
  {partition edge}
  {input smp} {input trk} {input upd} {input ring} {input prof} {input core} {input scan_in}
  {input scan_en} {input other}
  {output prof} {output upd} {output trk} {output ring} {output scan_out} {output other}
  {SRAM inputs}
  {scan hops within a gate or leaf group} {scan hops across gates or groups}
  {functional within a unit} {functional between units}
}

proc pair_class {start end} {
  lassign $start start_kind start_name start_unit start_pin start_instance
  lassign $end end_kind end_name end_unit end_pin end_instance
  if {$start_kind eq "open" || $end_kind eq "open"} {
    return ""
  }
  # A reset register's hop to the next scan input is a scan hop, not a reset path.
  set scan_input [expr {$end_kind eq "flop" && $end_pin eq "SI"}]
  if {($start_kind in {flop port} && [is_reset_name $start_name] && !$scan_input) ||
      ($end_kind in {partition memory flop gate} && [is_reset_name $end_pin])} {
    return resets
  }
  if {$start_kind eq "partition" || $end_kind eq "partition"} {
    return {partition edge}
  }
  if {$start_kind eq "port"} {
    set class "input $start_pin"
    return [expr {$class in $::class_order ? $class : "input other"}]
  }
  if {$end_kind eq "output"} {
    set class "output $end_pin"
    return [expr {$class in $::class_order ? $class : "output other"}]
  }
  if {$end_kind eq "memory"} {
    return {SRAM inputs}
  }
  if {$start_kind ni {flop memory}} {
    return ""
  }
  if {$scan_input && $start_kind eq "flop" &&
      [string match SDF* [[$end_instance liberty_cell] name]]} {
    lassign [clock_group $start_instance] start_leaf start_gate
    lassign [clock_group $end_instance] end_leaf end_gate
    if {($start_leaf eq $end_leaf && $start_leaf ne "-") || ($start_gate eq $end_gate && $start_gate ne "ungated")} {
      return {scan hops within a gate or leaf group}
    }
    return {scan hops across gates or groups}
  }
  if {$end_kind in {flop gate}} {
    if {$start_unit eq $end_unit} {
      return {functional within a unit}
    }
    return {functional between units}
  }
  return ""
}

proc class_rank {class} {
  lsearch -exact $::class_order $class
}

proc path_holds {path} {
  set holds 0
  foreach pin [$path pins] {
    if {[$pin is_driver] && ![$pin is_top_level_port] && [is_hold_cell [name [$pin instance]]]} {
      incr holds
    }
  }
  return $holds
}

# Every hold cell
set hold_cells {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
  set child [$children next]
  if {[is_hold_cell [name $child]]} {
    lappend hold_cells $child
  }
}
$children finish
if {![llength $hold_cells]} {
  lappend problems "no hold cell in $level"
}

# Pairs of each cell
# Where a walk reaches logic, the start and end points of the timed min paths through the cell
# stand in for it, at most this many endpoints for each cell.
set path_limit 200
set cell_lines {}
set counts {}
set areas {}
set shared 0
set timed 0
set unclassified {}
set open {}
set candidates {}
set unit_pairs {}
foreach cell $hold_cells {
  set cell_name [name $cell]
  set inputs [instance_pins $cell input]
  set outputs [instance_pins $cell output]
  if {[llength $inputs] == 1 && ![llength $outputs]} {
    lappend open $cell_name
    continue
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    lappend unclassified "$cell_name has [llength $inputs] inputs and [llength $outputs] outputs"
    continue
  }
  set output [lindex $outputs 0]
  lassign [trace_back [lindex $inputs 0]] start holds_before
  set ends [trace_forward $output [expr {$holds_before + 1}]]
  if {[llength $ends] == 1 && [lindex $ends 0 0 0] eq "open"} {
    lappend open $cell_name
    continue
  }

  # Pairs: {class start end holds}
  set pairs {}
  set logic_end 0
  foreach entry $ends {
    lassign $entry end holds
    if {[lindex $end 0] eq "logic"} {
      set logic_end 1
      continue
    }
    if {[lindex $start 0] ne "logic"} {
      lappend pairs [list [pair_class $start $end] $start $end $holds]
    }
  }
  if {[lindex $start 0] eq "logic" || $logic_end} {
    incr timed
    set path_ends [find_timing_paths -path_delay min -through $output -corner fast \
      -group_path_count $path_limit -endpoint_path_count 1]
    foreach path_end $path_ends {
      set path_start [point_of [get_property $path_end startpoint]]
      set path_stop [point_of [$path_end pin]]
      if {[lindex $path_stop 0] eq "port"} {
        lset path_stop 0 output
      }
      if {[lindex $start 0] ne "logic" && [lindex $path_start 1] ne [lindex $start 1]} {
        continue
      }
      lappend pairs [list [pair_class $path_start $path_stop] $path_start $path_stop \
        [path_holds [$path_end path]]]
    }
  }

  # Class of the cell, the first of its pairs' classes in the order of precedence
  set classes [lsort -unique [lmap pair $pairs { lindex $pair 0 }]]
  set classes [lsearch -all -inline -not -exact $classes ""]
  if {![llength $classes]} {
    set described [lmap entry $ends { lrange [lindex $entry 0] 0 1 }]
    lappend unclassified "$cell_name from [lrange $start 0 1] to [lrange $described 0 2]"
    continue
  }
  set classes [lsort -command {apply {{a b} { expr {[class_rank $a] - [class_rank $b]} }}} $classes]
  set class [lindex $classes 0]
  if {[llength $classes] > 1} {
    incr shared
  }
  dict incr counts $class
  set area [get_property [$cell liberty_cell] area]
  dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] + $area : $area}]
  # The cell's first pair of its class stands for it, the worst one where timed paths gave them.
  lassign [lsearch -inline -index 0 -exact $pairs $class] - first_start first_end first_holds
  dict lappend candidates $class [list $first_holds $cell_name [lindex $first_end 1]]
  if {$class eq "functional between units"} {
    dict incr unit_pairs [list [lindex $first_start 2] [lindex $first_end 2]]
  }
  lappend cell_lines [join [list $cell_name $class [lindex $first_start 1] [lindex $first_end 1] \
    $first_holds [join $classes ,]] \t]
}
if {[llength $open]} {
  lappend problems "[llength $open] of [llength $hold_cells] hold cells drive no load, such as [lindex $open 0]"
}
if {[llength $unclassified]} {
  lappend problems "[llength $unclassified] of [llength $hold_cells] hold cells without a class, such as [lindex $unclassified 0]"
}
write_file $out/unclassified.txt [join [concat [lmap cell $open { string cat $cell " drives no load" }] $unclassified] \n]\n

# Typical path of each class
# The endpoint with the median number of hold cells on its path among the class's cells,
# timed through its cell
proc launch_clock {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex in_edge_iterator]
  set clock_pin ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set clock_pin [[$edge from] pin]
      break
    }
  }
  $edges finish
  if {$clock_pin eq ""} {
    return {}
  }
  set early ""
  set paths [[lindex [$clock_pin vertices] 0] path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "*(clock*" [$path tag]]} {
      continue
    }
    set arrival [$path arrival]
    if {$early eq "" || $arrival < $early} {
      set early $arrival
    }
  }
  $paths finish
  if {$early eq ""} {
    return {}
  }
  return [list $clock_pin $early]
}

set path_lines {}
foreach class $class_order {
  if {![dict exists $candidates $class]} {
    continue
  }
  set sorted [lsort -integer -index 0 [dict get $candidates $class]]
  lassign [lindex $sorted [expr {([llength $sorted] - 1) / 2}]] holds cell_name end_name
  set output [lindex [instance_pins [sta::find_instance $cell_name] output] 0]
  set end_pin [sta::find_pin $end_name]
  if {$end_pin eq "NULL"} {
    set end_pin [lindex [get_ports $end_name] 0]
  }
  set path_end [lindex [find_timing_paths -path_delay min -through $output -to $end_pin -corner fast \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    lappend problems "no min path through $cell_name to $end_name for class $class"
    continue
  }
  set points [get_property $path_end points]
  set start_pin [[lindex $points 0] pin]
  set start_arrival [[lindex $points 0] arrival]
  set launch [launch_clock $start_pin]
  if {[llength $launch]} {
    lassign $launch clock_pin launch_arrival
    set launch_ps [ps $launch_arrival]
    set clock_to_output [ps [expr {$start_arrival - $launch_arrival}]]
  } elseif {[$start_pin is_top_level_port]} {
    set launch_ps [ps $start_arrival]
    set clock_to_output -
  } else {
    lappend problems "no launching clock pin behind [name $start_pin] for class $class"
    continue
  }
  set wire 0.0
  set hold_delay 0.0
  set path_hold_cells 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set from_pin [$from pin]
    set to_pin [$to pin]
    set step [expr {[$to arrival] - [$from arrival]}]
    if {[$from_pin is_driver] && [$from_pin net] eq [$to_pin net]} {
      set wire [expr {$wire + $step}]
    } elseif {![$to_pin is_top_level_port] && ![$from_pin is_top_level_port] &&
              [$from_pin instance] eq [$to_pin instance] && [is_hold_cell [name [$to_pin instance]]]} {
      set hold_delay [expr {$hold_delay + $step}]
      incr path_hold_cells
    }
  }
  lappend path_lines [join [list $class $cell_name [name $start_pin] [name [$path_end pin]] \
    $path_hold_cells $launch_ps [ps [$path_end target_clk_delay]] $clock_to_output [ps $wire] \
    [ps $hold_delay] [ps [$path_end data_arrival_time]] [ps [$path_end margin]] \
    [ps [$path_end slack]]] \t]
}

# Results, the summary last so that a session that stops early leaves none
set unit_lines {}
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $unit_pairs] {
  lappend unit_lines [join [list {*}$pair $count] \t]
}
write_file $out/cells.tsv [join $cell_lines \n]\n
write_file $out/pairs.tsv [join $unit_lines \n][expr {[llength $unit_lines] ? "\n" : ""}]
write_file $out/paths.tsv [join $path_lines \n][expr {[llength $path_lines] ? "\n" : ""}]
set summary_lines {}
foreach class $class_order {
  if {[dict exists $counts $class]} {
    lappend summary_lines [join [list class $class [dict get $counts $class] \
      [format %.3f [dict get $areas $class]]] \t]
  }
}
lappend summary_lines [join [list total hold_cells [llength $hold_cells] -] \t]
lappend summary_lines [join [list total shared $shared -] \t]
lappend summary_lines [join [list total timed $timed -] \t]
foreach problem $problems {
  lappend summary_lines "problem\t$problem"
}
write_file $out/summary.tsv [join $summary_lines \n]\n
