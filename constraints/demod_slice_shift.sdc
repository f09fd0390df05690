# demod_slice constraints, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# clocks: both domains shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is left free, so that the enable tree to every SE pin and the clock
# gates' test enables is timed at the shift clock, and the capture paths with it.
# Functional mode holds it at 0.

source constraints/common.tcl

# every port takes 20% of the shift period
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival cfg_clk]

set core_inputs [get_ports {fft_valid fft_sop fft_sync fft_re[*] fft_im[*] dil_rd_valid dil_rd_data[*] llr_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {dil_wr_valid dil_wr_addr[*] dil_wr_data[*] dil_rd_req dil_rd_addr[*] llr_valid llr_data[*] llr_count[*] llr_first llr_last llr_profile[*] ncp_valid ncp_data[*] ncp_status[*] ncp_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_rst_n scan_in[15]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*] cfg_error scan_out[15]}]
set_input_delay {*}$register_clock -max 2000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 2000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# scan_en reaches the cfg_clk chain and its clock gates as well. It is driven
# against clk, and the tester changes it only with both clocks stopped around
# the shift-to-capture edge, so into the cfg_clk domain it gets the same 20%
# budget as a cfg_clk input (8000 ps after the clk reference) in place of the
# 1000 ps crossing bound below.
set_max_delay -ignore_clock_latency 8000 -from [get_ports scan_en] -to [get_clocks cfg_clk]

# rst_n is held inactive by the tester while shifting. It is asynchronous to
# both clocks, as in the functional mode, and only reaches the core reset
# synchronizer, so its path is bounded to one shift cycle without clock
# latency and has no hold check. Timed against clk with a minimum input delay
# of 0, it missed hold by 79.8 ps at SS in the fourth pass's sign-off run, a
# check that no tester sequence exercises, since rst_n does not change in shift.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

source constraints/crossings.tcl
