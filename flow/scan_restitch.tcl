# Scan chains reordered by the clock tree once it stands
#
# The chains are stitched by location after global placement, west to east in
# bands. Neighbouring flops there often hang on different clock gates. A shift
# hop (QN to the next SI) between two branches of the tree sees their skew and
# also the on-chip variation of both branches below their common point (5%
# early and late): about 20 ps on the 190 ps that two gate groups do not
# share, which with the hold uncertainty and margin asks for a delay cell on
# most such hops. So each chain keeps its route and is cut into windows of
# SCAN_WINDOW consecutive flops, and the flops of a window are sorted by a key
# (SCAN_ORDER), rising in one window and falling in the next, so that a
# window's last flop and the next window's first lie close in that key:
#   arrival  the clock arrival at the fast corner, which keeps every hop's
#            skew small;
#   tree     the clock path (the names of the tree's cells from the port down,
#            compared as text), which runs through one leaf after another and
#            so also keeps most hops on one branch.
# Window by window, a chain still runs west to east (and east then west for
# the cfg_clk chain). With SCAN_ORDER = group the clk chains are dealt out
# again from the tree's leaf groups (scan_group_order), and the cfg_clk chain
# keeps its windows, sorted by tree.

# Flops of chain index, first to last, traced back from its output port
# through the buffers between the hops. Returns {flops head_net tail_iterm
# hop_buffers}: the net that feeds the first SI, the pin that takes the last
# QN (an output buffer's input, or "" where the port itself does), and the
# buffers met between flops.
# The tail pin is the one nearest the last flop whose path to the port carries
# no other load. The placement's repair can buffer a last QN together with its
# functional loads, and moving such a shared buffer to another flop changes
# the logic; the pin on the first net with another load is taken instead.
proc scan_chain_trace {index} {
  set block [ord::get_db_block]
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$out eq "NULL"} {
    error "scan restitch: no port scan_out\[$index\]"
  }
  set net [$out getNet]
  set flops {}
  set hop_buffers {}
  set tail ""
  set entry ""
  set exclusive ""
  set shared 0
  for {set steps 0} {$steps < 100000} {incr steps} {
    if {$net eq "NULL"} {
      error "scan restitch: chain $index is open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$index\]"} {
        if {![llength $flops]} {
          error "scan restitch: chain $index has no flops"
        }
        return [list [lreverse $flops] $head $tail $hop_buffers]
      }
    }
    if {![llength $flops] && !$shared} {
      set exclusive $entry
      set loads [expr {[$net getBTermCount] + [llength [lsearch -all -inline -not \
        [lmap iterm [$net getITerms] {$iterm getIoType}] OUTPUT]]}]
      if {$loads > 1} {
        set shared 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan restitch: chain $index: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {![llength $flops]} {
        set tail $exclusive
      }
      lappend flops $inst
      set entry [$inst findITerm SI]
      set net [$entry getNet]
      set head $net
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      if {[llength $flops]} {
        lappend hop_buffers $inst
      }
      set entry [$inst findITerm A]
      set net [$entry getNet]
    } else {
      error "scan restitch: chain $index passes $master [$inst getName]"
    }
  }
  error "scan restitch: chain $index does not end"
}

proc scan_restitch {window key} {
  if {$key ni {arrival tree group}} {
    error "scan restitch: order by arrival, tree or group, not $key"
  }
  set block [ord::get_db_block]
  set chains 0
  while {[$block findBTerm "scan_out\[$chains\]"] ne "NULL"} {
    incr chains
  }
  # Fast-corner arrival and clock of every register clock pin
  set arrival {}
  set domain {}
  foreach clock {clk cfg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      set inst_name [[sta::sta_to_db_inst [$pin instance]] getName]
      dict set arrival $inst_name [dict get $corners fast]
      dict set domain $inst_name $clock
    }
  }

  # Chains as stitched
  set traced {}
  for {set index 0} {$index < $chains} {incr index} {
    lassign [scan_chain_trace $index] flops head tail buffers
    foreach inst $flops {
      if {![dict exists $arrival [$inst getName]]} {
        error "scan restitch: no clock arrival at [$inst getName]"
      }
    }
    lappend traced [list $flops $head $tail [lmap inst $buffers {$inst getName}]]
  }

  # New order of each chain
  set orders {}
  if {$key eq "group"} {
    set core_chains {}
    set core_flops {}
    for {set index 0} {$index < $chains} {incr index} {
      set flops [lindex $traced $index 0]
      if {[lsort -unique [lmap inst $flops {dict get $domain [$inst getName]}]] eq "clk"} {
        lappend core_chains $index
        lappend core_flops $flops
      }
    }
    set grouped [scan_group_order $core_flops]
    for {set index 0} {$index < $chains} {incr index} {
      set position [lsearch -exact -integer $core_chains $index]
      if {$position >= 0} {
        lappend orders [lindex $grouped $position]
      } else {
        lappend orders [scan_window_order [lindex $traced $index 0] $window tree $arrival]
      }
    }
  } else {
    foreach chain $traced {
      lappend orders [scan_window_order [lindex $chain 0] $window $key $arrival]
    }
  }

  # Rewire: each SI from the previous flop's QN, the first from the chain's
  # input net, and the output port (or its buffer) from the last QN
  set removed 0
  set listing [open $::flow_dir/reports/5_cts_scan_chains.txt w]
  for {set index 0} {$index < $chains} {incr index} {
    lassign [lindex $traced $index] flops head tail buffers
    set order [lindex $orders $index]
    set previous $head
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        error "scan restitch: [$inst getName] has no QN net"
      }
    }
    if {$tail eq ""} {
      set out [$block findBTerm "scan_out\[$index\]"]
      $out disconnect
      $out connect $previous
    } else {
      $tail disconnect
      $tail connect $previous
    }
    incr removed [remove_idle_buffers $buffers]

    # The chains in their new order, in the format of the placement's report,
    # for the scan shift simulation of the later databases
    puts $listing "chain $index [llength $order]"
    foreach inst $order {
      puts $listing "  [$inst getName] [join [$inst getLocation] { }]"
    }
    lassign [scan_chain_steps $flops $arrival] worst_before late_before leaves_before
    lassign [scan_chain_steps $order $arrival] worst_after late_after leaves_after
    puts [format "scan restitch: chain %2d, %4d flops; hops between leaf nets %4d before, %4d after; largest rise of arrival %.1f ps before, %.1f ps after; hops over 15 ps %d before, %d after" \
      $index [llength $order] $leaves_before $leaves_after [expr {$worst_before * 1e12}] [expr {$worst_after * 1e12}] \
      $late_before $late_after]
  }
  close $listing

  # A regrouped chain's old hop buffers can still drive another chain's
  # flop when their own chain is rewired, so they are looked at again.
  if {$key eq "group"} {
    foreach chain $traced {
      incr removed [remove_idle_buffers [lindex $chain 3]]
    }
  }
  puts "scan restitch: $removed buffers of old hops removed"
}

# Buffers of the old hops, by name, that now drive nothing are removed.
# Returns their count.
proc remove_idle_buffers {names} {
  set block [ord::get_db_block]
  set removed 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [$output getBTermCount] == 0
        && [llength [lsearch -all -inline -not [lmap iterm [$output getITerms] {$iterm getIoType}] OUTPUT]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  return $removed
}

# One chain cut into windows of consecutive flops, each window sorted by the
# key, alternately rising and falling
proc scan_window_order {flops window key arrival} {
  set order {}
  set rising 1
  for {set start 0} {$start < [llength $flops]} {incr start $window} {
    set part [lmap inst [lrange $flops $start [expr {$start + $window - 1}]] {
      list $inst [expr {$key eq "tree" ? [clock_path $inst] : [dict get $arrival [$inst getName]]}]
    }]
    set part [lsort [expr {$key eq "tree" ? "-ascii" : "-real"}] -index 1 \
      [expr {$rising ? "-increasing" : "-decreasing"}] $part]
    lappend order {*}[lmap pair $part {lindex $pair 0}]
    set rising [expr {!$rising}]
  }
  return $order
}

# The clk chains regrouped by the tree's leaf groups
# A hop between two leaves below one parent buffer hardly ever needs a delay
# cell, while a hop between groups needed one on about two hops in three in
# the eighth pass's tree. So the flops of every clk chain are pooled, the
# groups (flops below one parent of leaf buffers) are dealt out whole, south
# to north by their centre, into bands of the chains' former lengths, and a
# group that straddles two bands is split by height. Within a band the groups
# run west to east by centre. Inside a group the chain takes whole leaves and
# goes each time to the nearest flop, which keeps the scan wiring as short as
# the windows' order. Returns the new order of each chain.
proc scan_group_order {chain_flops} {
  set sizes [lmap flops $chain_flops {llength $flops}]
  set groups {}
  foreach flops $chain_flops {
    foreach inst $flops {
      lassign [clock_leaf $inst] leaf parent
      lassign [$inst getLocation] x y
      dict lappend groups $parent [list $inst $leaf $x $y]
    }
  }
  set keyed {}
  dict for {parent members} $groups {
    lassign [centre $members] x y
    lappend keyed [list $parent $y $members]
  }

  # Bands from south to north
  set bands {}
  set band {}
  set room [lindex $sizes 0]
  foreach group [lsort -real -index 1 $keyed] {
    set members [lsort -integer -index 3 [lindex $group 2]]
    while {[llength $members]} {
      if {$room == 0} {
        error "scan restitch: more flops than the chains held"
      }
      lappend band [lrange $members 0 [expr {$room - 1}]]
      set room [expr {$room - min($room, [llength $members])}]
      set members [lrange $members [llength [lindex $band end]] end]
      if {$room == 0} {
        lappend bands $band
        set band {}
        set room [lindex $sizes [llength $bands]]
        if {$room eq ""} {
          set room 0
        }
      }
    }
  }
  if {[llength $bands] != [llength $sizes]} {
    error "scan restitch: [llength $bands] bands for [llength $sizes] chains"
  }

  # Groups west to east by centre; within a group, the leaf and then the
  # flop nearest the last one taken
  set orders {}
  foreach band $bands {
    set pieces [lsort -real -index 0 [lmap piece $band {list [lindex [centre $piece] 0] $piece}]]
    set order {}
    set last {}
    foreach pair $pieces {
      set leaves {}
      foreach member [lindex $pair 1] {
        dict lappend leaves [lindex $member 1] $member
      }
      set leaves [dict values $leaves]
      while {[llength $leaves]} {
        set best 0
        if {[llength $last]} {
          set nearest Inf
          for {set index 0} {$index < [llength $leaves]} {incr index} {
            foreach member [lindex $leaves $index] {
              set distance [manhattan $last $member]
              if {$distance < $nearest} {
                set nearest $distance
                set best $index
              }
            }
          }
        } else {
          set westmost Inf
          for {set index 0} {$index < [llength $leaves]} {incr index} {
            set x [lindex [centre [lindex $leaves $index]] 0]
            if {$x < $westmost} {
              set westmost $x
              set best $index
            }
          }
        }
        set members [lindex $leaves $best]
        set leaves [lreplace $leaves $best $best]
        while {[llength $members]} {
          set pick 0
          if {[llength $last]} {
            set nearest Inf
            for {set index 0} {$index < [llength $members]} {incr index} {
              set distance [manhattan $last [lindex $members $index]]
              if {$distance < $nearest} {
                set nearest $distance
                set pick $index
              }
            }
          } else {
            set pick [lsearch -exact [lmap member $members {lindex $member 2}] \
              [tcl::mathfunc::min {*}[lmap member $members {lindex $member 2}]]]
          }
          set last [lindex $members $pick]
          set members [lreplace $members $pick $pick]
          lappend order [lindex $last 0]
        }
      }
    }
    lappend orders $order
  }
  return $orders
}

# Distance between two {inst leaf x y} entries
proc manhattan {first second} {
  return [expr {abs([lindex $first 2] - [lindex $second 2]) + abs([lindex $first 3] - [lindex $second 3])}]
}

# Mean location of {inst leaf x y} entries
proc centre {members} {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 2]}]
    set y [expr {$y + [lindex $member 3]}]
  }
  return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# Leaf net of a register's clock pin and the net above its driver
proc clock_leaf {inst} {
  set leaf [[$inst findITerm CLK] getNet]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL"} {
    return [list [$leaf getName] [$leaf getName]]
  }
  set cell [$driver getInst]
  set above [[$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]] getNet]
  if {$above eq "NULL"} {
    return [list [$leaf getName] [$leaf getName]]
  }
  return [list [$leaf getName] [$above getName]]
}

# Clock path of a register: the tree's cells from the port down to its clock
# pin, as one string
proc clock_path {inst} {
  set cells {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set cells [linsert $cells 0 [$cell getName]]
    set net [[$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return [join $cells /]
}

# Largest rise of clock arrival from one flop of a chain to the next, the
# number of hops whose capture comes more than 15 ps after their launch, and
# the number of hops between flops on different leaf nets of the tree
proc scan_chain_steps {flops arrival} {
  set worst -1.0
  set late 0
  set leaves 0
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    set rise [expr {[dict get $arrival [$capture getName]] - [dict get $arrival [$launch getName]]}]
    set worst [expr {max($worst, $rise)}]
    if {$rise > 15e-12} {
      incr late
    }
    if {[[[$launch findITerm CLK] getNet] getName] ne [[[$capture findITerm CLK] getNet] getName]} {
      incr leaves
    }
  }
  return [list $worst $late $leaves]
}
