# Hold pads across the clock arrival gap of the tracking interface
#
# The tracking port registers sit on an early branch of the tree, the rest of the top some
# 600 ps later at SS. Every path from them into the main tree needs about that much delay for
# hold, which the resizer's hold repair did not reach (run T6: it undid its 4,463 buffers with
# the worst endpoint unchanged at -772 ps). Here each such path gets a chain of delay cells,
# sized at each corner within the setup slack through it. The chain goes right after the
# startpoint's output where every load of that net misses hold by as much, else in front of the
# path's first load pin, so that other paths through the same gate keep their timing. The
# resizer's next repair takes the rest.
#
# A unit is two delay cells with an inverter after each: every cell then passes one rise and one
# fall, whose delays differ by half (T7), so that setup and hold see the same unit delay.

set ::hold_pad_cell HB4xp67_ASAP7_75t_L
set ::hold_pad_inverter INVx1_ASAP7_75t_L

proc ::pad_chain {site units name} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $::hold_pad_cell]
  set inverter [[ord::get_db] findMaster $::hold_pad_inverter]
  lassign [$site getAvgXY] found x y
  set net [$site getNet]
  if {[$site isOutputSignal]} {
    # After a driver: the chain takes over the driver's loads
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} { error "hold pad after [[$site getInst] getName]: its net drives a port" }
    set input $net
    foreach iterm $loads { $iterm disconnect }
  } else {
    set loads [list $site]
    set input $net
    $site disconnect
  }
  set count 0
  for {set unit 1} {$unit <= $units} {incr unit} {
    foreach master [list $cell $inverter $cell $inverter] {
      incr count
      set inst [odb::dbInst_create $block $master ${name}_$count]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $input
      set input [odb::dbNet_create $block ${name}_${count}_net]
      [$inst findITerm Y] connect $input
    }
  }
  foreach iterm $loads { $iterm connect $input }
  return $count
}

# Worst hold slack through a pin at each corner, in ps. A round plans on unchanged timing, so
# each pin is searched once a round.
proc ::hold_through {pin} {
  set key [get_full_name $pin]
  if {[dict exists $::hold_known $key]} { return [dict get $::hold_known $key] }
  set slacks {}
  foreach corner {slow fast} {
    set path_end [find_timing_paths -path_delay min -corner $corner -through $pin]
    if {[llength $path_end]} {
      dict set slacks $corner [sta::time_sta_ui [[lindex $path_end 0] slack]]
    }
  }
  dict set ::hold_known $key $slacks
  return $slacks
}

# Worst setup slack through a pin at each corner, in ps
proc ::setup_through {pin} {
  set key [get_full_name $pin]
  if {[dict exists $::setup_known $key]} { return [dict get $::setup_known $key] }
  set slacks {}
  foreach corner {slow fast} {
    set path_end [find_timing_paths -path_delay max -corner $corner -through $pin]
    if {[llength $path_end]} {
      dict set slacks $corner [sta::time_sta_ui [[lindex $path_end 0] slack]]
    }
  }
  dict set ::setup_known $key $slacks
  return $slacks
}

# A path's start can be a port. get_ports gives its Port, which has none of a Pin's methods
# (fc12973's extra input hold put scan_in paths into the clock tree stage's second round), so a
# port is taken as its top-level pin.
proc ::pin_of {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [sta::get_port_pin [get_ports $name]] }
  return $pin
}

# Units that a pin needs for hold at its worst corner, and the units that its setup slack
# leaves room for, both with the margin
proc ::pad_units {pin} {
  set units 0
  dict for {corner slack} [::hold_through $pin] {
    set units [expr {max($units, int(ceil(($::hold_pad_margin - $slack) / [dict get $::hold_pad_unit_delay $corner])))}]
  }
  return $units
}

proc ::pad_room {pin} {
  set room 1000
  dict for {corner slack} [::setup_through $pin] {
    set room [expr {min($room, int(floor(($slack - $::hold_pad_margin) / [dict get $::hold_pad_unit_delay $corner])))}]
  }
  return $room
}

# The pad site of a hold path, given by its pins' names: the startpoint's output where all its
# loads miss by more than the threshold, else the load pin nearest the start whose setup slack
# leaves room for the pad, else the one with the most room.
# The core reset's paths share their first nets with paths into the early branch, which leave
# no setup room there, and end in gates that the functional paths share (T12 and T13 padded
# the band table's gate outputs, capped at a fifth of the need). The pin in between, where
# only reset paths into the main tree pass, takes the whole pad.
proc ::pad_site {names threshold} {
  set pins [lmap name $names { ::pin_of $name }]
  set start [lindex $pins 0]
  set driver ""
  foreach pin $pins {
    if {![$pin is_top_level_port] && [$pin is_driver]} { set driver $pin; break }
  }
  if {$driver ne "" && ![$start is_top_level_port]} {
    set all_miss 1
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set worst 0
      dict for {corner slack} [::hold_through $load] { set worst [expr {min($worst, $slack)}] }
      if {$worst > $threshold} { set all_miss 0; break }
    }
    if {$all_miss && [::pad_room $driver] >= [::pad_units $driver]} { return $driver }
  }
  set best ""
  set best_room -1
  foreach pin [lrange $pins 1 end] {
    if {[$pin is_top_level_port] || ![$pin is_load]} continue
    set room [::pad_room $pin]
    if {$room >= [::pad_units $pin]} { return $pin }
    if {$room > $best_room} {
      set best $pin
      set best_room $room
    }
  }
  return $best
}

# On the finished database (eco = 1) the extracted parasitics stay in place, and every round
# takes each path below the threshold, since padding a path's worst start can bring up the
# next start of its endpoint (T13: tracking/in_address[3] from -3.7 ps to +0.6 ps).
proc ::hold_pads {{threshold -150.0} {data_only 0} {eco 0}} {
  # Delay of one unit at each corner, in ps (two delay cells and two inverters), and the
  # margin that each pad keeps from both limits
  set ::hold_pad_unit_delay [dict create slow 160.0 fast 88.0]
  set ::hold_pad_margin 40.0
  set margin $::hold_pad_margin
  set total 0
  set sites {}
  set capped {}
  for {set round 0} {$round < 3} {incr round} {
    if {!$eco} { estimate_parasitics -placement }
    set ::hold_known [dict create]
    set ::setup_known [dict create]
    # The plan first, from the timing as it stands, then the edits
    # A search invalidates the paths of the one before, so each path is kept by its pins' names.
    set paths {}
    foreach corner {slow fast} {
      foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 5000 \
          -endpoint_path_count 1 -slack_max [expr {$round == 0 || $eco ? $threshold : -$margin}]] {
        # The path's pins come from the endpoint back through the launching clock's tree
        set names [lreverse [lmap pin [[$path_end path] pins] { get_full_name $pin }]]
        set names [lrange $names [lsearch -exact $names [get_full_name [get_property $path_end startpoint]]] end]
        if {$data_only && [string match */SI [lindex $names end]]} continue
        lappend paths $names
      }
    }
    set plan {}
    foreach names $paths {
      if {1} {
        set pin [::pad_site $names $threshold]
        if {$pin eq ""} continue
        set name [get_full_name $pin]
        # Later rounds top up the sites of the first
        if {($round > 0 && !$eco && $name ni $sites) || [dict exists $plan $name]} continue
        set units [::pad_units $pin]
        set room [::pad_room $pin]
        if {$room < $units} {
          lappend capped "$name ($units units wanted, room for $room)"
          set units $room
        }
        if {$units > 0} { dict set plan $name [list [sta::sta_to_db_pin $pin] $units] }
      }
    }
    dict for {name entry} $plan {
      lassign $entry site units
      regsub -all {[^A-Za-z0-9]+} $name _ label
      incr total [::pad_chain $site $units [expr {$eco ? "eco_pad" : "hold_pad"}]_${round}_$label]
      if {$name ni $sites} { lappend sites $name }
    }
    utl::report "Hold pads, round $round: [dict size $plan] sites padded"
    if {![dict size $plan]} break
  }
  global_connect
  if {!$eco} { estimate_parasitics -placement }
  utl::report "Hold pads: $total cells at [llength $sites] sites"
  foreach entry $capped {
    utl::report "Hold pad held to the setup slack: $entry"
  }
}
