source $::env(FLOW_SCRIPTS)/libraries.tcl
read_liberty $::env(BANK_LIB)
read_db $::env(LEVEL_DIR)/pdn/2_3_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The flow leaves scan_en free, so that repair builds its buffer tree and times
# the shift paths. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# keep-outs in front of the pin edges that face up or down
source $::env(FLOW_SCRIPTS)/top_pin_edges.tcl
block_rows_at_pin_edges
if {[info exists ::env(CORNER_THINNING)] && $::env(CORNER_THINNING) ne ""} {
  thin_corner_rows {*}$::env(CORNER_THINNING)
}

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
source $::env(FLOW_SCRIPTS)/top_restitch.tcl

# tie cells
# Synthesis leaves one tie cell for every constant, and repair_design does not
# buffer a tie net, so one tie low drove 27 pins at 900 ps of slew. Each load
# gets a tie cell of its own beside it.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# legal placement, then repair of the nets that legalizing stretched
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# placed timing at the slow corner, in the functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report $::env(LEVEL_DIR)/place/timing.txt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $::env(LEVEL_DIR)/place/3_place_unchecked.odb
check_placement -verbose
write_db $::env(LEVEL_DIR)/place/3_place.odb
