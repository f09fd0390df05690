# drivers, loads and derates shared by every mode

# A timing view for the chip is written without driving cells and output
# loads. The model would add an input's driving cell to every arc from it (the
# clock ports' to every arc of the block), and its clock-to-output tables
# would count the load that the top adds again.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
  set_load 10 [all_outputs]
}

# 5% on-chip variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view, so its own delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]
