# Scan chain procedures shared by scan_stitch.tcl and post_cts.tcl

namespace eval scan {}

# Clock port at the root of a clock pin's net, through clock gates, buffers and inverters
proc scan::clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage may never end a chain: move the last other flop to the end.
proc scan::safe_end {flops chain} {
  for {set last [expr {[llength $flops] - 1}]} {$last > 0} {incr last -1} {
    if {![string match *first_stage* [[lindex $flops $last] getName]]} break
  }
  if {[string match *first_stage* [[lindex $flops $last] getName]]} {
    error "chain $chain holds synchronizer first stages only"
  }
  return [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
}

# The flops of a stitched chain, in order from its scan_in port, across any buffers
proc scan::chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {$net ne "NULL"} {
    set next ""
    set pending [list $net]
    while {[llength $pending] && $next eq ""} {
      set pending [lassign $pending current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
          break
        }
        if {[regexp {^(BUF|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend pending [$output getNet] }
          }
        }
      }
    }
    if {$next eq ""} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# Connect scan_in, the flops from QN to SI in the given order, and scan_out
proc scan::connect_chain {chain flops} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  # Scan input: through the port buffer where there is one. Bypassed, the buffer was removed
  # as unloaded, and sign-off's port buffer check failed on P21's scan_in[0], whose hold repair
  # had put a hold cell, not a buffer, at the port.
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_in_$chain"]
      }
      set net [$output getNet]
      break
    }
  }
  foreach flop $flops {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }

  # Scan output: through the port buffer where there is one, else onto the port
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set driver ""
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $net
    return
  }

  # A port that the RTL tied low has no port buffer, and the last flop would drive the pin
  # directly. It gets a buffer of its own at the pin, which legalization moves into a row.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
    "scan_out_buffer_$chain"]
  set pin [$scan_out getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  $scan_out disconnect
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  $scan_out connect $port_net
  [$buffer findITerm Y] connect $port_net
}

# Buffers and ties left without a load, repeatedly, since removing one can free its driver
proc scan::remove_unloaded {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB|TIE)} [[$inst getMaster] getName]]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
          odb::dbInst_destroy $inst
          if {$net ne "NULL"} { odb::dbNet_destroy $net }
          incr removed
        }
      }
    }
  }
}
