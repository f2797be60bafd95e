# Cells, flops and area of one level by unit, from its synthesized netlist or finished database

set level $::env(UNIT_LEVEL)
set stage $::env(UNIT_STAGE)

suppress_message ORD 2011

if {$stage eq "synth"} {
  foreach lef $::env(UNIT_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(UNIT_NETLIST)
  link_design $level
} else {
  read_db $::env(UNIT_ODB)
}

set block [ord::get_db_block]
if {[$block getName] ne $level} {
  puts "unit_table FAIL: the database holds [$block getName], not $level"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# Kinds of cell that the flow adds, by the instance's own name below its last hierarchy level
set flow_kinds {
  clock_tree {^(clkbuf_|clkload[0-9]|delaybuf_|clock_)}
  clones {^clone[0-9]+$}
  hold {^(hold[0-9]|hold_pad_|eco_pad_)}
  ports {^(input|output)[0-9]+$}
  repair {^((place|wire|rebuffer|load_slew|max_cap|max_length|split)[0-9]+|eco_split_.+)$}
  scan_out {^scan_out_buffer_[0-9]+$}
}

proc flow_kind {leaf} {
  foreach {kind pattern} $::flow_kinds {
    if {[regexp $pattern $leaf]} {
      return $kind
    }
  }
  return ""
}

# Rows
set rows [dict create]
set failures 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set source [$inst getSourceType]

  # A slash escaped by a backslash belongs to a flat name, only a bare one separates levels.
  set unit ""
  regexp {^((?:[^/\\]|\\.)*)/} $name -> unit
  regexp {((?:[^/\\]|\\.)*)$} $name -> leaf

  set sequential [regexp {^(DFF|SDF|DHL|DLL)} $cell]
  switch -glob -- $type {
    CORE_SPACER {
      continue
    }
    CORE_WELLTAP {
      set row tap
    }
    BLOCK {
      if {[regexp {^fake(ram|regfile)_} $cell]} {
        set row "memory $cell"
      } else {
        set row "block $cell"
      }
    }
    CORE* {
      set kind ""
      if {$stage eq "final" && ($source eq "TIMING" || $unit eq "")} {
        set kind [flow_kind $leaf]
      }
      if {[regexp {^ICG} $cell]} {
        set row clock_gates
      } elseif {$kind ne ""} {
        set row $kind
      } elseif {$source eq "TIMING" && [string match CORE_TIE* $type]} {
        set row tie
      } elseif {$source eq "TIMING"} {
        puts "unit_table FAIL: no row for $name ($cell), added by the flow"
        incr failures
        continue
      } elseif {$unit eq ""} {
        set row own
      } else {
        set row "unit [string map {\\ {}} $unit]"
      }
    }
    default {
      puts "unit_table FAIL: no row for $name ($cell, master type $type)"
      incr failures
      continue
    }
  }

  if {![dict exists $rows $row]} {
    dict set rows $row {0 0 0.0}
  }
  lassign [dict get $rows $row] cells flops total_area
  dict set rows $row [list [incr cells] [expr {$flops + $sequential}] [expr {$total_area + $area}]]
}

set out [open $::env(UNIT_OUT) w]
dict for {row figures} $rows {
  lassign $figures cells flops total_area
  puts $out [format "%s\t%d\t%d\t%.3f" $row $cells $flops $total_area]
}
close $out

# OpenROAD's own count by cell type, which the script compares with the rows
report_cell_usage

if {$failures > 0} {
  exit 1
}
