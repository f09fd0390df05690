# Filler, supplies, timing on the extracted wires and the views of the routed block
source flow/load.tcl
load_stage $flow_dir/$::env(FINAL_IN).odb 0
set reports $flow_dir/reports

# Filler and decaps
# They carry only the rails, so they go in after routing without touching a wire.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Nets apart from instances
# A net that bears an instance's name stops Yosys reading the written netlist
# ("Cannot add cell ... a signal with the same name") and makes the
# parasitics reader take the net's nodes for the instance's pins. The tree
# stage now names its nets apart; a database built before that is mended
# here, by renaming, which leaves every wire and connection as it is.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    if {[$block findNet $new_name] ne "NULL" || ![$net rename $new_name]} {
      error "final: net $name shares an instance's name and cannot be renamed to $new_name"
    }
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from instances"

write_db $flow_dir/8_final.odb
write_def $flow_dir/8_final.def
write_verilog $flow_dir/8_final.v
