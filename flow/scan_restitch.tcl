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
# the cfg_clk chain).

# Flops of chain index, first to last, traced back from its output port
# through the buffers between the hops. Returns {flops head_net tail_iterm
# hop_buffers}: the net that feeds the first SI, the pin that takes the last
# QN (an output buffer's input, or "" where the port itself does), and the
# buffers met between flops.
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
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan restitch: chain $index: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {![llength $flops]} {
        set tail $entry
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
  if {$key ni {arrival tree}} {
    error "scan restitch: order by arrival or tree, not $key"
  }
  set block [ord::get_db_block]
  set chains 0
  while {[$block findBTerm "scan_out\[$chains\]"] ne "NULL"} {
    incr chains
  }
  # Fast-corner arrival of every register clock pin, for the report
  set arrival {}
  foreach clock {clk cfg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners fast]
    }
  }
  set removed 0
  # The chains in their new order, in the format of the placement's report,
  # for the scan shift simulation of the later databases
  set listing [open $::flow_dir/reports/5_cts_scan_chains.txt w]
  for {set index 0} {$index < $chains} {incr index} {
    lassign [scan_chain_trace $index] flops head tail hop_buffers
    set before [scan_chain_steps $flops $arrival]

    # Windows in chain order, each sorted by the key, alternately rising and falling
    set order {}
    set rising 1
    for {set start 0} {$start < [llength $flops]} {incr start $window} {
      set part [lmap inst [lrange $flops $start [expr {$start + $window - 1}]] {
        if {![dict exists $arrival [$inst getName]]} {
          error "scan restitch: no clock arrival at [$inst getName]"
        }
        list $inst [expr {$key eq "tree" ? [clock_path $inst] : [dict get $arrival [$inst getName]]}]
      }]
      set part [lsort [expr {$key eq "tree" ? "-ascii" : "-real"}] -index 1 \
        [expr {$rising ? "-increasing" : "-decreasing"}] $part]
      lappend order {*}[lmap pair $part {lindex $pair 0}]
      set rising [expr {!$rising}]
    }

    # Rewire: each SI from the previous flop's QN, the first from the chain's
    # input net, and the output port (or its buffer) from the last QN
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

    # Buffers of the old hops that now drive nothing
    foreach inst $hop_buffers {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [$output getBTermCount] == 0
          && [llength [lsearch -all -inline -not [lmap iterm [$output getITerms] {$iterm getIoType}] OUTPUT]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
      }
    }
    puts $listing "chain $index [llength $order]"
    foreach inst $order {
      puts $listing "  [$inst getName] [join [$inst getLocation] { }]"
    }
    lassign $before worst_before late_before leaves_before
    lassign [scan_chain_steps $order $arrival] worst_after late_after leaves_after
    puts [format "scan restitch: chain %2d, %4d flops; hops between leaf nets %4d before, %4d after; largest rise of arrival %.1f ps before, %.1f ps after; hops over 15 ps %d before, %d after" \
      $index [llength $order] $leaves_before $leaves_after [expr {$worst_before * 1e12}] [expr {$worst_after * 1e12}] \
      $late_before $late_after]
  }
  close $listing
  puts "scan restitch: $removed buffers of old hops removed"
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
