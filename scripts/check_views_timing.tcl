# Port timing of the routed block (CHECK_SIDE flat) or of its Liberty model in a wrapper (CHECK_SIDE model), one corner a session
#
# Written by scripts/check_views_timing.py, which compares the two sides. Each
# line of CHECK_OUT is tab-separated: "reference CLOCK SIDE PS" with the
# reference register's clock latency that the SDC's port budgets count from
# (SIDE max, min, or mean for the mean arrival at the clock's registers),
# and "port NAME DIRECTION SETUP HOLD LATEST EARLIEST" with the port's worst
# setup and hold slack and, for an output, its latest and earliest arrival.
# The model side's budgets carry those latencies, since its clocks are ideal
# at the block's pins.

proc fail {message} {
  puts "check_views_timing: FAIL, $message"
  exit 1
}

foreach name {CHECK_SIDE CHECK_CORNER CHECK_OUT VIEWS_DIR LEF_FILES SS_LIB_FILES FF_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set views $::env(VIEWS_DIR)
if {$side ni {flat model} || $corner ni {slow fast}} {
  fail "CHECK_SIDE must be flat or model and CHECK_CORNER slow or fast"
}
set libraries [expr {$corner eq "slow" ? $::env(SS_LIB_FILES) : $::env(FF_LIB_FILES)}]
foreach file [concat $::env(LEF_FILES) $libraries] {
  if {![file exists $file]} {
    fail "no $file"
  }
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Design
if {$side eq "flat"} {
  foreach file [list $views/demod_slice.v $views/demod_slice.spef] {
    if {![file exists $file] || [file size $file] == 0} {
      fail "no $file"
    }
  }
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib $libraries {
    read_liberty $lib
  }
  read_verilog $views/demod_slice.v
  link_design demod_slice
  read_spef $views/demod_slice.spef
  set ::clock_tree_built 1
  read_sdc constraints/demod_slice_func.sdc
} else {
  foreach name {CHECK_LIB CHECK_LEF CHECK_WRAPPER CHECK_WRAPPER_SDC} {
    if {![info exists ::env($name)] || ![file exists $::env($name)] || [file size $::env($name)] == 0} {
      fail "no $name file"
    }
  }
  read_lef [lindex $::env(LEF_FILES) 0]
  read_lef $::env(CHECK_LEF)
  # the wrapper's driving cell comes from the kit's buffers
  foreach lib $libraries {
    if {[string match *INVBUF* $lib]} {
      read_liberty $lib
    }
  }
  read_liberty $::env(CHECK_LIB)
  read_verilog $::env(CHECK_WRAPPER)
  link_design demod_slice_wrapper
  read_sdc $::env(CHECK_WRAPPER_SDC)
}

set out [open $::env(CHECK_OUT) w]
proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

proc get_direction {port} {
  return [get_property $port direction]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Reference latencies of the flat side's budgets
# The SDC counts the inputs and the outputs of a clock from one reference
# register, whose arrival at the capture of an output's check is the latency
# that the budgets add (late for setup, early for hold). CHECK_REFERENCE names
# an output port of each clock.
if {$side eq "flat"} {
  if {![info exists ::env(CHECK_REFERENCE)]} {
    fail "CHECK_REFERENCE is not set"
  }
  foreach {clock output} $::env(CHECK_REFERENCE) {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -to [get_ports $output] -path_delay $delay] 0]
      if {$path eq "" || [get_full_name [get_property $path endpoint_clock]] ne $clock} {
        fail "no $delay path to $output captured by $clock"
      }
      puts $out "reference\t$clock\t$delay\t[ps [$path target_clk_delay]]"
    }
    puts $out "reference\t$clock\tmean\t[format %.3f [mean_clock_arrival $clock]]"
  }
}

# Ports
set timed 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_direction $port]
  if {$name in $clock_ports} continue
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  set latest ""
  set earliest ""
  if {$direction eq "output"} {
    set path [lindex [find_timing_paths -to $port -path_delay max] 0]
    if {$path ne ""} {
      set latest [ps [$path data_arrival_time]]
    }
    set path [lindex [find_timing_paths -to $port -path_delay min] 0]
    if {$path ne ""} {
      set earliest [ps [$path data_arrival_time]]
    }
  }
  puts $out "port\t$name\t$direction\t$setup\t$hold\t$latest\t$earliest"
  incr timed
}
close $out
puts "check_views_timing: $side side at the $corner corner, $timed ports written to $::env(CHECK_OUT)"
