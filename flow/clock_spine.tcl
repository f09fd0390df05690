# Spine of clk along the strip, one tap per logic column, and the SRAM clocks

# Logic columns west to east, as {left right} in DBU between the SRAMs
proc logic_columns {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set edges [list [$core xMin]]
  foreach sram [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }]] {
    lappend edges {*}$sram
  }
  lappend edges [$core xMax]
  set columns {}
  foreach {left right} $edges {
    lappend columns [list $left $right]
  }
  return $columns
}

proc column_of {x columns} {
  set index 0
  foreach column [lrange $columns 0 end-1] next [lrange $columns 1 end] {
    if {2 * $x < [lindex $column 1] + [lindex $next 0]} {
      return $index
    }
    incr index
  }
  return $index
}

proc place_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A clock net is named after the buffer that drives it, with _net added: a
# net that shares its instance's name makes the parasitics reader take the
# net's nodes for the instance's pins (979 coupling capacitances were lost
# from the SPEF of the third pass's routed database).
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

# Spine
# The root stands at mid-height in C2 under the clk pin. Repeaters at the
# inner edges of C1 and C3 carry the spine west and east, and each column's
# tap hangs on the spine where it passes the column's centre. Every tap sits
# behind the same number of spine buffers once padded, so the near taps get
# padding buffers, which are sized later against the measured arrivals.
proc build_spine {master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set columns [logic_columns]
  if {[llength $columns] != 5} {
    error "spine: expected five logic columns, found [llength $columns]"
  }
  set core [$block getCoreArea]
  set mid [expr {([$core yMin] + [$core yMax]) / 2}]
  set inset [expr {4 * $dbu}]
  set centres [lmap column $columns {expr {([lindex $column 0] + [lindex $column 1]) / 2}}]
  lassign $columns c0 c1 c2 c3 c4

  # Sinks of clk by column
  set port_net [$block findNet clk]
  set sinks [lrepeat 5 {}]
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set column [column_of $x $columns]
    lset sinks $column [concat [lindex $sinks $column] [list $iterm]]
  }

  # Root and repeaters
  # A column without clk registers gets no tap, and the outer repeater that
  # would feed it is left out.
  set root [place_clock_buffer clock_spine_root $master [lindex $centres 2] $mid]
  set root_net [clock_net clock_spine_root]
  [$root findITerm Y] connect $root_net
  set feeds [list "" "" $root_net "" ""]
  foreach {side column x} [list west 1 [expr {[lindex $c1 1] - $inset}] west 0 [expr {[lindex $c1 0] + $inset}] \
                                east 3 [expr {[lindex $c3 0] + $inset}] east 4 [expr {[lindex $c3 1] - $inset}]] {
    if {![llength [lindex $sinks $column]]} {
      continue
    }
    set input [expr {$column == 1 || $column == 3 ? $root_net : [lindex $feeds [expr {$column == 0 ? 1 : 3}]]}]
    set level [expr {$column == 1 || $column == 3 ? 1 : 2}]
    set repeater [place_clock_buffer clock_spine_${side}_$level $master $x $mid]
    set output [clock_net clock_spine_${side}_$level]
    [$repeater findITerm A] connect $input
    [$repeater findITerm Y] connect $output
    lset feeds $column $output
  }

  # Taps
  # C2 hangs on the root, C1 and C3 on the first repeaters, C0 and C4 on the
  # second, so C2 takes two padding buffers and C1 and C3 one each.
  set padding {0 1 2 1 0}
  set taps {}
  foreach column {0 1 2 3 4} {
    if {![llength [lindex $sinks $column]]} {
      puts "spine: C$column has no clk registers and no tap"
      continue
    }
    set x [lindex $centres $column]
    set feed [lindex $feeds $column]
    for {set index 0} {$index < [lindex $padding $column]} {incr index} {
      set pad [place_clock_buffer clock_pad_c${column}_$index $master $x [expr {$mid - 2 * $dbu * ($index + 1)}]]
      set pad_net [clock_net clock_pad_c${column}_$index]
      [$pad findITerm A] connect $feed
      [$pad findITerm Y] connect $pad_net
      set feed $pad_net
    }
    set tap [place_clock_buffer clock_tap_c$column $master $x $mid]
    set tap_net [clock_net clock_tap_c$column]
    [$tap findITerm A] connect $feed
    [$tap findITerm Y] connect $tap_net
    foreach iterm [lindex $sinks $column] {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend taps $tap_net
    puts [format "spine tap C%d at x %.1f um, %d sinks, %d padding buffers" $column \
      [expr {double($x) / $dbu}] [llength [lindex $sinks $column]] [lindex $padding $column]]
  }
  [$root findITerm A] connect $port_net
  return $taps
}

# Arrival of a pin's rising edge at one corner, midway between early and late
proc rise_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $key 1] eq $corner && [lindex $key 2] eq "rise"} {
        lappend times $time
      }
    }
  }
  if {![llength $times]} {
    error "no clock arrival at $pin"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Mean clk arrival of each column's registers at one corner, clock gates and
# SRAMs left out
proc column_means {corner} {
  set block [ord::get_db_block]
  set columns [logic_columns]
  lassign [::clock_arrival::measure clk] name pins means
  set sums [lrepeat 5 0.0]
  set counts [lrepeat 5 0]
  dict for {pin corners} $pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    set column [column_of $x $columns]
    lset sums $column [expr {[lindex $sums $column] + [dict get $corners $corner]}]
    lset counts $column [expr {[lindex $counts $column] + 1}]
  }
  return [list [dict get $means $corner] [lmap sum $sums count $counts {expr {$count ? $sum / $count : 0.0}}] $counts]
}

# Nets behind the clock gates of the given tap nets
proc gated_nets {taps} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $taps {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]] && [$iterm getIoType] eq "INPUT"} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend nets [$output getName]
        }
      }
    }
  }
  return $nets
}

# Padding
# The builder balances each net that it is given on its own, so a clock gate's
# registers arrive later than the free registers of the same tap by the gate
# and its own tree. Every group (the registers behind one gate, or the free
# registers of one tap) is brought to the latest group's mean arrival by delay
# buffers ahead of its entry pin: the gate's clock pin, or the input of the
# tap's register tree. The slow corner decides.
proc group_entry {register_pin} {
  set inst [sta::sta_to_db_inst [$register_pin instance]]
  set net [[$inst findITerm CLK] getNet]
  set entry ""
  while {$net ne "NULL" && ![string match clock_tap_* [$net getName]] && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set entry [$gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      return $entry
    }
    set net [$entry getNet]
  }
  return $entry
}

proc group_means {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set sums {}
  set counts {}
  dict for {pin corners} $pins {
    set entry [group_entry $pin]
    if {$entry eq ""} {
      continue
    }
    set key [[$entry getInst] getName]/[[$entry getMTerm] getName]
    dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + [dict get $corners $corner]}]
    dict incr counts $key
  }
  return [list [dict get $means $corner] [dict map {key sum} $sums {expr {$sum / [dict get $counts $key]}}] $counts]
}

proc pad_entry {key master index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [split $key /] inst_name pin_name
  set inst [$block findInst $inst_name]
  set entry [$inst findITerm $pin_name]
  set feed [$entry getNet]
  lassign [$inst getLocation] x y
  set name clock_pad_[regsub -all {[^A-Za-z0-9]} $inst_name _]_$index
  set pad [place_clock_buffer $name $master [expr {$x - $dbu * ($index + 1)}] $y]
  set net [clock_net $name]
  $entry disconnect
  [$pad findITerm A] connect $feed
  [$pad findITerm Y] connect $net
  $entry connect $net
  return $pad
}

proc balance_groups {clock pad_masters {rounds 8} {tolerance_ps 8.0}} {
  set block [ord::get_db_block]
  set delays {}
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    lassign [group_means $clock slow] mean group_mean counts
    set values [dict values $group_mean]
    set latest [tcl::mathfunc::max {*}$values]
    puts [format "padding $clock round %d: %d groups, mean %.1f ps, group means %.1f to %.1f ps" $round \
      [dict size $group_mean] [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$values] * 1e12}] \
      [expr {$latest * 1e12}]]
    set added 0
    dict for {key value} $group_mean {
      # A pad never overshoots: the delays are measured on one pad, and
      # others drive other wires, so a pad allowed to overshoot by the
      # tolerance made new latest groups in every round, and the mean rose
      # by 10 to 60 ps a round (run record "Third pass").
      set short [expr {($latest - $value) * 1e12}]
      if {$short < $tolerance_ps || ([dict size $delays] && $short < [tcl::mathfunc::min {*}[dict values $delays]])} {
        continue
      }
      # The pad size whose delay, measured once, comes nearest the shortfall
      if {![dict size $delays]} {
        set pad [pad_entry $key [lindex $pad_masters 0] 0]
        foreach master $pad_masters {
          replace_cell $pad $master
          estimate_parasitics -placement
          dict set delays $master [expr {([rise_arrival [$pad getName]/Y slow] - [rise_arrival [$pad getName]/A slow]) * 1e12}]
        }
        puts "padding delays (ps): [dict map {master delay} $delays {format %.1f $delay}]"
      } else {
        set index 0
        while {[$block findInst clock_pad_[regsub -all {[^A-Za-z0-9]} [lindex [split $key /] 0] _]_$index] ne "NULL"} {
          incr index
        }
        set pad [pad_entry $key [lindex $pad_masters 0] $index]
      }
      set best ""
      dict for {master delay} $delays {
        if {$delay <= $short && ($best eq "" || $delay > [dict get $delays $best])} {
          set best $master
        }
      }
      if {$best eq ""} {
        set best [lindex $pad_masters 0]
      }
      replace_cell $pad $best
      incr added
    }
    puts "padding $clock round $round: $added buffers added"
    if {!$added} {
      break
    }
  }
  estimate_parasitics -placement
  foreach corner {slow fast} {
    lassign [group_means $clock $corner] mean group_mean counts
    set values [dict values $group_mean]
    puts [format "padding $clock %s: mean %.1f ps, group means %.1f to %.1f ps" $corner [expr {$mean * 1e12}] \
      [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
  }
}

proc replace_cell {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# SRAM clocks
# Each SRAM takes its clock from a buffer of its own, fed from the
# ungated tree of the column that its pins face. The feed is the net whose
# arrival gives the SRAM its clock ahead of the registers' mean by the lead,
# because every SRAM input needs 50 ps of hold while its outputs leave 218 ps
# after the edge. The lead is set at the fast corner, where hold binds: a
# feed chosen at the slow corner came out 43 to 50 ps ahead there but only
# 2 ps behind to 19 ps ahead at the fast corner.
proc hang_srams {srams master lead_ps reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set columns [logic_columns]
  lassign [::clock_arrival::measure clk] name pins means
  set target [expr {[dict get $means fast] * 1e12 - $lead_ps}]
  set cell [[ord::get_db] findMaster $master]
  set index 0
  foreach name $srams {
    set sram [$block findInst $name]
    set pin_box [[$sram findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set sram_box [$sram getBBox]
    set faces_east [expr {2 * $pin_x > [$sram_box xMin] + [$sram_box xMax]}]

    # Candidate feeds: nets of the free tree, driven from the pin side
    set best ""
    set best_error 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match sram_clock_* [$inst getName]]
          || [clock_source [$inst findITerm A]] ne "clk"} {
        continue
      }
      lassign [$inst getLocation] x y
      if {($faces_east && $x < $pin_x) || (!$faces_east && $x > $pin_x)} {
        continue
      }
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      if {$distance > $reach_um} {
        continue
      }
      # The new buffer, driving the wire to the SRAM, adds about 25 ps and
      # 0.6 ps per um at the slow corner (measured on the first trees); the
      # fast corner's cells take about 0.55 of the slow corner's delays.
      set arrival [expr {[rise_arrival [$inst getName]/Y fast] * 1e12 + 0.55 * (25.0 + 0.6 * $distance)}]
      set error [expr {abs($arrival - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
        set best_distance $distance
        set best_location [list $x $y]
      }
    }
    if {$best eq ""} {
      error "no free clock net within $reach_um um of the clock pin of $name"
    }
    set buffer [odb::dbInst_create $block $cell "sram_clock_buffer_$index"]
    set net [clock_net "sram_clock_$index"]
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    [$sram findITerm clk] connect $net
    # The buffer stands beside the feed's driver and drives the long wire
    # itself, so that the feed's own registers see no extra load.
    $buffer setLocation {*}$best_location
    $buffer setPlacementStatus PLACED
    puts [format "sram clock %s from %s, %.1f um away" $name [$best getName] $best_distance]
    incr index
  }
  estimate_parasitics -placement
  foreach name $srams {
    foreach corner {slow fast} {
      lassign [::clock_arrival::measure clk] clock pins means
      puts [format "sram clock %s %s arrival %.1f ps, registers' mean %.1f ps" $name $corner \
        [expr {[rise_arrival $name/clk $corner] * 1e12}] [expr {[dict get $means $corner] * 1e12}]]
    }
  }
}
