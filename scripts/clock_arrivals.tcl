# One corner of scripts/clock_arrivals.sh, in OpenSTA

set out $::env(ARRIVALS_OUT)
set corner $::env(ARRIVALS_CORNER)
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

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Clock tree insertion of a timing view
# {cell {pin {min max}}} in seconds, rising, from each pin's min and max_clock_tree_path
proc view_insertions {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    error "no time_unit of 1ps or 1ns in $file"
  }
  set scale [expr {$unit eq "ps" ? 1e-12 : 1e-9}]
  if {![regexp {\n\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $text -> cell]} {
    error "no cell in $file"
  }
  set found {}
  set pins [regexp -all -inline -indices {pin\s*\(\s*"?[^")]+"?\s*\)} $text]
  foreach range $pins next [concat [lrange $pins 1 end] [list [list [string length $text] 0]]] {
    set body [string range $text [lindex $range 0] [expr {[lindex $next 0] - 1}]]
    regexp {pin\s*\(\s*"?([^")]+)"?\s*\)} $body -> pin
    foreach kind {min max} {
      set pattern [format {timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $kind]
      if {[regexp $pattern $body -> value]} {
        dict set found $cell $pin $kind [expr {$value * $scale}]
      } elseif {[string match *${kind}_clock_tree_path* $body]} {
        error "can't read the rising ${kind}_clock_tree_path of pin $pin in $file"
      }
    }
  }
  if {![dict size $found]} {
    error "no clock_tree_path in $file"
  }
  dict for {cell pins} $found {
    dict for {pin kinds} $pins {
      if {[dict size $kinds] != 2} {
        error "pin $pin of $cell in $file has only [dict keys $kinds]_clock_tree_path"
      }
    }
  }
  return $found
}

set insertions {}
foreach file $::env(ARRIVALS_VIEWS) {
  set insertions [dict merge $insertions [view_insertions $file]]
}

# Cells, memories and views
suppress_msg 1212
foreach file $::env(ARRIVALS_LIBERTY) {
  read_liberty $file
}

# Gates and parasitics
read_verilog $::env(ARRIVALS_NETLIST)
link_design -no_black_boxes $::env(ARRIVALS_TOP)
read_spef $::env(ARRIVALS_SPEF)

# Every net annotated
# A driver without a net, such as a clock tree's dummy load, has nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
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

# Functional constraints on the built tree
set ::clock_tree_built 1
source $::env(ARRIVALS_SDC)
set_propagated_clock [all_clocks]
foreach side {min max} {
  sta::worst_slack_cmd $side
}

# Latency of a rise at a clock pin: {clock early late} in seconds, or empty
# The early side takes the earliest arrival, the late side the latest, each less the time of
# the source edge it came from, so that an inverted branch still reads as insertion delay.
proc rise_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set words [split [$path tag]]
      set clock_at [lsearch -exact $words (clock]
      if {$clock_at < 2} {
        continue
      }
      set clock_name [lindex $words [expr {$clock_at - 2}]]
      set mark [lindex $words [expr {$clock_at - 1}]]
      if {$mark ni {^ v}} {
        error "can't read the clock edge of [name $pin] from tag '[$path tag]'"
      }
      set clock [sta::find_clock $clock_name]
      if {$clock eq "NULL"} {
        error "no clock $clock_name, read from tag '[$path tag]' at [name $pin]"
      }
      set time [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      if {[dict exists $found $clock_name $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock_name $side]]
      }
      dict set found $clock_name $side $time
    }
    $paths finish
  }
  if {[dict size $found] > 1} {
    error "[name $pin] has more than one clock: [dict keys $found]"
  }
  dict for {clock_name sides} $found {
    if {[dict size $sides] != 2} {
      error "[name $pin] has only a [dict keys $sides] arrival of $clock_name"
    }
    return [list $clock_name [dict get $sides min] [dict get $sides max]]
  }
  return {}
}

# Clock source of a net: {gate branch}
# The gate is the first clock gate above the net, or ungated. The early branch is reached
# through the buffer named clock_tracking_root anywhere above it, a tap of the top's own
# (the head register's, the delayed one and the reset synchronizer's) through its drive buffer.
proc net_source {net} {
  if {[info exists ::net_sources($net)]} {
    return $::net_sources($net)
  }
  set source {ungated main}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_driver] || [$pin is_top_level_port]} {
      continue
    }
    set instance [$pin instance]
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} {
      break
    }
    set cell_name [$cell name]
    if {[string match ICG* $cell_name]} {
      set input [$instance find_pin CLK]
    } elseif {[$cell is_buffer] || [$cell is_inverter]} {
      set input [$instance find_pin A]
    } else {
      break
    }
    if {$input eq "NULL" || [$input net] eq "NULL"} {
      error "[name $instance] ($cell_name) on the clock tree has no connected input"
    }
    lassign [net_source [$input net]] gate branch
    if {[string match ICG* $cell_name]} {
      set gate [name $instance]
    }
    if {[name $instance] eq "clock_tracking_root"} {
      set branch early
    } elseif {[regexp {^clock_(head|[a-z_]*tap_drive)$} [name $instance]]} {
      set branch tap
    }
    set source [list $gate $branch]
    break
  }
  $pins finish
  set ::net_sources($net) $source
  return $source
}

# Register group: the first level of hierarchy
proc group_of {instance_name} {
  set parts [split $instance_name /]
  if {[llength $parts] < 2} {
    return (top)
  }
  return [lindex $parts 0]
}

# Partition instances: those linked to a timing view
set partitions {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
  set child [$children next]
  set cell [$child liberty_cell]
  if {$cell ne "NULL" && [dict exists $insertions [$cell name]]} {
    lappend partitions $child
  }
}
$children finish
if {[llength $::env(ARRIVALS_VIEWS)] && ![llength $partitions]} {
  lappend problems "no instance of a timing view in $::env(ARRIVALS_TOP)"
}

# Register clock pins
# Clock gates are passed through to their registers, and a memory's clock pin counts as a sink.
set pin_lines {}
set unclocked {}
set samples {}
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  set cell_name [[$instance liberty_cell] name]
  if {[string match ICG* $cell_name] || [dict exists $insertions $cell_name]} {
    continue
  }
  set latency [rise_latency $pin]
  if {![llength $latency]} {
    lappend unclocked [name $pin]
    continue
  }
  lassign $latency clock_name early late
  lassign [net_source [$pin net]] gate branch
  set arrival [expr {($early + $late) / 2}]
  set group [group_of [name $instance]]
  dict lappend samples [list group $clock_name $group $branch $gate] [list $arrival $early $late]
  dict lappend samples [list overall $clock_name registers $branch -] [list $arrival $early $late]
  lappend pin_lines [join [list $corner $clock_name $group $gate $branch [name $pin] [ps $early] \
    [ps $late] [ps $arrival]] \t]
}
if {![llength $pin_lines]} {
  lappend problems "no register clock pin with a clock"
}
if {[llength $unclocked]} {
  lappend problems "[llength $unclocked] register clock pins without a clock, such as [lindex $unclocked 0]"
}

# Partition clock pins, and their views' insertion
set partition_lines {}
foreach instance $partitions {
  set cell_name [[$instance liberty_cell] name]
  dict for {pin_name kinds} [dict get $insertions $cell_name] {
    set pin [$instance find_pin $pin_name]
    set latency [rise_latency $pin]
    if {![llength $latency]} {
      lappend problems "no clock at [name $pin]"
      continue
    }
    lassign $latency clock_name early late
    set arrival [expr {($early + $late) / 2}]
    set insertion [expr {([dict get $kinds min] + [dict get $kinds max]) / 2}]
    dict lappend samples [list overall $clock_name "partition pins" - -] [list $arrival $early $late]
    dict lappend samples [list overall $clock_name "partitions with view" - -] \
      [list [expr {$arrival + $insertion}] [expr {$early + [dict get $kinds min]}] \
      [expr {$late + [dict get $kinds max]}]]
    lappend partition_lines [join [list $corner $clock_name [name $pin] [ps $early] [ps $late] \
      [ps $arrival] [ps [dict get $kinds min]] [ps [dict get $kinds max]] [ps $insertion] \
      [ps [expr {$arrival + $insertion}]]] \t]
  }
}

# Statistics of each group
# Ungated registers ahead of each group's gates
# The group's arrival is the midpoint of early and late at each pin. Beside it stand the
# earliest early and the latest late arrival, which setup and hold see under the derates.
set keys [lmap key [dict keys $samples] { list [expr {[lindex $key 4] ne "ungated"}] {*}$key }]
foreach index {5 0 4 3 2 1} {
  set keys [lsort -dictionary -index $index $keys]
}
set summary_lines {}
foreach key [lmap key $keys { lrange $key 1 end }] {
  set entries [dict get $samples $key]
  set values [lmap entry $entries { lindex $entry 0 }]
  set early [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 1 }]]
  set late [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 2 }]]
  lappend summary_lines [join [list [lindex $key 0] $corner {*}[lrange $key 1 end] [llength $values] \
    [ps [tcl::mathfunc::min {*}$values]] [ps [mean $values]] [ps [tcl::mathfunc::max {*}$values]] \
    [ps $early] [ps $late]] \t]
}
foreach problem $problems {
  lappend summary_lines "problem\t$corner\t$problem"
}

# Results, the summary last so that a session that stops early leaves none
write_file $out/pins.tsv [join $pin_lines \n]\n
write_file $out/partitions.tsv [join $partition_lines \n][expr {[llength $partition_lines] ? "\n" : ""}]
write_file $out/summary.tsv [join $summary_lines \n]\n
