# Scan replacement: every flop becomes the scan flop of the same drive and threshold
# voltage, with its scan enable on scan_en. The scan inputs stay open until the chains are
# stitched after global placement.
#
# ASAP7's scan flops have QN only, as have the flops that synthesis maps to, so D, CLK and
# QN carry over unchanged. No scan flop has an asynchronous reset, and the RTL has none.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF(H|L)QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive flavor]} {
    continue
  }
  set scan_master [$db findMaster "SDF${edge}${drive}_${flavor}"]
  if {$scan_master eq "NULL"} {
    error "no scan flop for [$master getName] ([$inst getName])"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Gates that synthesis inserted have their test enable tied low: move it to scan_en, so that
# their registers shift too. Gates from the clock_gate wrapper already have it there.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  set tied 0
  foreach iterm [$net getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]] && [$iterm isOutputSignal]} {
      set tied 1
    }
  }
  if {!$tied} {
    error "clock gate [$inst getName] has its test enable on [$net getName], neither tied low nor scan_en"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr moved
}

# Ties left without a load
source [file join [file dirname [info script]] scan.tcl]
scan::remove_unloaded

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DH|DL)} [[$inst getMaster] getName]]} { incr left }
}
if {$left > 0} {
  error "$left sequential cells have no scan replacement"
}
utl::report "Scan replacement: $swapped flops, $moved clock gates moved to scan_en"
