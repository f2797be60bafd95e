# Abstract views of a hardened level, one corner a session (ABSTRACT_CORNER): a Liberty
# timing model for the corner and, from the slow session, the abstract LEF
#
# With several corners loaded, every model would get the slow clock-to-output, which hides
# hold misses at the top. The driving cell is left out of the constraints, since the model
# would count it into every arc.

set corner $::env(ABSTRACT_CORNER)
set design $::env(DESIGN_NAME)

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
# ABSTRACT_SOURCE (for example 4_cts) lets the top start before the partition is routed, on
# estimated parasitics. Its views are estimates only.
set stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

set ::timing_model 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# What the model leaves out
# OpenSTA's write_timing_model sets the constraints' derates aside while it builds the model,
# keeps the largest margin of each input's setup and hold checks, and writes each register's
# clock-to-output arc from the latest arrival at the output. The top derates the model's delay
# arcs, but not its check arcs, and it times hold with the delay arcs. So the model misses the
# level's own 5% OCV inside its input checks, and it gives hold at the top the latest
# clock-to-output where the earliest decides. Run T10 read 12 ps of hold and 27 ps of setup
# across the partition's edge that the views did not show (flat timing against the top's
# sign-off).
#
# So, before the model is written, every input's setup and hold margin is measured here with
# the derates in place, and after it, every output's earliest and latest arrival at nominal
# delay. The model's check arcs then take the larger of its own margin and the derated one.
# At the typical and fast corners, where hold decides, its clocked output arcs are moved
# earlier by the gap between the latest and the earliest arrival, so that hold at the top
# starts from the earliest one; setup through those arcs at these two corners is then read
# early by that gap (flat timing covers it). The slow view keeps the latest arrivals for setup.
# Margins and arrivals are in the library's unit (ps). Ports are measured one bit at a time,
# with a zero input or output delay from the clock's ideal edge and no uncertainty, which the
# top applies itself.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# Each port is measured against its own clock: that of its input delay in the constraints, or
# that of the registers that launch an output. The top's ring ports are on ring_clk, with
# delays that have a reference pin, and OpenSTA can't move those to another clock. A port
# without a clock (a constant, such as scan_en in functional mode) takes the first one.
# All ports are looked up before any delay is set, since every new delay clears the arrivals.
set first_clock [get_name [lindex [all_clocks] 0]]
set port_clock [dict create]
foreach port [concat $inputs $outputs] {
  set domains [get_property [sta::get_port_pin $port] clock_domains]
  dict set port_clock $port [expr {[llength $domains] ? [get_name [lindex $domains 0]] : $first_clock}]
}

set_clock_uncertainty 0 [all_clocks]
set period [dict create]
dict for {port clock} $port_clock {
  if {$port in $inputs} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
  dict set period [get_full_name $port] [get_property [get_clocks $clock] period]
}
set_load 0 $outputs

proc measured {port property} {
  set value [get_property $port $property]
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e29} {
    return ""
  }
  return $value
}

# Margins by input transition
# Setup is measured at each transition below, up to the kit's 320 ps slew limit, and written
# as a table over the pin's transition. A margin taken with the port switching in zero time
# is optimistic behind a slow edge from the top (52 ps on a scan input of P13 driven at
# 220 ps). Hold keeps the margin at no transition, where the data arrives earliest.
set transitions {0 40 80 160 320}
set margins [dict create]
foreach transition $transitions {
  set_input_transition $transition $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set setup_slack [measured $port slack_max_$edge]
      if {$setup_slack ne ""} {
        dict set margins $name setup $edge $transition [expr {[dict get $period $name] - $setup_slack}]
      }
      if {$transition == 0} {
        set hold_slack [measured $port slack_min_$edge]
        if {$hold_slack ne ""} { dict set margins $name hold $edge [expr {-$hold_slack}] }
      }
    }
  }
}
set_input_transition 0 $inputs

# The model carries nominal delays: the top applies its own derates to it, and the source
# latency of the top's tree is the top's.
unset_timing_derate

set arrivals [dict create]
foreach port $outputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set late [measured $port slack_max_$edge]
    set early [measured $port slack_min_$edge]
    if {$late ne "" && $early ne ""} {
      dict set arrivals $name $edge [expr {([dict get $period $name] - $late) - $early}]
    }
  }
}

# Clock insertion of the registers alone
# The writer gives the earliest and latest clock sink as the clock tree path. The SRAM clocks
# come from earlier taps of the tree than the registers (post_cts.tcl), so on P20 the earliest
# sink was an SRAM, 139.7 ps before the earliest register at SS, and the top, which balances
# each partition pin with the mean of the two, would have clocked the partition's registers
# some 60 ps late. The paths are written from the registers' clock pins instead.
set register_tree [dict create]
foreach clock [all_clocks] {
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    if {[lsearch -exact [lmap item [get_property $pin clocks] { get_name $item }] [get_name $clock]] < 0} continue
    foreach edge {rise fall} {
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![dict exists $register_tree $source min $edge] || $early < [dict get $register_tree $source min $edge]} {
        dict set register_tree $source min $edge $early
      }
      if {![dict exists $register_tree $source max $edge] || $late > [dict get $register_tree $source max $edge]} {
        dict set register_tree $source max $edge $late
      }
    }
  }
}

set model $::env(RESULTS_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# Rewrite the model's arcs pin by pin
# The writer puts each bit's arcs in a pin("NAME") group: a setup_rising or hold_rising timing
# group with scalar rise_constraint and fall_constraint values, or a rising_edge group whose
# cell_rise and cell_fall tables are indexed by load. A setup check becomes a table over the
# transition at the pin, each entry the larger of the writer's value and the derated margin.
set earliest [expr {$corner in {typ fast}}]
set channel [open $model]
set lines [split [read $channel] \n]
close $channel
set pin ""
set kind ""
set table ""
set checks 0
set arcs 0
set trees 0
set largest_shift 0
set largest_raise 0
set output {}
set template_written 0
foreach line $lines {
  if {!$template_written && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
    lappend output "${indent}lu_table_template(pin_transition) \{" \
      "$indent  variable_1 : constrained_pin_transition;" \
      "$indent  index_1(\"[join $transitions {, }]\");" "$indent\}"
    set template_written 1
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set kind ""
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    set kind $type
  } elseif {[regexp {^(\s*)(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(([^)]*)\)} $line -> indent table template]} {
    set edge [expr {[string match rise* $table] ? "rise" : "fall"}]
    if {$kind eq "setup_rising" && $template eq "scalar" && [dict exists $margins $pin setup $edge]} {
      set line "$indent${table}(pin_transition) \{"
    }
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
    set edge [expr {[string match rise* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
    if {$kind eq "setup_rising" && [string match *_constraint $table] && [dict exists $margins $pin setup $edge]} {
      set row {}
      foreach transition $transitions {
        set value $values
        if {[dict exists $margins $pin setup $edge $transition]} {
          set value [expr {max($values, [dict get $margins $pin setup $edge $transition])}]
          set largest_raise [expr {max($largest_raise, $value - $values)}]
        }
        lappend row [format %.5f $value]
      }
      regexp {^\s*} $head indent
      lappend output "${indent}index_1(\"[join $transitions {, }]\");"
      set line "$head[join $row {, }]$tail"
      incr checks
    } elseif {$kind eq "hold_rising" && [string match *_constraint $table]} {
      set check hold
      if {[dict exists $margins $pin $check $edge]} {
        set derated [dict get $margins $pin $check $edge]
        if {$derated > $values} {
          set largest_raise [expr {max($largest_raise, $derated - $values)}]
          set line [format {%s%.5f%s} $head $derated $tail]
          incr checks
        }
      }
    } elseif {$kind in {min_clock_tree_path max_clock_tree_path} && $table in {cell_rise cell_fall}} {
      set bound [string range $kind 0 2]
      if {![dict exists $register_tree $pin $bound $edge]} {
        error "no register behind clock pin $pin for its $kind"
      }
      set line [format {%s%.5f%s} $head [dict get $register_tree $pin $bound $edge] $tail]
      incr trees
    } elseif {$earliest && $kind eq "rising_edge" && $table in {cell_rise cell_fall}} {
      if {[dict exists $arrivals $pin $edge]} {
        set gap [dict get $arrivals $pin $edge]
        if {$gap > 0} {
          set shifted [lmap value [split $values ,] { format %.5f [expr {[string trim $value] - $gap}] }]
          set largest_shift [expr {max($largest_shift, $gap)}]
          set line "$head[join $shifted ,]$tail"
          incr arcs
        }
      }
    }
  }
  lappend output $line
}
set channel [open $model w]
puts -nonewline $channel [join $output \n]
close $channel
utl::report [format "Model %s: %d clock tree path values from the registers alone" [file tail $model] $trees]
if {!$trees} {
  error "no clock tree path in the model of $design"
}
utl::report [format "Model %s: %d check values raised to the derated margin or written as transition tables (at most %.1f ps over the writer's), %d clock-to-output tables moved to the earliest arrival (at most %.1f ps)" \
  [file tail $model] $checks $largest_raise $arcs $largest_shift]
if {!$template_written} {
  error "no table template in the model of $design"
}
if {![dict size $margins] || ![dict size $arrivals]} {
  error "no margins or arrivals measured for the model of $design"
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}
