# Global route, its congestion by layer and region, and repair on its parasitics

# Corners
# define_corners must come before any read_liberty (STA-0482), so the slow
# list is taken away from load.tcl and both corners are read here.
set slow_libs $::env(SS_LIB_FILES)
set fast_libs $::env(FF_LIB_FILES)
set ::env(SS_LIB_FILES) {}
define_corners slow fast
source flow/load.tcl
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set dont_use_cells {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_cells {*}[get_lib_cells -quiet */$pattern]
}

# The router finds the clock nets through the SDC, so it is read before
# routing, once the placement estimates give the tree its latencies. Its
# reference register stays as chosen then, since a budget with a reference pin
# cannot be read a second time.
load_stage $flow_dir/5_cts.odb 0
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set reports $flow_dir/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Layers
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
global_route -congestion_iterations 50 -congestion_report_file $reports/6_grt_congestion.rpt \
  -allow_congestion -verbose
write_guides $flow_dir/6_grt.guide

# Overflow by region
# Regions are the logic columns and SRAM spans of the strip, and the channel
# south of the SRAMs cut at the same edges.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box xMax] [$box yMin] [regsub {^.*\.(\w+)\.u_macro$} [$inst getName] {\1}]]
  }
}
set srams [lsort -integer -index 0 $srams]
set strip_bottom [tcl::mathfunc::min {*}[lmap sram $srams {lindex $sram 2}]]

proc region_of {x y} {
  global srams strip_bottom
  set column 0
  foreach sram $srams {
    lassign $sram left right bottom name
    if {$x < $left} {
      break
    }
    if {$x < $right} {
      set place $name
      break
    }
    incr column
  }
  if {![info exists place]} {
    set place C$column
  }
  return [expr {$y < $strip_bottom ? "south $place" : $place}]
}

set overflow {}
if {[file exists $reports/6_grt_congestion.rpt]} {
  set listing [open $reports/6_grt_congestion.rpt]
  set amount 0
  foreach line [split [read $listing] "\n"] {
    if {[regexp {overflow: *(-?[0-9]+)} $line -> amount]} {
      continue
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      set region [region_of [expr {($x0 + $x1) / 2 * $dbu}] [expr {($y0 + $y1) / 2 * $dbu}]]
      dict incr overflow "$region $layer" [expr {max($amount, 1)}]
    }
  }
  close $listing
}
if {[dict size $overflow]} {
  foreach {key amount} [lsort -stride 2 -index 1 -integer -decreasing $overflow] {
    puts [format "overflow %-22s %6d" $key $amount]
  }
} else {
  puts "overflow none reported"
}

# Timing on the global route
estimate_parasitics -global_routing
proc report_route_slacks {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %-4s setup WNS %8s TNS %10s hold WNS %8s" $label $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1]]
  }
}
report_route_slacks "global route"

# Repair on the routed estimates
# Each repair is followed by legalization and an incremental route of the
# nets that it touched.
proc reroute {} {
  global_route -start_incremental
  legalize_around_clock
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
if {$::env(GRT_REPAIR)} {
  # Slew and capacitance with scan_en free, as at placement: held at 0, its
  # net is a constant, and one of its branches was left at 647 ps of slew
  # against 320 in the third pass.
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  reroute
  report_route_slacks "after design repair"
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT) \
    -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"
  reroute
  report_route_slacks "after setup repair"
  repair_hold_by_mode
  reroute
  report_route_slacks "after hold repair"
  global_connect
}

if {[sta::is_path_group_name window_read]} {
  puts "window_read slow"
  report_checks -path_delay max -path_group window_read -scenes slow -format slack_only
}

# Port registers against the mean arrival
set listing [open $flow_dir/5_cts_port_registers.txt]
set port_regs [split [string trim [read $listing]] "\n"]
close $listing
set worst {}
foreach clock {clk cfg_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin corners} $pins {
    set inst [[sta::sta_to_db_inst [$pin instance]] getName]
    if {$inst ni $port_regs} {
      continue
    }
    dict for {corner time} $corners {
      set offset [expr {($time - [dict get $means $corner]) * 1e12}]
      if {![dict exists $worst $clock,$corner] || abs($offset) > abs([dict get $worst $clock,$corner])} {
        dict set worst $clock,$corner $offset
      }
    }
  }
  dict for {corner mean} $means {
    set values [lmap {pin corners} $pins {dict get $corners $corner}]
    puts [format "clock %-7s %-4s latency mean %6.1f  min %6.1f  max %6.1f ps  port registers worst %+6.1f ps" \
      $clock $corner [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$values] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$values] * 1e12}] [dict get $worst $clock,$corner]]
  }
}

report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/6_grt_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $reports/6_grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout

write_db $flow_dir/6_grt.odb
write_sdc -no_timestamp $flow_dir/6_grt.sdc
