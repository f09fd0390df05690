# Detailed route on the layers of load.tcl (signals M2 to M7, with pin access on M1)
#
# ROUTE_IN and ROUTE_OUT name the stage's databases, and DRT_ITERATIONS the
# router's last pass (-droute_end_iter; passes count from 0). The stage runs
# in one session from the global route (flow.mk says why).
source flow/load.tcl
load_stage $flow_dir/$::env(ROUTE_IN).odb 0
set reports $flow_dir/reports

# The router keeps to the layers that load_stage sets (set_routing_layers),
# and writes its violations after every pass, so that a run that does not
# converge shows where.
detailed_route -output_drc $reports/$::env(ROUTE_OUT)_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1
check_antennas -report_file $reports/$::env(ROUTE_OUT)_antennas.txt
report_design_area

write_db $flow_dir/$::env(ROUTE_OUT).odb
