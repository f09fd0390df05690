# Yosys synthesis of demod_slice at the slow corner
yosys -import

set top $::env(DESIGN_TOP)
set out $::env(FLOW_DIR)
set reports $out/reports

# Libraries
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(SYNTH_LIBS)

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# Design
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

synth -flatten -top $top -run :fine -noabc

# Synchronizer first stages
# Flattening leaves one scope record for each former instance, so the first
# stages are found by the module that each scope came from.
set stages [open $out/1_synth.sync w]
foreach scope [tee -q -s result.string select -list t:\$scopeinfo] {
  lassign [split $scope /] module cell
  set origin [rtlil::get_attr -string $module $cell module]
  if {[regexp {^(sync_2ff|reset_sync)(\$|$)} $origin]} {
    puts $stages "$cell.stage1"
  }
}
close $stages

synth -top $top -run fine: -noabc
chformal -remove
delete t:\$print
# Flops keep the name of the register bit that they drive, so that the
# netlist's registers match the RTL's by name. (Tcl's own rename shadows
# Yosys's command here, hence the yosys prefix.)
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# Flops
# Every flop goes to DFFHQNx1, whose SDFH twin takes its place after synthesis.
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

# Logic
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty_args -liberty $lib
}
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use \
  -constr $out/abc.constr -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)

# Reports
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_1_yosys.v
