# Parasitics of the routed database, in a session of their own
#
# extract_parasitics drops the router's patches (the small metal pieces that
# mend minimum area and via enclosure) from the database it reads. The ECO
# stage writes its database after the repair, so it reads this SPEF and never
# extracts. On the fourth pass's database, extracting in the ECO stage left 17
# M2 shapes of the database out of the GDS (LVS) and, in the first eight DRC
# windows, 4,766 V1 enclosure markers (V1.M2.EN.2); extracted here, none of
# the first and 5 of the second.
source flow/load.tcl
load_stage $flow_dir/$::env(EXTRACT_STAGE).odb 0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_dir/$::env(EXTRACT_STAGE).spef
