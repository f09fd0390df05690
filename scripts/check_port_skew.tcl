# Port-register clock arrival and insertion delay of a database with a clock tree
#
# Run, once for each corner, each in a session of its own:
#   CHECK_DB=build/flow/5_cts.odb CHECK_CORNER=slow openroad -exit scripts/check_port_skew.tcl
#   CHECK_DB=build/flow/8_final.odb CHECK_SPEF=build/flow/8_final.spef CHECK_CORNER=fast openroad -exit ...
# Fails when a register on a port path lies more than 50 ps (5% of the period)
# from the mean arrival of its clock's registers at the corner.
#
# One corner is loaded a session, as the sign-off command times each corner.
# A routed database is timed on the SPEF that flow/extract.tcl wrote from it
# (CHECK_SPEF), as the ECO stage times it. The check's earlier routed branch
# timed the annotation that extract_parasitics leaves in its own session,
# which reads lower: it gave a mean latency of 299.5 ps at SS on the eighth
# pass's database, where sign-off's clocks check read a mean arrival of
# 446.9 ps and the tree stage's placement estimate of the same tree 455.0 ps.
# On the flow's routed asap7 gcd the same two ways gave 64.3 and 75.5 ps
# (run record "Rebuild on a new machine").

proc fail {message} {
  puts "check_port_skew: FAIL, $message"
  exit 1
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  fail "no database (set CHECK_DB)"
}
if {![info exists ::env(CHECK_CORNER)] || $::env(CHECK_CORNER) ni {slow fast}} {
  fail "no corner (set CHECK_CORNER to slow or fast)"
}
set corner $::env(CHECK_CORNER)
set tag [expr {$corner eq "slow" ? "SS" : "FF"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {LVT RVT SLVT} {
  # the flow's five libraries a Vt (flow/flow.mk), by their full names
  foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                  SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    if {![file exists $lib_dir/asap7sc7p5t_$file]} {
      fail "no Liberty file asap7sc7p5t_$file"
    }
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib

read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc constraints/demod_slice_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Parasitics: the routed database's SPEF, else the placement estimate
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {![info exists ::env(CHECK_SPEF)] || ![file exists $::env(CHECK_SPEF)] || [file size $::env(CHECK_SPEF)] == 0} {
    fail "the database is routed and no SPEF of it was given (set CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)
  puts "check_port_skew: $corner corner, parasitics from $::env(CHECK_SPEF)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "check_port_skew: $corner corner, placement estimates"
}

source flow/clock_report.tcl
# The report leaves out a clock without propagated latency: here that fails.
foreach clock {clk cfg_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    fail "$clock has no propagated latency"
  }
}
proc read_lines {file} {
  set fh [open $file]
  set text [string trim [read $fh]]
  close $fh
  return [lsearch -all -inline -not [split $text "\n"] ""]
}
set out [file rootname $::env(CHECK_DB)]_port_arrivals_$corner.txt
set beyond [report_port_arrivals [port_registers] $out]
if {[llength [read_lines $out]] == 0} {
  fail "no port register measured"
}
if {$beyond > 0} {
  fail "$beyond port registers beyond 50 ps of the mean at the $corner corner (list in $out)"
}
puts "check_port_skew: PASS at the $corner corner"
