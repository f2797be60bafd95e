# One mode at one corner of scripts/flat_timing.sh, in OpenSTA

set out $::env(FLAT_OUT)
set problems {}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

proc name {object} {
  sta::get_full_name $object
}

# Text that a report command prints
proc captured {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

proc write_file {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# Cell and memory views
suppress_msg 1212
foreach file $::env(FLAT_LIBERTY) {
  read_liberty $file
}

# Both levels' gates
# No timing view of the partition is loaded, so every partition instance of the top links to
# the gates of the partition's netlist.
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes $::env(FLAT_TOP)

set instances {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
  set child [$children next]
  if {[[$child cell] name] eq $::env(FLAT_BLOCK)} {
    lappend instances [name $child]
  }
}
$children finish

# The partition instance that holds a pin, or top
proc where {pin_name instances} {
  foreach instance $instances {
    if {[string first $instance/ $pin_name] == 0} {
      return $instance
    }
  }
  return top
}

if {![llength $instances]} {
  lappend problems "no instance of $::env(FLAT_BLOCK) in $::env(FLAT_TOP)"
}
foreach instance $instances {
  if {[[sta::find_instance $instance] is_leaf]} {
    lappend problems "$instance links to a cell view, not to gates"
  }
}

# Parasitics of both levels
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# Every net annotated
# A driver without a net, such as a clock tree's dummy load, has nothing to annotate.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
write_file $out/annotation.rpt $annotation
set unannotated 0
foreach line [split $annotation \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match "Found *" $pin_name]} {
    continue
  }
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || [$pin net] ne "NULL"} {
    incr unannotated
  }
}
if {$unannotated} {
  lappend problems "$unannotated drivers without parasitics"
}

# Constraints of the top, from the built tree
set ::clock_tree_built 1
source $::env(FLAT_SDC)

# The SRAMs have a typical view only, so they take 10% where characterized cells take 5%, as in
# the partition's own constraints.
set memories [get_lib_cells [lmap memory $::env(FLAT_MEMORIES) { string cat */ $memory }]]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Clocks and constraints
set setup_check [captured {check_setup -verbose}]
write_file $out/check_setup.rpt $setup_check
if {[string trim $setup_check] ne ""} {
  lappend problems "check_setup: [lindex [split [string trim $setup_check] \n] 0]"
}

# Mean clock arrival
# The top's port budgets count from the mean arrival of core_clk over the registers that the
# session sees. Flat, that takes in every partition's registers, so it is reported beside the
# mean of the top's own registers, which its own timing uses.
set arrivals {}
foreach {clock_name pins} [::clock_arrival::latencies] {
  if {$clock_name ne "core_clk"} {
    continue
  }
  foreach {pin corners} $pins {
    set level partitions
    if {[where [name $pin] $instances] eq "top"} {
      set level top
    }
    foreach {corner seconds} $corners {
      dict lappend arrivals $level $seconds
    }
  }
}
set clock_lines {}
foreach level {top partitions} {
  if {[dict exists $arrivals $level]} {
    set values [dict get $arrivals $level]
    lappend clock_lines "arrival $level [ps [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] [llength $values]"
  }
}
foreach {key pin} [array get ::clock_arrival::chosen] {
  lappend clock_lines "reference [lindex [split $key ,] 0] [name $pin]"
}

# Slack, totals and failing endpoints
set summary {}
foreach {check side} {setup max hold min} {
  lappend summary [list $check [ps [sta::worst_slack_cmd $side]] \
    [ps [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]]
}

# Where paths run
# A path lies inside one partition, inside the top, or across a partition's edge. Each class
# gets its worst path and its failing endpoints.
set level_lines {}
foreach {check side} {setup max hold min} {
  set worst {}
  set failing {}
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
  foreach end $ends {
    set to [name [$end pin]]
    set from [name [[[$end path] start_path] pin]]
    set from_level [where $from $instances]
    set to_level [where $to $instances]
    if {$from_level eq $to_level && $to_level eq "top"} {
      set class top
    } elseif {$from_level eq $to_level} {
      set class partition
    } else {
      set class across
    }
    set slack [$end slack]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $from $to $end]
    }
    if {$class eq "partition" && (![dict exists $worst $to_level] || $slack < [lindex [dict get $worst $to_level] 0])} {
      dict set worst $to_level [list $slack $from $to $end]
    }
    if {$slack < 0} {
      dict incr failing $class
    }
  }

  # Worst path of each class in full
  set report_options {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
  sta::parse_report_path_options report_checks report_options full 0
  sta::redirect_file_begin $out/$check.rpt
  foreach class {top across partition} {
    if {[dict exists $worst $class]} {
      puts "Worst $check path, $class"
      sta::report_path_ends [list [lindex [dict get $worst $class] 3]]
    }
  }
  sta::redirect_file_end

  dict for {class found} $worst {
    lassign $found slack from to
    set count 0
    if {[dict exists $failing $class]} {
      set count [dict get $failing $class]
    }
    if {$class in {top across partition}} {
      lappend level_lines "$check $class [ps $slack] $count $from $to"
    } else {
      lappend level_lines "$check instance [ps $slack] $class $from $to"
    }
  }
}

# Worst endpoints
report_checks -path_delay max -group_path_count 50 -format end > $out/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 50 -format end > $out/hold_endpoints.rpt

# Results, written last so that a session that stops early leaves none
set lines {}
foreach entry $summary {
  lappend lines [join $entry " "]
}
foreach problem $problems {
  lappend lines "problem $problem"
}
write_file $out/levels.txt [join [concat $clock_lines $level_lines] \n]\n
write_file $out/summary.txt [join $lines \n]\n
