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

# Clock tree cells: buffers and pads of the tree, SRAM clock buffers and
# clock gates, by the names that the tree builder and flow/clock_spine.tcl give
proc is_clock_cell {inst} {
  set name [$inst getName]
  return [expr {[string match clkbuf* $name] || [string match clock_* $name] || [string match sram_clock* $name]
                || [string match ICG* [[$inst getMaster] getName]]}]
}

# Legalization that leaves the clock tree where it stands
# Once the tree has been legalized and measured, later legalization moves
# only the other cells; a clock buffer pushed aside by new repair cells would
# drive a longer wire and shift every arrival behind it.
proc legalize_around_clock {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [is_clock_cell $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "legalized around [llength $locked] clock cells"
}

set dont_use_cells {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_cells {*}[get_lib_cells -quiet */$pattern]
}
