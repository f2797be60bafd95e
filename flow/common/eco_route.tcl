# Timing summaries, placement and routing of an ECO's edits

# Worst slacks in ps, and the pins over their slew limit at the slow corner
proc worst {min_max} {
  return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}

proc summary {label} {
  utl::report [format "ECO: %s, setup %.2f ps, hold %.2f ps, %d pins over the slew limit" \
    $label [worst max] [worst min] [llength [slew_violators]]]
}

# Long wires over the slew limit
# The resizer leaves clock nets alone, and it judges the nets it has not changed on estimates:
# T13 kept ring/wire8936/A at 398 ps at the end of a 112 um clock wire into a gate of the ring
# clock, and wire8676/A at 325 ps at the end of a 113 um wire. A buffer at the middle of the
# wire drives the pin over limit, on a net of the same type: a buffer of the driver's own
# master, or the one given.
proc split_wire {name {master ""}} {
  set block [ord::get_db_block]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0
  }
  set load [sta::sta_to_db_pin $pin]
  set net [$load getNet]
  if {![$load isInputSignal] || $net eq "NULL"} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return 0
  }
  if {$master ne ""} {
    set master [[ord::get_db] findMaster $master]
  } else {
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    }
  }
  lassign [$driver getAvgXY] found x1 y1
  lassign [$load getAvgXY] found x2 y2
  regsub -all {[^A-Za-z0-9]+} $name _ label
  set buffer [odb::dbInst_create $block $master eco_split_$label]
  $buffer setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
  $buffer setPlacementStatus PLACED
  set wire [odb::dbNet_create $block eco_split_${label}_net]
  $wire setSigType [$net getSigType]
  $load disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $wire
  $load connect $wire
  set micron [$block getDbUnitsPerMicron]
  utl::report [format "ECO: %s split at (%.1f, %.1f) um by a %s" $name \
    [expr {($x1 + $x2) / 2.0 / $micron}] [expr {($y1 + $y2) / 2.0 / $micron}] [$master getName]]
  return 1
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Cells and net pins before an edit, and the edit's placement and routing
# Only new and resized cells move: the others are locked around legalization. Nets whose pins
# changed or moved lose their wires, so that the router connects them afresh.
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set ::eco_masters {}
  foreach inst [$block getInsts] {
    dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
  }
  set ::eco_pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set ::eco_pins [$net getName] [net_pins $net]
    }
  }
}

proc eco_place_and_route {} {
  set block [ord::get_db_block]
  set changed {}
  set statuses {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_masters $name] && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]} {
      if {![$inst isFixed]} {
        dict set statuses $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $name
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }

  set moved {}
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set moved [$net getName] 1
      }
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $moved $name] || ![dict exists $::eco_pins $name]} {
      lappend nets $net
    } elseif {[dict get $::eco_pins $name] ne [net_pins $net]} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::report "ECO: [llength $changed] cells added or resized, [llength $nets] nets routed again"

  global_route -end_incremental

  eco_route_and_fill
}

# One routing pass, then fill. Violations that the pass leaves are routed again in a later
# session (eco_next.tcl).
proc eco_route_and_fill {} {
  ::eco_route $::env(REPORTS_DIR)/eco_drc.rpt
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
  }
}

proc ::eco_unroute {net reason} {
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} { return 0 }
  odb::dbWire_destroy [$net getWire]
  utl::report "ECO: wires of [$net getName] removed $reason"
  return 1
}

proc ::eco_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
  return $net
}

# Violations in a router report, and the nets that it names
proc ::eco_violations {report} {
  if {![file exists $report]} { return 0 }
  set channel [open $report]
  set text [read $channel]
  close $channel
  return [regexp -all {violation type:} $text]
}

proc ::eco_violating_nets {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  return [lmap name [lsort -unique [regexp -all -inline {net:\S+} $text]] { string range $name 4 end }]
}

# Detailed routing of the unrouted nets
# The router can stop on a pin without an access point (DRT-1231) on a net that kept its
# wires, beside a new cell (P13: link/headers[14].tag[20]_reg/D). Those nets lose their wires
# too, and the router runs again. The pins are read from the router's messages.
#
# It can also end its iterations with violations between wires that it kept from the routed
# database and new ones: T13's ECO ended with 607 (shorts on M2 to M4 beside resized cells), and
# its last 60 iterations changed nothing. A second call in the same session starts from the
# router's own state and ends with the same violations (T13: 645 after each of two passes), while
# a new session on the written database, with the named nets' wires removed, routed them clean
# (T13: 2,727 violations to 0 in 15 minutes). So each session routes once, and eco_next.tcl
# routes what is left in a session of its own.
proc ::eco_route {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -or_seed $::env(OR_SEED) -verbose 1} message]
    set messages [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $messages]
    if {$message ne "DRT-1231" || ![llength $pins] || $attempt == 6} {
      error "ECO: detailed routing stopped ($message)"
    }
    foreach {line pin} $pins {
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} [file dirname $pin]]] }
      if {$inst eq "NULL"} continue
      ::eco_unroute [[$inst findITerm [file tail $pin]] getNet] "for the pin access at $pin"
    }
  }
  utl::report "ECO: routing left [::eco_violations $report] violations"
}
