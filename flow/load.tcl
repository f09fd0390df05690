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

# Hold repair in each mode's state of scan_en
# Shift hops (QN to SI of the next flop) are timed with scan_en at 1 and the
# functional paths with 0, so each repair guards the setup of the paths that
# its own mode times, the clock gates' enable checks among them. Repairing
# everything with scan_en free once put a hold buffer on llr_ready that cost
# the gate enable it feeds 150 ps of setup (third pass).
# The paths into SE pins and the gates' test enables get a last pass of their
# own with scan_en free. Only shift mode times them, at 10 ns, where the
# enable tree has several ns to spare, so their setup at the functional period
# is set aside for this pass and the hold buffers are not held back by it.
# The kit's hold buffers (HB*) fall under the don't-use pattern *xp* and are
# freed for this step alone. Returns the messages of repairs that stopped
# (RSZ-0060 when the buffer limit is reached).
proc repair_hold_by_mode {} {
  set stopped {}
  unset_dont_use [get_lib_cells */HB*]
  foreach value {1 0 free} {
    if {$value eq "free"} {
      unset_case_analysis [get_ports scan_en]
      set_false_path -setup -from [get_ports scan_en]
    } else {
      set_case_analysis $value [get_ports scan_en]
    }
    if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(HOLD_SETUP_GUARD_PS) \
                  -max_buffer_percent $::env(HOLD_BUFFER_PCT)} hold_error]} {
      puts "hold repair with scan_en $value stopped: $hold_error"
      lappend stopped "scan_en $value: $hold_error"
    }
  }
  unset_path_exceptions -setup -from [get_ports scan_en]
  set_dont_use [get_lib_cells */HB*]
  set_case_analysis 0 [get_ports scan_en]
  return $stopped
}

set dont_use_cells {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_cells {*}[get_lib_cells -quiet */$pattern]
}
