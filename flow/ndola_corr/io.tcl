# Pins of ndola_corr: samples on the west edge, the tracking interface, core_clk and
# core_rst_n on the east edge, all facing the spine; the ring on the south edge; scan on the
# north edge. West and east pins are on M6, north and south pins on M7.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set channel $::env(PARTITION_CHANNEL)
set spine_bottom [expr {$die_height / 2 - $::env(SPINE_HEIGHT) / 2.0}]
set spine_top [expr {$die_height / 2 + $::env(SPINE_HEIGHT) / 2.0}]

proc bus_pins {name width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}

# Pins spread evenly from start to end along one edge, on the M6 and M7 track grid
proc spread {pins edge layer start end} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set track 0.064
  set offset 0.016
  set step [expr {[llength $pins] > 1 ? ($end - $start) / ([llength $pins] - 1) : 0}]
  set index 0
  foreach pin $pins {
    set along [expr {$offset + $track * round(($start + $index * $step - $offset) / $track)}]
    switch $edge {
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $along] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
      south { set location [list $along [ord::dbu_to_microns [$die yMin]]] }
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
    }
    set size [expr {$edge in {west east} ? {0.192 0.032} : {0.032 0.192}}]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Samples, west edge, along the spine
spread [concat [bus_pins smp_valid 3] [bus_pins smp_data 24]] west M6 \
  [expr {$spine_bottom + 2}] [expr {$spine_top - 2}]

# Tracking interface, core_clk and core_rst_n, east edge, along the spine
# core_clk enters between the measurement pins and the rate pins. The registers of the
# tracking outputs take the first branch of the tree there, since their 301 ps from the
# clock pin's edge must hold their clock's insertion delay as well.
spread [concat trk_meas_valid trk_meas_ready trk_meas_last [bus_pins trk_meas_data 64] \
  core_clk core_rst_n trk_rate_valid trk_rate_ready [bus_pins trk_rate_data 64]] east M6 \
  [expr {$spine_bottom + 1}] [expr {$spine_top - 1}]

# Ring, south edge, in the east channel
spread [concat ring_clk ring_rst_n ring_in_valid [bus_pins ring_in_data 16] ring_out_valid \
  [bus_pins ring_out_data 16]] south M7 [expr {$die_width - $channel - 20}] [expr {$die_width - 2}]

# Scan, north edge, one scan_in and one scan_out for every chain of the partitions and the top
set scan_chains [llength [get_ports {scan_in[*]}]]
spread [concat scan_en [bus_pins scan_in $scan_chains] [bus_pins scan_out $scan_chains]] north M7 \
  [expr {$channel}] [expr {$die_width - $channel}]

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} { incr placed }
}
if {$placed != [llength [$block getBTerms]]} {
  error "io.tcl placed $placed of [llength [$block getBTerms]] ports: the lists above miss a port"
}
