# Leaf clock buffers back beside their registers
#
# The tree builder places each buffer where its branch of the tree would
# have it, and legalization then takes a buffer whose place falls on an SRAM
# to the nearest free site, which can be the SRAM's far side. On the tree of
# the current flow (global route database of the fifth pass), 19 leaf buffers
# stood 20 to 57 um from the mean place of their registers, most of them on
# an SRAM edge (x = 164, 201, 245 or 284 um), and their leaf nets reached
# up to 202 ps of slew at SS.
#
# relocate_clock_leaves takes each buffer of the tree that drives only
# register clock pins (and the tree builder's dummy loads). Where it stands
# more than max_um (Manhattan) from the median place of its registers, it
# moves there with its dummy loads; the median, unlike the mean, stays with
# the larger group where a leaf's registers lie on both sides of an SRAM.
# Registers more than split_um from that place get a new buffer of the
# same cell at their own median place, fed from the same net. The proc
# returns the cells moved or added and the drivers whose nets changed; the
# caller legalizes them and routes their nets again.
proc median_of {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc relocate_clock_leaves {max_um split_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$max_um * $dbu}]
  set split_limit [expr {$split_um * $dbu}]
  set moved {}
  set splits 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set dummies {}
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || ![$master isSequential]} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend sinks [list $iterm $x $y]
    }
    if {!$leaf || $driver eq "" || [llength $sinks] == 0} {
      continue
    }
    # Only the tree's own buffers move; gates and registers stay.
    if {![string match clkbuf_* [$driver getName]] || [[$driver getMaster] isSequential]} {
      continue
    }
    set cx [median_of [lmap sink $sinks {lindex $sink 1}]]
    set cy [median_of [lmap sink $sinks {lindex $sink 2}]]
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
    # Registers beyond the limit from the median (those on the far side of
    # an SRAM) get a buffer of their own, of the same cell, fed from the same
    # net.
    set far {}
    foreach sink $sinks {
      lassign $sink iterm x y
      if {abs($x - $cx) + abs($y - $cy) > $split_limit} {
        lappend far $sink
      }
    }
    if {$distance <= $limit && [llength $far] == 0} {
      continue
    }
    if {$distance > $limit} {
      foreach inst [concat [list $driver] $dummies] {
        set master [$inst getMaster]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
        lappend moved $inst
      }
      puts [format "clock leaf %s: %s moved %.1f um to (%.1f, %.1f), %d registers" [$net getName] \
        [$driver getName] [expr {double($distance) / $dbu}] [expr {double($cx) / $dbu}] \
        [expr {double($cy) / $dbu}] [llength $sinks]]
    } else {
      # The driver stays, but its net loses pins and is routed again.
      lappend moved $driver
    }
    if {[llength $far] == 0} {
      continue
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      error "relocate_clock_leaves: [$driver getName] has no connected input"
    }
    set name "clkleaf_split_$splits"
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
      incr splits
      set name "clkleaf_split_$splits"
    }
    incr splits
    set master [$driver getMaster]
    set clone [odb::dbInst_create $block $master $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    [$clone findITerm [[$input getMTerm] getName]] connect [$input getNet]
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect $leaf_net
      }
    }
    foreach sink $far {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    set fx [median_of [lmap sink $far {lindex $sink 1}]]
    set fy [median_of [lmap sink $far {lindex $sink 2}]]
    $clone setLocation [expr {$fx - [$master getWidth] / 2}] [expr {$fy - [$master getHeight] / 2}]
    $clone setPlacementStatus PLACED
    lappend moved $clone
    puts [format "clock leaf %s: %d registers beyond %.0f um moved to %s at (%.1f, %.1f)" [$net getName] \
      [llength $far] $split_um $name [expr {double($fx) / $dbu}] [expr {double($fy) / $dbu}]]
  }
  puts "clock leaves: [llength $moved] cells moved or added, $splits leaves split"
  return $moved
}
