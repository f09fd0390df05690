# Filler, supplies, timing on the extracted wires and the views of the routed block
source flow/load.tcl
load_stage $flow_dir/7_eco.odb 0
set reports $flow_dir/reports

# Filler and decaps
# They carry only the rails, so they go in after routing without touching a wire.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/8_final.odb
write_def $flow_dir/8_final.def
write_verilog $flow_dir/8_final.v
