source $::env(FLOW_SCRIPTS)/top_back_corners.tcl
source $::env(FLOW_SCRIPTS)/top_back_reports.tcl
read_db $::env(FINAL_SOURCE)
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
set final $::env(LEVEL_DIR)/final
write_db $final/6_final.odb
write_def $final/6_final.def
write_verilog $final/6_final.v

# extracted timing
# ASAP7 has one set of extraction rules, so both corners read one SPEF, each
# under its own corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/6_final.spef
# The parasitics are read ahead of the constraints, so that the port budgets
# count from the mean clock arrival with extracted wires, as sign-off does.
read_spef -corner ss $final/6_final.spef
read_spef -corner ff $final/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
report_top_timing $final/timing.txt

# power at the slow corner
# The platform gives M8 and M9 no resistance, so they get the extraction
# rules' figures before any power analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
report_power -corner ss > $final/power.txt
report_design_area >> $final/power.txt
