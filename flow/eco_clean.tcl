# Router violations that the ECO's router left, routed again
#
# The ECO's router can end its passes with violations left: in the seventh
# pass its last two passes changed nothing and left 98, most of them on nets
# that the ECO had added. The wires of every signal net that a violation
# names are taken off, and the router routes those nets again from the
# guides, for up to ECO_CLEAN_ROUNDS rounds. With no violation left the
# database passes on unchanged.

source flow/load.tcl
source flow/route_retry.tcl
set clean_in $::env(CLEAN_IN)
set clean_out $::env(CLEAN_OUT)
load_stage $flow_dir/$clean_in.odb 0
set reports $flow_dir/reports
set block [ord::get_db_block]

# Signal nets that a router report names
proc violation_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![string match net:* $source]} {
        continue
      }
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL"} {
        error "eco_clean: no net [string range $source 4 end] in the database"
      }
      if {![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $file
  return $nets
}

# The ECO stage writes its router's report only when it routes.
set report $reports/${clean_in}_drc.rpt
set nets {}
if {[file exists $report]} {
  set nets [violation_nets $report]
}
file delete {*}[glob -nocomplain $reports/${clean_out}_drc.rpt*]

for {set round 1} {[dict size $nets] && $round <= $::env(ECO_CLEAN_ROUNDS)} {incr round} {
  puts "eco_clean: round $round routes [dict size $nets] nets again"
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route_retrying $reports/${clean_out}_drc.rpt $::env(ECO_DRT_ITERATION) $::env(ECO_DRT_RETRIES)
  set nets [violation_nets $reports/${clean_out}_drc.rpt]
}
global_connect
check_nets_routed
puts "eco_clean: [dict size $nets] nets with router violations left"

write_db $flow_dir/$clean_out.odb
