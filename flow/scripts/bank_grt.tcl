source $::env(FLOW_SCRIPTS)/bank_corners.tcl
source $::env(FLOW_SCRIPTS)/bank_reports.tcl
read_db $::env(LEVEL_DIR)/cts/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# signals on M2 to M5 and the clock on M4 and M5, as the platform sets them
source $::env(PLATFORM_DIR)/fastroute.tcl

# global routing
pin_access
# A run that ends with overflow stops here, and its database is kept for the
# congestion map.
if {[catch {global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(LEVEL_DIR)/route/congestion.rpt} message]} {
  write_db $::env(LEVEL_DIR)/route/5_1_grt_failed.odb
  error $message
}
estimate_parasitics -global_routing

# The constraints are read once the routes are estimated, because the port
# budgets count from the register nearest the mean clock arrival, and chosen
# without wires that register sat 11 ps early against sign-off's.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# scan_en is constant in both modes, so its hold paths are left out whenever
# it is freed for the shift paths
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
report_bank_timing $::env(LEVEL_DIR)/route/timing_grt_before_repair.txt

# The hold buffers of the kit (HB1 to HB4) give several times the delay of a
# BUFx2 in one cell; the platform bars them with every other xp cell.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# repair with global-route parasitics
# Slew and capacitance keep a fifth of their limits in hand, because detailed
# routes come out longer than the global ones. Without the margins a slew and a
# capacitance on two long nets ended over their limits.
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose

# hold with scan_en free, as after the tree
# The new route below took hold from the inputs about 25 ps below what the
# repair had reached, while the extracted layout came out within 3 ps of it.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 12 -max_buffer_percent 40 -verbose
set_case_analysis 0 [get_ports scan_en]

# The repair adds hundreds of hold buffers, mostly beside the input pins, and
# an incremental route over them ran for over half an hour without converging,
# while a whole new route takes about a minute.
detailed_placement
grt::clear_route_guides
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(LEVEL_DIR)/route/congestion_after_repair.rpt
estimate_parasitics -global_routing
report_bank_timing $::env(LEVEL_DIR)/route/timing_grt_after_repair.txt

# slew and capacitance again, on the new routes
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -verbose
detailed_placement
global_route -end_incremental -congestion_iterations 50 -verbose

# antennas
# The kit's technology LEF carries no antenna rules, so the check is expected
# to find nothing and no diodes are inserted.
check_antennas -report_file $::env(LEVEL_DIR)/route/grt_antennas.txt

# fill
# Fill and decap go in ahead of detailed routing, so that the router sees them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_bank_timing $::env(LEVEL_DIR)/route/timing_grt.txt

write_db $::env(LEVEL_DIR)/route/5_1_grt.odb
