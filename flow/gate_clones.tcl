# Clock gates cloned by location ahead of the tree
#
# The tree builder gives each gated net a tree of its own, so a gate with a
# few hundred registers spread over the column has a deep tree below it, and
# its clock pin arrives well before its registers: its enable, launched at the
# registers' arrival, has that much less of the period. Each gate with more
# than GATE_CLONE_SINKS sinks is therefore split: its sinks are cut into
# compact groups by halving the longer side of their spread, and every group
# but the first gets a copy of the gate (same master, same clock, enable and
# test enable) at the group's centre. The original takes the first group and
# moves to its centre. The clones are legalized with the tree's buffers.

# Sinks cut into parts groups by recursive halving of the longer side
proc split_sinks {sinks parts} {
  if {$parts <= 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs [lmap item $sinks {lindex $item 1}]
  set ys [lmap item $sinks {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set low_parts [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $low_parts / $parts}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
                 [split_sinks [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

proc clone_gates {max_sinks} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set made 0
  set split 0
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set count [llength $sinks]
    if {$count <= $max_sinks} {
      continue
    }
    set parts [expr {($count + $max_sinks - 1) / $max_sinks}]
    set groups [split_sinks $sinks $parts]
    set inputs {}
    foreach pin {CLK ENA SE} {
      dict set inputs $pin [[$gate findITerm $pin] getNet]
    }
    set index 0
    foreach group $groups {
      set xs [lmap item $group {lindex $item 1}]
      set ys [lmap item $group {lindex $item 2}]
      set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
      if {$index == 0} {
        set inst $gate
      } else {
        set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
        dict for {pin net} $inputs {
          if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
          }
        }
        set net [odb::dbNet_create $block "[$gclk getName]_clone$index"]
        $net setSigType CLOCK
        [$inst findITerm GCLK] connect $net
        foreach item $group {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr made
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr index
    }
    incr split
  }
  puts "gate clones: [llength $gates] clock gates, $split split, $made clones added"
}
