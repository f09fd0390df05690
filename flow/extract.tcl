# Parasitics of the routed database, in a session of their own
#
# extract_parasitics drops the router's patches (the small metal pieces that
# mend minimum area and via enclosure) from the database it reads. The ECO
# stage writes its database after the repair, so it reads this SPEF and never
# extracts: on the fourth pass's database, extracting in the ECO stage left
# 17 M2 shapes out of the GDS and 29,559 V1 enclosure markers in DRC.
source flow/load.tcl
load_stage $flow_dir/7_route.odb 0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_dir/7_route.spef
