# Liberty at the slow corner and parasitic estimates for every OpenROAD stage
set flow_dir $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl

foreach lib $::env(SS_LIB_FILES) {
  read_liberty $lib
}

proc load_stage {odb {with_sdc 1}} {
  read_db $odb
  if {$with_sdc} {
    read_sdc $::env(FLOW_SDC_FILE)
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  # M8 and M9 carry supply only, and the drop analysis stops without their resistance.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

  # Legalization leaves DPL_PAD_SITES free sites east of every cell, so that
  # neighbours' pins on M1 and their M2 access keep apart.
  if {[info exists ::env(DPL_PAD_SITES)] && $::env(DPL_PAD_SITES) > 0} {
    set_placement_padding -global -right $::env(DPL_PAD_SITES)
  }

  # Signals stay on M1 to M7, and M8 and M9 carry supply only.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

set dont_use_cells {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_cells {*}[get_lib_cells -quiet */$pattern]
}
