# Partitions of ndola_corr, found by master name and placed in partition order
#
# Partitions 0 to 3 form the lower row, west to east, placed R0 so that their spine edge
# faces up. Partitions 4 to 7 form the upper row, mirrored (MX) so that their spine edge
# faces down. Channels between partitions and to the die edge are PARTITION_CHANNEL wide.

set block [ord::get_db_block]
set die [$block getDieArea]
set channel $::env(PARTITION_CHANNEL)

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "corr_partition"} {
    regexp {partitions\\?\[([0-9]+)\\?\]} [$inst getName] -> index
    lappend partitions [list $index $inst]
  }
}
if {[llength $partitions] != 8} {
  error "expected 8 corr_partition instances, found [llength $partitions]"
}
set partitions [lsort -integer -index 0 $partitions]

set master [[lindex $partitions 0 1] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set lower_y [expr {[ord::dbu_to_microns [$die yMin]] + $channel}]
set upper_y [expr {$lower_y + $height + $::env(SPINE_HEIGHT)}]

# place_macro puts a macro's origin on the 0.048 um track grid, so the column pitch is rounded
# down to that grid. Rounding up would widen every channel past the limit.
set grid 0.048
set pitch [expr {floor(($width + $channel) / $grid + 1e-6) * $grid}]

foreach entry $partitions {
  lassign $entry index inst
  set column [expr {$index % 4}]
  set x [expr {[ord::dbu_to_microns [$die xMin]] + $channel + $column * $pitch}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation MX
  }
}
