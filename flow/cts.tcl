# Clock tree, then setup and hold repair at the slow and fast corners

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

load_stage $flow_dir/4_place.odb
set_dont_use $dont_use_cells
set reports $flow_dir/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instance_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

source flow/clock_report.tcl
source flow/clock_spine.tcl

proc report_slacks {label} {
  foreach corner {slow fast} {
    set setup [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] max] 1]
    set hold [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] min] 1]
    set tns [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] 1]
    puts [format "%s %-4s setup WNS %8s TNS %10s hold WNS %8s" $label $corner $setup $tns $hold]
  }
}

set port_regs [port_registers]
puts "port registers [dict size $port_regs]"
set listing [open $flow_dir/5_cts_port_registers.txt w]
puts $listing [join [dict keys $port_regs] "\n"]
close $listing

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops, so their pins are detached and hung on the register
# tree of the column that each SRAM faces once the tree stands.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
    [$inst findITerm clk] disconnect
  }
}

# Clock gates with many sinks split by location
if {$::env(GATE_CLONE_SINKS) > 0} {
  source flow/gate_clones.tcl
  clone_gates $::env(GATE_CLONE_SINKS)
}

# Tree
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set buffers $::env(CTS_BUFFERS)
if {$::env(CLOCK_SPINE)} {
  set taps [build_spine [lindex $buffers end]]
  set roots [concat [lmap net $taps {$net getName}] cfg_clk]
  # Double width and spacing on the layers that clock nets use
  create_ndr -name clock_spine -spacing {M4:0.048 M5:0.048 M6:0.064 M7:0.064} -width {M4:0.048 M5:0.048 M6:0.064 M7:0.064}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match clock_spine_* [$net getName]]} {
      assign_ndr -ndr clock_spine -net [$net getName]
    }
  }
  clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] -sink_clustering_enable \
    -repair_clock_nets -clk_nets [join [concat $roots [gated_nets $roots]] " "]
} else {
  clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] -sink_clustering_enable \
    -repair_clock_nets
}
set_propagated_clock [all_clocks]
# The tree's buffers are legalized before the arrivals are measured.
detailed_placement
estimate_parasitics -placement
report_port_arrivals $port_regs $reports/5_cts_port_arrivals_tree.txt
# Padding buffers go in beside their gates and are legalized at once. A
# second padding after the legalization added 1,387 to 1,710 buffers and
# moved the mean 50 to 90 ps later without narrowing the spread (run record
# "Third pass"), so the groups keep the spread that legalization leaves.
if {$::env(CLOCK_SPINE)} {
  foreach clock {clk cfg_clk} {
    balance_groups $clock $::env(CTS_PAD_BUFFERS)
  }
  detailed_placement
  estimate_parasitics -placement
  foreach clock {clk cfg_clk} {
    foreach corner {slow fast} {
      lassign [group_means $clock $corner] mean group_mean counts
      set values [dict values $group_mean]
      puts [format "legalized padding $clock %s: mean %.1f ps, group means %.1f to %.1f ps" $corner \
        [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
    }
  }
}

# SRAM clock pins back on the register tree
hang_srams $srams [lindex $buffers 0] $::env(SRAM_CLOCK_LEAD_PS) 80

# From here on the clock cells keep their places.
detailed_placement
estimate_parasitics -placement

# Scan chains reordered by the clock tree within windows
if {$::env(SCAN_WINDOW) > 0} {
  source flow/scan_restitch.tcl
  scan_restitch $::env(SCAN_WINDOW) $::env(SCAN_ORDER)
  estimate_parasitics -placement
}

report_clock_skew
report_clock_latency

# Constraints with the tree
# The port budgets count from the registers' mean arrival, which exists only
# now, so the SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slacks "after tree"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_port_arrivals $port_regs $reports/5_cts_port_arrivals_before.txt

# Setup repair
set cells_before [instance_count]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT) \
  -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"
estimate_parasitics -placement
report_slacks "after setup repair"

# Hold repair, in each mode's state of scan_en (load.tcl)
# The stage writes its database even where the repair runs out of buffers
# (RSZ-0060), and fails at its end.
set cells_setup [instance_count]
set hold_stopped [llength [set hold_error [repair_hold_by_mode]]]
set cells_hold [instance_count]
puts "cells $cells_before before repair, $cells_setup after setup repair, $cells_hold after hold repair"
puts "hold buffers added [expr {$cells_hold - $cells_setup}]"

# Legalization of the repair cells around the standing tree
legalize_around_clock
check_placement -verbose
estimate_parasitics -placement
global_connect

write_db $flow_dir/5_cts.odb
write_sdc -no_timestamp $flow_dir/5_cts.sdc

# Reports
# report_clock_skew crashed in Path::minMax once the SDC had been read again
# with reference pins, so the tree is judged here from the registers' own
# latencies.
report_slacks "final"
report_design_area
puts "cells without taps [instance_count]"
report_port_arrivals $port_regs $reports/5_cts_port_arrivals.txt
if {[sta::is_path_group_name window_read]} {
  foreach corner {slow fast} {
    puts "window_read $corner"
    report_checks -path_delay max -path_group window_read -scenes $corner -format slack_only
  }
  report_checks -path_delay max -path_group window_read -scenes slow -group_path_count 3 \
    -format full_clock_expanded > $reports/5_cts_window_read.txt
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/5_cts_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $reports/5_cts_hold.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.txt

if {$hold_stopped} {
  error "hold repair stopped: $hold_error"
}
