# Useful skew for setup misses into clock-gate groups
#
# The equalizer's third stage missed setup by up to 33.7 ps on the fifth
# pass's routed wires with every cell of its paths in SLVT, because its gate
# groups came out about 15 ps earlier than the group that launches into them
# and the two clock paths part at the spine. We delay such a group's clock by
# a pad cell ahead of its gate's clock pin (pad_entry of
# flow/clock_spine.tcl), by the shortfall plus the margin and never by more
# than the setup slack of the paths that the group launches. A miss at a
# gate's own enable pin counts for the group behind it. Registers on the
# free tree are left to the setup repair, unless ECO_SKEW_FREE is set: then
# each such register short of the margin gets a pad at its own clock pin.
# The hold repair that follows mends the paths into the group that the later
# clock breaks.

# The clock gate whose output clocks a register's clock pin (sta pin), or ""
# where the pin hangs on the free tree
proc gate_of_clock_pin {pin} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set inst [get_cells -of_objects $driver]
    set ref [get_property $inst ref_name]
    if {[string match ICG* $ref]} {
      return $inst
    }
    if {!([string match BUF* $ref] || [string match HB* $ref])} {
      return ""
    }
    set pin [get_pins -of_objects $inst -filter "direction==input"]
  }
  return ""
}

# Registers behind a clock gate (sta instance), through the buffers of its tree
proc registers_behind {gate} {
  set registers {}
  set pending [list [get_pins -of_objects $gate -filter "direction==output"]]
  while {[llength $pending]} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set inst [get_cells -of_objects $load]
      set ref [get_property $inst ref_name]
      if {[string match BUF* $ref] || [string match HB* $ref]} {
        lappend pending [get_pins -of_objects $inst -filter "direction==output"]
      } elseif {![string match ICG* $ref] && [get_pins -quiet -of_objects $inst -filter "name==CLK"] ne ""} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

proc worst_setup_slack {args} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow {*}$args] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

# Delay of each pad master at SS, the median over the pads of that master
# that the tree stage placed (clock_pad_*), in ps
proc pad_delays {masters} {
  set block [ord::get_db_block]
  set samples {}
  foreach inst [$block getInsts] {
    if {![string match clock_pad_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $masters $master] < 0 || ([dict exists $samples $master] && [llength [dict get $samples $master]] >= 25)} {
      continue
    }
    set name [$inst getName]
    if {[catch {expr {([rise_arrival $name/Y slow] - [rise_arrival $name/A slow]) * 1e12}} delay]} {
      continue
    }
    dict lappend samples $master $delay
  }
  set delays {}
  dict for {master values} $samples {
    set sorted [lsort -real $values]
    dict set delays $master [lindex $sorted [expr {[llength $sorted] / 2}]]
  }
  return $delays
}

proc skew_late_groups {margin_ps pad_masters {rounds 3}} {
  set block [ord::get_db_block]
  set delays [pad_delays $pad_masters]
  puts "useful skew: pad delays at SS (ps): [dict map {master delay} $delays {format %.1f $delay}]"
  if {![dict size $delays]} {
    error "useful skew: no pad of $pad_masters to measure"
  }
  set shortest [tcl::mathfunc::min {*}[dict values $delays]]
  # With ECO_SKEW_KEEP_PORTS, a group that holds a port register keeps its
  # clock, since the port budgets count from the mean arrival. In the seventh
  # pass's first ECO round, which ran without it, a pad ahead of an equalizer
  # gate took the chain end behind it (scan_out) to +54.1 ps.
  set port_cells {}
  if {$::env(ECO_SKEW_KEEP_PORTS)} {
    set port_cells [port_registers]
  }
  set free [expr {[info exists ::env(ECO_SKEW_FREE)] && $::env(ECO_SKEW_FREE)}]
  set pads {}
  for {set round 0} {$round < $rounds} {incr round} {
    # Worst slack into each gate group among the endpoints short of the margin
    set shortfall {}
    set gates {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $margin_ps] {
      set register [get_cells -of_objects [get_property $path endpoint]]
      if {[string match ICG* [get_property $register ref_name]]} {
        # A gate's enable check moves with the gate's own clock pin, and so
        # does the group behind it.
        set gate $register
      } else {
        set clock_pin [get_pins -quiet -of_objects $register -filter "name==CLK"]
        if {$clock_pin eq ""} {
          continue
        }
        set gate [gate_of_clock_pin $clock_pin]
      }
      if {$gate eq ""} {
        # With ECO_SKEW_FREE, a register on the free tree is a group of its
        # own and gets its pad at its clock pin.
        if {!$free || [string match ICG* [get_property $register ref_name]]} {
          continue
        }
        set gate $register
      }
      set key [get_full_name $gate]
      set slack [get_property $path slack]
      if {![dict exists $shortfall $key] || $slack < [dict get $shortfall $key]} {
        dict set shortfall $key $slack
        dict set gates $key $gate
      }
    }
    set added 0
    dict for {key slack} $shortfall {
      set gate [dict get $gates $key]
      set on_free_tree [expr {![string match ICG* [get_property $gate ref_name]]}]
      if {$on_free_tree} {
        set registers [list $gate]
      } else {
        set registers [registers_behind $gate]
      }
      set ports 0
      foreach register $registers {
        if {[dict exists $port_cells [[sta::sta_to_db_inst $register] getName]]} {
          incr ports
        }
      }
      if {$ports} {
        puts [format "useful skew: %s (%d registers) left: %d port registers behind it" $key [llength $registers] $ports]
        continue
      }
      set room [expr {[worst_setup_slack -from $registers] - $margin_ps}]
      set need [expr {$margin_ps - $slack}]
      # The smallest pad that covers the shortfall within the room, else the
      # largest within the room. A pad inserted ahead of a gate gave about
      # two thirds of its delay measured elsewhere, so the rounds add more.
      set best ""
      set cover ""
      dict for {master delay} $delays {
        if {$delay > $room} {
          continue
        }
        if {$delay >= $need && ($cover eq "" || $delay < [dict get $delays $cover])} {
          set cover $master
        }
        if {$best eq "" || $delay > [dict get $delays $best]} {
          set best $master
        }
      }
      if {$cover ne ""} {
        set best $cover
      }
      if {$best eq ""} {
        puts [format "useful skew: %s (%d registers) left: %.1f ps short, %.1f ps of room" $key [llength $registers] $need $room]
        continue
      }
      set db_gate [sta::sta_to_db_inst $gate]
      set index 0
      while {[$block findInst clock_pad_[regsub -all {[^A-Za-z0-9]} [$db_gate getName] _]_$index] ne "NULL"} {
        incr index
      }
      set pad [pad_entry [$db_gate getName]/CLK $best $index]
      lappend pads $pad
      incr added
      puts [format "useful skew: %s%s (%d registers) %.1f ps short, %.1f ps of room: %s (%.1f ps)" $key \
        [expr {$on_free_tree ? " on the free tree" : ""}] [llength $registers] $need $room $best [dict get $delays $best]]
    }
    puts "useful skew round $round: $added delay cells"
    if {!$added} {
      break
    }
  }
  return $pads
}
