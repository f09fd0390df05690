# Bad input for scripts/check_port_skew.tcl: a copy of a database with a
# clock tree in which one port register's clock runs through a chain of
# delay cells beside it, so that it arrives far after its clock's mean.
#
# Run: IN_DB=build/flow/5_cts.odb OUT_DB=build/port_skew/late.odb \
#        openroad -exit tests/port_skew/late_register.tcl
# REGISTER names the register (default u_pilot_unit.port_valid_reg, the
# register of fft_valid); DELAY_CELLS the chain's length (default 4).

read_db $::env(IN_DB)
set block [ord::get_db_block]
set name [expr {[info exists ::env(REGISTER)] ? $::env(REGISTER) : "u_pilot_unit.port_valid_reg"}]
set count [expr {[info exists ::env(DELAY_CELLS)] ? $::env(DELAY_CELLS) : 4}]
set reg [$block findInst $name]
if {$reg eq "NULL"} {
  puts "late_register: no instance $name"
  exit 1
}
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set clk [$reg findITerm CLK]
set net [$clk getNet]
lassign [$reg getLocation] x y
$clk disconnect
for {set i 0} {$i < $count} {incr i} {
  set cell [odb::dbInst_create $block $master "port_skew_late_$i"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "port_skew_late_net_$i"]
  [$cell findITerm Y] connect $net
}
$clk connect $net
file mkdir [file dirname $::env(OUT_DB)]
write_db $::env(OUT_DB)
puts "late_register: $name clocked through $count delay cells, written to $::env(OUT_DB)"
