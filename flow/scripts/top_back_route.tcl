source $::env(FLOW_SCRIPTS)/libraries.tcl
read_liberty $::env(BANK_LIB)
read_db $::env(LEVEL_DIR)/route/5_1_grt.odb

# detailed routing on the global routes, M2 to M7 with M1 for pin access
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $::env(LEVEL_DIR)/route/route_drc.rpt \
  -output_maze $::env(LEVEL_DIR)/route/maze.log \
  -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1

set antenna_nets [check_antennas -report_file $::env(LEVEL_DIR)/route/route_antennas.txt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules after detailed routing"
}
if {![design_is_routed]} {
  error "top has unrouted nets"
}
report_design_area

write_db $::env(LEVEL_DIR)/route/5_2_route.odb
