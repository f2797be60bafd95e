# Hold pads across the clock arrival gap of the tracking interface
#
# The tracking ports are timed from the clock pin, and their inputs may change right after the
# pin's edge, while the input registers sit on the main tree some 700 ps later at SS. Registers
# on the early branch feed a few registers of the main tree as well. Each such endpoint needs a
# delay of about the whole insertion delay, which the resizer's hold repair did not reach (run
# T6: it undid its 4,463 buffers with the worst endpoint unchanged at -772 ps). Here every
# endpoint that misses hold by more than a repair bridges gets a chain of delay cells right in
# front of its pin, sized at each corner and kept within its setup slack. The resizer's next
# repair takes the rest.

proc ::pad_chain {iterm stages name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::hold_pad_cell]
  lassign [$iterm getAvgXY] found x y
  set input [$iterm getNet]
  $iterm disconnect
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set inst [odb::dbInst_create $block $master ${name}_$stage]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set input [odb::dbNet_create $block ${name}_${stage}_net]
    [$inst findITerm Y] connect $input
    lappend ::hold_pad_cells ${name}_$stage
  }
  $iterm connect $input
}

# The register or buffer input in front of an endpoint: the pin itself, or for an output port
# the input of the buffer that drives it
proc ::pad_site {pin} {
  set site [sta::sta_to_db_pin $pin]
  if {$site ne "NULL" && $site ne ""} { return $site }
  set bterm [sta::sta_to_db_port [sta::pin_port $pin]]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [[$driver getInst] findITerm A]
}

proc ::hold_misses {threshold} {
  set misses {}
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max $threshold] {
      set pin [$path_end pin]
      set name [get_full_name $pin]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $misses $name $corner] || $slack < [dict get $misses $name $corner]} {
        dict set misses $name $corner $slack
      }
    }
  }
  return $misses
}

proc ::hold_pads {} {
  set ::hold_pad_cell HB4xp67_ASAP7_75t_L
  set ::hold_pad_cells {}
  # Delay of one pad stage at each corner, in ps, and the margin that each pad aims past zero
  set stage_delay [dict create slow 62.0 fast 34.0]
  set margin 40.0
  set padded 0
  set capped {}
  set endpoints {}
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set misses [::hold_misses [expr {$round == 0 ? -150 : -$margin}]]
    set count 0
    dict for {name corners} $misses {
      # Later rounds top up the pads of the first
      if {$round > 0 && $name ni $endpoints} continue
      set pin [get_pins -quiet $name]
      if {$pin eq ""} { set pin [get_ports $name] }
      set stages 0
      dict for {corner slack} $corners {
        set stages [expr {max($stages, int(ceil(($margin - $slack) / [dict get $stage_delay $corner])))}]
      }
      set room 1000
      foreach corner {slow fast} {
        set path_end [find_timing_paths -path_delay max -corner $corner -to $pin]
        if {![llength $path_end]} continue
        set setup [sta::time_sta_ui [[lindex $path_end 0] slack]]
        set room [expr {min($room, int(floor(($setup - $margin) / [dict get $stage_delay $corner])))}]
      }
      if {$room < $stages} {
        lappend capped "$name ($stages stages wanted, room for $room)"
        set stages $room
      }
      if {$stages <= 0} continue
      set site [::pad_site $pin]
      if {$site eq ""} continue
      regsub -all {[^A-Za-z0-9]+} $name _ label
      ::pad_chain $site $stages hold_pad_${round}_$label
      lappend endpoints $name
      incr padded $stages
      incr count
    }
    utl::report "Hold pads, round $round: $count endpoints padded"
    if {!$count} break
  }
  global_connect
  estimate_parasitics -placement
  utl::report "Hold pads: $padded cells of $::hold_pad_cell in front of the tracking interface's endpoints"
  foreach entry $capped {
    utl::report "Hold pad held to the setup slack: $entry"
  }
}
