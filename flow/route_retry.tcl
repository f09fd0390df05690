# Detailed routing of a routed database after an ECO

# Pins that the router's messages name as having no access point
proc pins_without_access {text} {
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# The router can stop with DRT-1231 (a pin without an access point) on a net
# that the ECO did not touch; in the sixth pass's ECO that came in the third
# pass, on a scan enable pin. The wires of every net on that pin's cell are
# then taken off too, and the router runs again. The log file is not flushed
# when the router stops, so its messages are taken from the logger itself.
proc detailed_route_retrying {report end_iteration retries} {
  set block [ord::get_db_block]
  set handled {}
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -drc_report_iter_step 1 \
                         -droute_end_iter $end_iteration -verbose 1} route_error]
    set route_messages [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins {}
    foreach pin [pins_without_access $route_messages] {
      if {![dict exists $handled $pin]} {
        lappend pins $pin
      }
    }
    if {$attempt >= $retries || ![string match *DRT-1231* $route_error] || ![llength $pins]} {
      error "detailed route stopped: $route_error"
    }
    foreach pin $pins {
      dict set handled $pin 1
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "no cell for $pin"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    puts "router stopped on [llength $pins] pins without access point ([join $pins {, }]); their cells' nets are routed again"
  }
}

# Every signal net with two pins or more must still have its wires.
proc check_nets_routed {} {
  set open_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr open_nets
    }
  }
  if {$open_nets} {
    error "$open_nets signal nets have no wires"
  }
}
