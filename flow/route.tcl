# Detailed route on the layers of load.tcl (signals M2 to M7, with pin access on M1)
source flow/load.tcl
load_stage $flow_dir/6_grt.odb 0
set reports $flow_dir/reports

# The router keeps to the layers that load_stage sets (set_routing_layers),
# and writes its violations after every pass, so that a run that does not
# converge shows where.
detailed_route -output_drc $reports/7_route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
check_antennas -report_file $reports/7_route_antennas.txt
report_design_area

write_db $flow_dir/7_route.odb
