# Hand-off views of the routed block, one part per session: VIEW = physical, func, shift, slow or fast
set flow_dir $::env(FLOW_DIR)
set views $::env(VIEWS_DIR)
set view $::env(VIEW)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl

# Each corner's view is written with only that corner's Liberty loaded, since
# with both loaded the fast view takes the slow clock-to-output delays.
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
  # Netlist, abstract, parasitics and constraints by mode
  write_verilog -remove_cells [get_lib_cells -quiet {*/TAPCELL* */FILLER* */DECAP*}] $views/demod_slice.v
  write_abstract_lef -bloat_occupied_layers $views/demod_slice.lef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/demod_slice.spef
  # write_spef only warns where nothing was extracted.
  if {![file exists $views/demod_slice.spef] || [file size $views/demod_slice.spef] == 0} {
    error "views: no SPEF written; is the database routed?"
  }
  exit
}

# Constraints of one mode, with the port budgets resolved against this tree
read_spef $views/demod_slice.spef
set ::clock_tree_built 1
if {$view in {func shift}} {
  read_sdc constraints/demod_slice_$view.sdc
  write_sdc -no_timestamp $views/demod_slice_$view.sdc
  exit
}

# Liberty of the functional mode at one corner
set ::timing_view 1
read_sdc constraints/demod_slice_func.sdc
write_timing_model -library_name demod_slice_$view $views/demod_slice_$view.lib
