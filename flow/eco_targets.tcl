# Targeted ECO fixes for what the ECO's repairs cannot see
#
# The repairs of flow/eco.tcl time the routed nets on the extracted
# parasitics, but repair_design judges slew on its own estimates (it warns
# "no estimated parasitics" and falls back to wire load models), and the
# clock-leaf moves of flow/clock_leaves.tcl judge distance, not slew. Two
# misses of the seventh pass's sign-off came through that way (run record
# "Seventh pass: two ECO rounds to a clean route"): a scan flop's QN net at
# 355.3 ps of slew at SS against 320, and six clock pins at up to 70.4 ps at
# TT against 60, all on leaves whose registers lie far apart.
#
# buffer_slew_nets reads the slew checks on the extracted parasitics against
# the library limit less a margin and puts a buffer beside the driver of
# each net that breaks it and whose driver the repair may not resize (a
# cell of fixed_patterns, the flow's don't-use list), driving all of the
# net's loads; the driver then sees only the buffer's input. A first trial
# on the second round's database also took two buffers of high-fanout nets
# (59 and 67 loads, under 320 ps), where a buffer beside the driver only
# adds a stage; those are left to the report unless split_um is above 0.
# Then the loads of such a net whose driver the repair may resize are
# parted by halving the longer side into groups at most split_um
# across and of at most 32 pins, and a buffer at each group's centre, fed
# from the net, drives that group. The twelfth pass's sign-off found four
# clock-gate SE pins at up to 347.0 ps at FF on such a net (a scan-enable
# net of 72 loads, with a BUFx24 driver 70 um from those four), which the
# estimate-based repair_design had taken for repaired (run record "Twelfth
# pass: outline at 52% and the scan restitch's tail"). split_slow_clock_leaves
# reads the slew of
# every register clock pin at a chosen corner and splits each leaf whose
# worst pin breaks a limit into groups along the leaf's longer side, each at
# most span_um long; the driver moves to the first group and a buffer of the
# same cell, fed from the same net, drives each other group, so every
# register keeps the same number of buffers between it and the root. Both
# return the cells that they add or move; the caller legalizes them and
# routes their nets again.

# The timer's objects of a database pin and net, by their names
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "sta_pin: the timer has no pin $name"
  }
  return $pin
}

proc sta_net {net} {
  set found [sta::find_net [$net getName]]
  if {$found eq "NULL" || $found eq ""} {
    error "sta_net: the timer has no net [$net getName]"
  }
  return $found
}

# Lines of a report_check_types slew section: "Pin Limit Slew Slack (VIOLATED)"
proc slew_violator_pins {text} {
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*" $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
      continue
    }
    error "buffer_slew_nets: unparsed line of the slew report: $line"
  }
  return $pins
}

proc buffer_slew_nets {margin_pct cell fixed_patterns {split_um 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [sta::max_slew_check_limit]
  if {$limit <= 0} {
    error "buffer_slew_nets: no slew limit in the libraries"
  }
  set target [expr {$limit * (1.0 - $margin_pct / 100.0)}]
  # The design-wide limit is tightened for the report and set back to the
  # libraries' own value after it.
  set_max_transition $target [current_design]
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set_max_transition $limit [current_design]
  set nets {}
  foreach pin [slew_violator_pins $text] {
    set sta_pin [sta::find_pin $pin]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
      error "buffer_slew_nets: the timer has no pin $pin"
    }
    set iterm [sta::sta_to_db_pin $sta_pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      puts "slew buffer: $pin is not a cell pin, left to the report"
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict set nets [$net getName] $net
  }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "buffer_slew_nets: no cell $cell"
  }
  set added {}
  set count 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "slew buffer: net $name has no cell driver, left to the report"
      continue
    }
    if {[llength [$net getBTerms]]} {
      puts "slew buffer: net $name reaches a port, left to the report"
      continue
    }
    # A buffer beside the driver helps where the driver is weak for its
    # load and may not be resized (the scan flops); beside a buffer of a
    # high-fanout net it would only add a stage.
    set driver_master [[[$driver getInst] getMaster] getName]
    set fixed 0
    foreach pattern $fixed_patterns {
      if {[string match $pattern $driver_master]} {
        set fixed 1
      }
    }
    if {!$fixed} {
      if {$split_um > 0} {
        lappend added {*}[split_slow_net $net $driver $master $split_um]
      } else {
        puts "slew buffer: net $name is driven by $driver_master, which the repair may resize, left to the report"
      }
      continue
    }
    lassign [$driver getAvgXY] found x y
    if {!$found} {
      set box [[$driver getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set buffer_name "eco_slew_buffer_$count"
    while {[$block findInst $buffer_name] ne "NULL" || [$block findNet ${buffer_name}_net] ne "NULL"} {
      incr count
      set buffer_name "eco_slew_buffer_$count"
    }
    incr count
    # The buffer takes every load of the net; the driver keeps the net and
    # drives only the buffer's input.
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lappend loads $iterm
      }
    }
    set out_net [odb::dbNet_create $block ${buffer_name}_net]
    set inst [odb::dbInst_create $block $master $buffer_name]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out_net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $out_net
      }
    }
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend added $inst
    puts [format "slew buffer: %s (%s) beside %s/%s at (%.1f, %.1f), %d loads" $buffer_name $cell \
      [[$driver getInst] getName] [[$driver getMTerm] getName] [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] [llength $loads]]
  }
  puts [format "slew buffers: %d nets over %.0f ps, %d buffers" [dict size $nets] $target [llength $added]]
  return $added
}

# Place of a database pin (its access point, else its cell's centre)
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Groups of {iterm x y} items, parted at the middle of the longer side until
# each is at most span (database units) across and holds at most max_pins
proc bisect_loads {items span max_pins} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {([llength $items] <= $max_pins && max($width, $height) <= $span) || [llength $items] < 2} {
    return [list $items]
  }
  # The cut is at the middle of the longer side, so that a far branch keeps
  # its loads together; at the median where every load lies on one side.
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set low [lindex $sorted 0 $index]
  set high [lindex $sorted end $index]
  set middle [expr {($low + $high) / 2.0}]
  set half 0
  while {$half < [llength $sorted] && [lindex $sorted $half $index] <= $middle} {
    incr half
  }
  if {$half == 0 || $half == [llength $sorted]} {
    set half [expr {[llength $sorted] / 2}]
  }
  return [concat [bisect_loads [lrange $sorted 0 [expr {$half - 1}]] $span $max_pins] \
    [bisect_loads [lrange $sorted $half end] $span $max_pins]]
}

# A buffer of master at the centre of each group of the net's loads, fed
# from the net; returns the buffers
proc split_slow_net {net driver master split_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set items {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend items [list $iterm {*}[iterm_xy $iterm]]
    }
  }
  if {![llength $items]} {
    error "split_slow_net: net [$net getName] has no loads"
  }
  set groups [bisect_loads $items [expr {round($split_um * $dbu)}] 32]
  set added {}
  set count 0
  foreach group $groups {
    set buffer_name "eco_slew_split_$count"
    while {[$block findInst $buffer_name] ne "NULL" || [$block findNet ${buffer_name}_net] ne "NULL"} {
      incr count
      set buffer_name "eco_slew_split_$count"
    }
    incr count
    set sx 0
    set sy 0
    foreach item $group {
      incr sx [lindex $item 1]
      incr sy [lindex $item 2]
    }
    set x [expr {$sx / [llength $group]}]
    set y [expr {$sy / [llength $group]}]
    set out_net [odb::dbNet_create $block ${buffer_name}_net]
    set inst [odb::dbInst_create $block $master $buffer_name]
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $out_net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $out_net
      }
    }
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend added $inst
    puts [format "slew split: %s (%s) on %s at (%.1f, %.1f), %d loads" $buffer_name [$master getName] \
      [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $group]]
  }
  return $added
}

# Worst slew of a pin at one scene, from report_slews ("pin ^ a:b v c:d")
proc pin_slew_at {pin scene} {
  utl::redirectStringBegin
  report_slews -scenes $scene $pin
  set text [string trim [utl::redirectStringEnd]]
  if {![regexp {\^\s+[-0-9.]+:([-0-9.]+)\s+v\s+[-0-9.]+:([-0-9.]+)$} $text -> rise fall]} {
    error "pin_slew_at: unparsed slew report for [get_full_name $pin]: $text"
  }
  return [expr {max($rise, $fall)}]
}

proc split_slow_clock_leaves {scene limit_ps span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$span_um * $dbu}]
  set changed {}
  set splits 0
  set leaves 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    set driver_master [$driver_inst getMaster]
    if {![string match BUF* [$driver_master getName]]} {
      continue
    }
    set sinks {}
    set leaf 1
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match clkload* [$inst getName]]} {
        continue
      }
      if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        set leaf 0
        break
      }
      set pin [sta_pin $iterm]
      # The largest slew over all scenes bounds the one at the chosen scene.
      if {[get_property $pin slew_max] > $limit_ps} {
        set slew [pin_slew_at $pin $scene]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend sinks [list $iterm $x $y]
    }
    if {!$leaf || [llength $sinks] < 2 || $worst <= $limit_ps} {
      continue
    }
    incr leaves
    # Groups along the longer side of the leaf, each at most span_um long
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set groups {}
    set group {}
    set start 0
    foreach sink [lsort -integer -index $axis $sinks] {
      set at [lindex $sink $axis]
      if {[llength $group] && $at - $start > $span} {
        lappend groups $group
        set group {}
      }
      if {![llength $group]} {
        set start $at
      }
      lappend group $sink
    }
    lappend groups $group
    puts [format "clock leaf %s: %.1f ps at %s (%s), %d registers in %d groups" [$net getName] $worst \
      $worst_pin $scene [llength $sinks] [llength $groups]]
    if {[llength $groups] < 2} {
      continue
    }
    set input ""
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      error "split_slow_clock_leaves: [$driver_inst getName] has no connected input"
    }
    set index 0
    foreach group $groups {
      set gx [median_of [lmap sink $group {lindex $sink 1}]]
      set gy [median_of [lmap sink $group {lindex $sink 2}]]
      if {$index == 0} {
        set inst $driver_inst
      } else {
        set name "clkleaf_part_$splits"
        while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
          incr splits
          set name "clkleaf_part_$splits"
        }
        incr splits
        set inst [odb::dbInst_create $block $driver_master $name]
        set leaf_net [odb::dbNet_create $block ${name}_net]
        $leaf_net setSigType CLOCK
        [$inst findITerm [[$input getMTerm] getName]] connect [$input getNet]
        [$inst findITerm [[$driver getMTerm] getName]] connect $leaf_net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $leaf_net
        }
      }
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$gx - [$driver_master getWidth] / 2}] [expr {$gy - [$driver_master getHeight] / 2}]
      lappend changed $inst
      puts [format "  %s: %d registers at (%.1f, %.1f)" [$inst getName] [llength $group] \
        [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}]]
      incr index
    }
  }
  puts "clock leaves over $limit_ps ps at $scene: $leaves split, $splits buffers added"
  return $changed
}
