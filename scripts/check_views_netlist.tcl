# Hand-off netlist of demod_slice with the kit's LEF and Liberty and the written SDC of one mode (CHECK_MODE)

proc fail {message} {
  puts "check_views_netlist: FAIL, $message"
  exit 1
}

foreach name {CHECK_MODE VIEWS_DIR LEF_FILES SS_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set views $::env(VIEWS_DIR)
set mode $::env(CHECK_MODE)
foreach file [concat $::env(LEF_FILES) $::env(SS_LIB_FILES) $views/demod_slice.v $views/demod_slice_$mode.sdc] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "no $file"
  }
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(SS_LIB_FILES) {
  read_liberty $lib
}
read_verilog $views/demod_slice.v
link_design demod_slice

# Every instance has a LEF master and a Liberty cell
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set unknown {}
dict for {master count} $masters {
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    lappend unknown "$master ($count)"
  }
}
set instances [llength [[ord::get_db_block] getInsts]]
if {[llength $unknown]} {
  fail "[llength $unknown] masters without a Liberty cell: [lrange $unknown 0 4]"
}
puts "check_views_netlist: $instances instances of [dict size $masters] masters, each with LEF and Liberty"

puts "check_views_netlist: reading $views/demod_slice_$mode.sdc"
read_sdc $views/demod_slice_$mode.sdc
puts "check_views_netlist: SDC read"
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -generated_clocks -loops
puts "check_views_netlist: checks done"
