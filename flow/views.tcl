# Hand-off views of the routed block, one part per session: VIEW = physical, func, shift, slow or fast
set flow_dir $::env(FLOW_DIR)
set views $::env(VIEWS_DIR)
set view $::env(VIEW)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl

proc written {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "views: the $::view part wrote no $file"
  }
  puts "views: $file, [file size $file] bytes"
}

# Each corner's view is written with only that corner's Liberty loaded, since
# with both loaded the fast view takes the slow clock-to-output delays.
if {$view ni {physical func shift slow fast}} {
  error "views: unknown part $view"
}
if {$view eq "fast"} {
  set libraries $::env(FF_LIB_FILES)
} else {
  set libraries $::env(SS_LIB_FILES)
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $flow_dir/8_final.odb
source $platform/setRC.tcl

if {$view eq "physical"} {
  # Netlist without taps, filler and decaps
  # write_verilog takes master names here: the cells have no Liberty, so a
  # get_lib_cells pattern finds none and leaves them all in.
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  if {![llength $physical_only]} {
    error "views: no tap, filler or decap masters found"
  }
  write_verilog -remove_cells $physical_only $views/demod_slice.v
  written $views/demod_slice.v

  # Abstract and parasitics
  write_abstract_lef -bloat_occupied_layers $views/demod_slice.lef
  written $views/demod_slice.lef

  # The kit has one RC corner, so both timing corners read this SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/demod_slice.spef
  written $views/demod_slice.spef
  exit
}

# Constraints of one mode, with the port budgets resolved against this tree
if {![file exists $views/demod_slice.spef] || [file size $views/demod_slice.spef] == 0} {
  error "views: no $views/demod_slice.spef, which the physical part writes"
}
read_spef $views/demod_slice.spef
set ::clock_tree_built 1
if {$view in {func shift}} {
  read_sdc constraints/demod_slice_$view.sdc
  write_sdc -no_timestamp $views/demod_slice_$view.sdc
  written $views/demod_slice_$view.sdc
  exit
}

# Liberty of the functional mode at one corner
# The SDC's switch (::timing_view) leaves out its driving cells and output
# loads, which the model would otherwise count into its arcs.
set ::timing_view 1
read_sdc constraints/demod_slice_func.sdc
write_timing_model -library_name demod_slice_$view $views/demod_slice_$view.lib
written $views/demod_slice_$view.lib
