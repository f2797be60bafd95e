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
# clock, and wire8676/A at 325 ps at the end of a 113 um wire. A buffer halfway along the wire
# drives the pin over limit, on a net of the same type: a buffer of the driver's own master, or
# the one given.
#
# Halfway is taken along the routed wire, not on the straight line between the two pins. At
# the top a wire between two channels runs round a partition: T26's register-tree net net8822
# runs 266 um from wire8822 (371, 111) up the channel, along the partition row's edge and down
# to wire8835 (483, 85). The straight line's middle, (427.5, 98.3), lies inside
# partitions[3], and legalization put the buffer at (483.1, 98.3), beside the load: the wire
# before it was as long as before, its slew rose from 326.6 to 364.4 ps, a second split went
# the same way (344.9 ps), and the second buffer's delay in the capture clock left hold at
# -51.7 ps. The same befell the clock slew step's leaf buffer of
# correction/band_table[37]_reg/CLK (77.3 ps at TT after it).
#
# So the candidates are points every half micron along the net's routed segments, outside
# every block (macros and partitions, with a 2 um margin) and inside the core; a point within
# 10 um of a block's edge, inside it or its margin, moves out across that edge. The buffer
# goes to the candidate whose longer Manhattan distance to the driver and to the pin is
# least. A candidate closer than a quarter of the two distances' sum to either end splits
# nothing, and the pin is then left as it is and reported.
proc wire_segments {net} {
  set wire [$net getWire]
  set segments {}
  if {$wire eq "NULL"} {
    return $segments
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous ""
    } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
      set previous ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $previous ne $point} {
        lappend segments [concat $previous $point]
      }
      set previous $point
    }
  }
  return $segments
}

# The route from the driver to the pin, as a list of points: the wire's segments joined where
# they share a point or one ends on another, and the shortest way through them
proc route_path {net from to} {
  set segments [wire_segments $net]
  if {![llength $segments]} {
    return {}
  }
  set points [dict create]
  foreach segment $segments {
    lassign $segment ax ay bx by
    dict set points "$ax $ay" 1
    dict set points "$bx $by" 1
  }
  # Each segment split at every point that lies on it
  set edges [dict create]
  foreach segment $segments {
    lassign $segment ax ay bx by
    set on {}
    dict for {point unused} $points {
      lassign $point px py
      if {$px >= min($ax, $bx) && $px <= max($ax, $bx) && $py >= min($ay, $by) && $py <= max($ay, $by) &&
          (($ax == $bx && $px == $ax) || ($ay == $by && $py == $ay))} {
        lappend on [list [expr {abs($px - $ax) + abs($py - $ay)}] $px $py]
      }
    }
    set previous ""
    foreach item [lsort -integer -index 0 $on] {
      set point [lrange $item 1 2]
      if {$previous ne "" && $previous ne $point} {
        set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict lappend edges $previous [list $point $length]
        dict lappend edges $point [list $previous $length]
      }
      set previous $point
    }
  }
  # The points nearest the two pins
  set ends {}
  foreach pin [list $from $to] {
    lassign $pin x y
    set nearest ""
    set distance Inf
    dict for {point unused} $points {
      set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$d < $distance} {
        set distance $d
        set nearest $point
      }
    }
    lappend ends $nearest
  }
  lassign $ends start finish
  # Dijkstra over the few hundred points of a net
  set distance [dict create $start 0]
  set before [dict create]
  set open [list $start]
  set done [dict create]
  while {[llength $open]} {
    set open [lsort -command [list apply {{distance a b} {
      expr {[dict get $distance $a] < [dict get $distance $b] ? -1 : [dict get $distance $a] > [dict get $distance $b]}
    }} $distance] $open]
    set point [lindex $open 0]
    set open [lrange $open 1 end]
    if {[dict exists $done $point]} continue
    dict set done $point 1
    if {$point eq $finish} break
    if {![dict exists $edges $point]} continue
    foreach edge [dict get $edges $point] {
      lassign $edge next length
      set d [expr {[dict get $distance $point] + $length}]
      if {![dict exists $distance $next] || $d < [dict get $distance $next]} {
        dict set distance $next $d
        dict set before $next $point
        lappend open $next
      }
    }
  }
  if {![dict exists $done $finish]} {
    return {}
  }
  set path [list $finish]
  while {[lindex $path 0] ne $start} {
    set path [linsert $path 0 [dict get $before [lindex $path 0]]]
  }
  return $path
}

proc split_point {driver load} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set margin [expr {2 * $micron}]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set core [$block getCoreArea]
  lassign [$driver getAvgXY] found x1 y1
  lassign [$load getAvgXY] found x2 y2
  set step [expr {$micron / 2}]
  # Candidates with their distance from the driver along the route, or, for a net without
  # wires, the straight line's middle
  set path [route_path [$load getNet] [list $x1 $y1] [list $x2 $y2]]
  set candidates {}
  set total 0
  if {[llength $path] > 1} {
    set previous ""
    foreach point $path {
      if {$previous ne ""} {
        lassign $previous ax ay
        lassign $point bx by
        set length [expr {abs($bx - $ax) + abs($by - $ay)}]
        set count [expr {max(1, $length / $step)}]
        for {set i 0} {$i <= $count} {incr i} {
          lappend candidates [list [expr {$ax + ($bx - $ax) * $i / $count}] [expr {$ay + ($by - $ay) * $i / $count}] \
            [expr {$total + $length * $i / double($count)}]]
        }
        set total [expr {$total + $length}]
      }
      set previous $point
    }
    # The pins' own distances to the route's ends count into both halves
    lassign [lindex $path 0] sx sy
    lassign [lindex $path end] fx fy
    set head [expr {abs($sx - $x1) + abs($sy - $y1)}]
    set tail [expr {abs($fx - $x2) + abs($fy - $y2)}]
    set candidates [lmap item $candidates { lreplace $item 2 2 [expr {[lindex $item 2] + $head}] }]
    set total [expr {$total + $head + $tail}]
  } else {
    set total [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set candidates [list [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [expr {$total / 2.0}]]]
  }
  set best ""
  set best_far Inf
  set best_near 0
  foreach candidate $candidates {
    lassign $candidate x y along
    # A wire that runs along a block's edge, inside the margin or over the block's border, is
    # served from just outside that edge: up to 10 um away
    foreach box $blocked {
      lassign $box bx1 by1 bx2 by2
      if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} {
        set moves [list [list [expr {$bx1 - $x}] 0] [list [expr {$bx2 - $x}] 0] \
          [list 0 [expr {$by1 - $y}]] [list 0 [expr {$by2 - $y}]]]
        set move [lindex [lsort -real -index 2 [lmap item $moves {
          concat $item [expr {abs([lindex $item 0]) + abs([lindex $item 1])}] }]] 0]
        if {[lindex $move 2] > 10 * $micron} {
          set x ""
        } else {
          set x [expr {$x + [lindex $move 0]}]
          set y [expr {$y + [lindex $move 1]}]
        }
        break
      }
    }
    if {$x eq ""} continue
    set inside 0
    foreach box $blocked {
      lassign $box bx1 by1 bx2 by2
      if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} {
        set inside 1
        break
      }
    }
    if {$inside || $x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} continue
    set far [expr {max($along, $total - $along)}]
    if {$far < $best_far} {
      set best_far $far
      set best_near [expr {min($along, $total - $along)}]
      set best [list [expr {int($x)}] [expr {int($y)}] $along $total]
    }
  }
  if {$best eq "" || $best_near < $total / 4.0} {
    return ""
  }
  return $best
}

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
  set micron [$block getDbUnitsPerMicron]
  set point [split_point $driver $load]
  if {$point eq ""} {
    utl::warn FLW 901 "ECO: $name left as it is: no point along its wire, outside the blocks, splits it"
    return 0
  }
  lassign $point x y
  if {$master ne ""} {
    set master [[ord::get_db] findMaster $master]
  } else {
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    }
  }
  regsub -all {[^A-Za-z0-9]+} $name _ label
  set buffer [odb::dbInst_create $block $master eco_split_$label]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set wire [odb::dbNet_create $block eco_split_${label}_net]
  $wire setSigType [$net getSigType]
  $load disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $wire
  $load connect $wire
  utl::report [format "ECO: %s split at (%.1f, %.1f) um by a %s, %.1f um along the route from the driver, of %.1f um" \
    $name [expr {$x / double($micron)}] [expr {$y / double($micron)}] [$master getName] \
    [expr {[lindex $point 2] / double($micron)}] [expr {[lindex $point 3] / double($micron)}]]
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
