# Detailed routing of an ECO's unrouted nets, again until it leaves no violations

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

# The router can stop on a pin without an access point (DRT-1231) on a net that kept its
# wires, beside a new cell (P13: link/headers[14].tag[20]_reg/D). Those nets lose their wires
# too, and the router runs again. The pins are read from the router's messages.
#
# It can also end its iterations with violations between wires that it kept from the routed
# database and new ones: T13's ECO ended with 607 (shorts on M2 to M4 beside resized cells), and
# its last 60 iterations changed nothing. The nets named in the report lose their wires, and
# the router runs again.
proc ::eco_route {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -or_seed $::env(OR_SEED) -verbose 1} message]
    set messages [utl::teeStringEnd]
    if {$failed} {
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
      continue
    }

    set channel [open $report]
    set text [read $channel]
    close $channel
    set violations [regexp -all {violation type:} $text]
    utl::report "ECO: routing pass $attempt left $violations violations"
    if {!$violations} break
    if {$attempt == 6} {
      error "ECO: $violations routing violations left after $attempt passes"
    }
    set names [lsort -unique [regexp -all -inline {net:\S+} $text]]
    set removed 0
    foreach name $names {
      incr removed [::eco_unroute [::eco_find_net [string range $name 4 end]] "at a routing violation"]
    }
    if {!$removed} {
      error "ECO: $violations routing violations left on nets that have no wires to remove"
    }
  }
}
