# parasitics of the ECO's routed top, extracted in a session of its own,
# because extraction drops the router's patches from the database it runs on
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(LEVEL_DIR)/route/5_3_eco.odb

# ASAP7 has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LEVEL_DIR)/route/5_3_eco.spef
