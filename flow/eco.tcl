# Timing repair on the routed database with extracted parasitics, as an ECO
#
# The routed wires are extracted and read for both corners, setup and then
# hold are repaired, and only the new and resized cells are legalized (the
# rest are locked meanwhile). The wires of every net that such a cell touches
# are destroyed, and the global and detailed routers route those nets again.
# Leaf clock buffers far from their registers are moved first
# (CLOCK_LEAF_UM, 0 to leave them), and gate groups that capture setup
# misses get a later clock (ECO_SKEW_MARGIN_PS, 0 to leave them). Leaves
# whose clock pins break a slew at TT are split, and nets that break the
# slew limit on the extracted parasitics get a buffer (flow/eco_targets.tcl).
# With ECO_REPAIR=0 and no such buffer, the routed database passes on
# unchanged.

# Corners; the typical one only where clock leaves are split by their slew
# at TT (ECO_LEAF_SLEW_PS), the corner of sign-off's clock slew limit
set slow_libs $::env(SS_LIB_FILES)
set fast_libs $::env(FF_LIB_FILES)
set ::env(SS_LIB_FILES) {}
set eco_corners {slow fast}
if {$::env(ECO_LEAF_SLEW_PS) > 0} {
  lappend eco_corners typical
}
define_corners {*}$eco_corners
source flow/load.tcl
source flow/route_retry.tcl
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
if {"typical" in $eco_corners} {
  foreach lib $slow_libs {
    read_liberty -corner typical [string map {_SS_ _TT_} $lib]
  }
}
set dont_use_cells {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_cells {*}[get_lib_cells -quiet */$pattern]
}

set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
load_stage $flow_dir/$eco_in.odb 0
set_dont_use $dont_use_cells
set reports $flow_dir/reports
file delete {*}[glob -nocomplain $reports/${eco_out}_drc.rpt*]
set block [ord::get_db_block]

# Parasitics of the routed wires, extracted in a session of their own
# (flow/extract.tcl, which keeps the router's patches out of harm's way), read
# for each corner
foreach corner $eco_corners {
  read_spef -corner $corner $flow_dir/$eco_in.spef
}

# The port budgets count from the registers' mean arrival, so the SDC is read
# once the parasitics give the tree its latencies.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

proc report_eco_slacks {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %-4s setup WNS %8s TNS %10s hold WNS %8s" $label $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1]]
  }
}
report_eco_slacks "routed"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end

# The tree builder's rules (CTS_NDR_*, double spacing) come off its nets,
# the spine keeping its own. A router started on the routed database judged
# the existing shapes of 1,380 such nets and their cells' pins against the
# doubled spacing and left about 2,900 spacings to the rails that no pass
# mended; sign-off holds those nets to the LEF's spacing.
set tree_rules 0
if {$::env(ECO_DROP_TREE_RULES) && ($::env(ECO_REPAIR) || $::env(CLOCK_LEAF_UM) > 0)} {
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
      $net setNonDefaultRule NULL
      incr tree_rules
    }
  }
}
puts "eco: tree builder's rule taken off $tree_rules nets"

# The global router records every edit from here on, so that it can route
# the changed nets again; the repairs crashed (signal 11) without it. Its end
# also takes the wires off every net of a cell that changed its master, a Vt
# swap of the same outline among them (217 nets were left open in the fifth
# pass when those were spared), so every such net is routed again.
global_route -start_incremental

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# Leaf clock buffers that stand far from their registers move to them, and
# registers on the far side of an SRAM get a buffer of their own
# (flow/clock_leaves.tcl). The repairs below still see the routed parasitics
# of those nets, from before the move.
set leaf_cells {}
if {$::env(CLOCK_LEAF_UM) > 0} {
  source flow/clock_leaves.tcl
  set leaf_cells [relocate_clock_leaves $::env(CLOCK_LEAF_UM) $::env(CLOCK_SPLIT_UM)]
  report_eco_slacks "after the leaf moves"
}
# Leaves whose register clock pins break ECO_LEAF_SLEW_PS at TT are split
# into groups at most ECO_LEAF_SPAN_UM long (flow/eco_targets.tcl).
if {$::env(ECO_LEAF_SLEW_PS) > 0} {
  source flow/clock_leaves.tcl
  source flow/eco_targets.tcl
  lappend leaf_cells {*}[split_slow_clock_leaves typical $::env(ECO_LEAF_SLEW_PS) $::env(ECO_LEAF_SPAN_UM)]
  report_eco_slacks "after the leaf splits"
}

# Slew and capacitance are repaired with scan_en free, so that its own net
# is judged too. Setup misses into clock-gate groups are met first by a
# later clock for the group (flow/useful_skew.tcl), and the rest by sizing,
# buffering and Vt swaps. Pin swaps, gate cloning and buffer removal are
# left out, since they change a routed net's pins without changing a cell's
# master. Hold is repaired in each mode's state of scan_en (shift hops with
# 1, functional paths with 0), and then on the paths into SE pins with
# scan_en free (flow/load.tcl).
if {$::env(ECO_REPAIR)} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT)
  # repair_design judges slew on its own estimates, so the nets that still
  # break the limit less the margin on the extracted parasitics get a buffer
  # beside their driver (ECO_SLEW_BUFFER, none to leave them; the slews of
  # those nets read here stay those of the old wires until the router). With
  # ECO_SLEW_SPLIT_UM above 0, such a net whose driver the repair may resize
  # has its loads parted into groups, each behind a buffer of its own.
  if {$::env(ECO_SLEW_BUFFER) ne "none"} {
    source flow/eco_targets.tcl
    buffer_slew_nets $::env(ECO_SLEW_MARGIN_PCT) $::env(ECO_SLEW_BUFFER) $::env(DONT_USE_CELLS) \
      $::env(ECO_SLEW_SPLIT_UM)
  }
  set_case_analysis 0 [get_ports scan_en]
  report_eco_slacks "after design repair"
  if {$::env(ECO_SKEW_MARGIN_PS) > 0} {
    source flow/clock_spine.tcl
    source flow/clock_report.tcl
    source flow/useful_skew.tcl
    set skew_pads [skew_late_groups $::env(ECO_SKEW_MARGIN_PS) $::env(CTS_PAD_BUFFERS)]
    puts "eco: [llength $skew_pads] delay cells ahead of clock gates"
    report_eco_slacks "after useful skew"
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT) \
    -sequence $::env(ECO_SETUP_MOVES) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  report_eco_slacks "after setup repair"
  repair_hold_by_mode
  report_eco_slacks "after hold repair"
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end
}

# Cells that the repair added or resized
set changed {}
set changed_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $master} {
    lappend changed $inst
    dict set changed_names $name 1
  }
}
foreach inst $leaf_cells {
  if {![dict exists $changed_names [$inst getName]]} {
    lappend changed $inst
    dict set changed_names [$inst getName] 1
  }
}
set removed 0
dict for {name master} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: [llength $changed] cells added, resized, swapped or moved, $removed removed"

if {[llength $changed] || $removed} {
  # Only the changed cells move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed lose their wires and are routed again.
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  # Nets that lost a removed buffer's pins are those with an open pin list
  # now; every signal net without a complete route is taken too.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets routed again"
}
# The repaired database is written first, for a look at a router's stop.
if {[llength $changed] || $removed} {
  global_route -end_incremental
  write_db $flow_dir/${eco_out}_repaired.odb
  detailed_route_retrying $reports/${eco_out}_drc.rpt $::env(ECO_DRT_ITERATION) $::env(ECO_DRT_RETRIES)
  global_connect
}

check_nets_routed

report_check_types -max_slew -max_capacitance -max_fanout
write_db $flow_dir/$eco_out.odb
