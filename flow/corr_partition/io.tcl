# Pins of corr_partition: all on the north (spine) edge on M5, west to east in the order
# samples, updates, clock and reset, profiles, scan. With these counts core_clk falls at
# the middle of the edge.

set block [ord::get_db_block]
set die [$block getDieArea]
set edge_y [ord::dbu_to_microns [$die yMax]]
set edge_length [ord::dbu_to_microns [$die dx]]

proc bus_pins {name width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}

set pins [concat \
  [bus_pins smp_valid 3] [bus_pins smp_data 24] \
  upd_valid upd_ready [bus_pins upd_data 64] \
  core_clk core_rst_n \
  prof_valid prof_ready prof_last [bus_pins prof_data 64] \
  scan_en [bus_pins scan_in 12] [bus_pins scan_out 12]]

# Evenly spread, 2 um clear of each corner, on the M5 track grid
set margin 2.0
set track 0.048
set pitch [expr {($edge_length - 2 * $margin) / ([llength $pins] - 1)}]
set index 0
foreach pin $pins {
  set x [expr {0.012 + $track * round(($margin + $index * $pitch - 0.012) / $track)}]
  place_pin -pin_name $pin -layer M5 -location [list $x $edge_y] -pin_size {0.024 0.192} -force_to_die_boundary
  incr index
}

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} { incr placed }
}
if {$placed != [llength [$block getBTerms]]} {
  error "io.tcl placed $placed of [llength [$block getBTerms]] ports: the list above misses a port"
}
