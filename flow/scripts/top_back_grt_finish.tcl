# End of the top's global-route stage: a full global route, antennas, fill
# and the stage's timing report; sourced by top_back_grt.tcl after its last
# repair.
#
# The stage's repairs are each followed by an incremental global route. After
# the last of them (run 7a of the top), the stage's report gave -100.8 ps of
# setup at SS and -21.1 ps of hold at FF, while a full global route of the
# same database, with the same placement and netlist, gave -21.7 ps and
# -12.1 ps: the incremental routes leave longer routes on the nets that they
# reroute, and the detailed router follows the guides of the database. So
# every net is routed again from the start here.
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion \
  -congestion_report_file $::env(LEVEL_DIR)/route/congestion_final.rpt

# antennas
# The kit's technology LEF carries no antenna rules and its library no diode,
# so the check is expected to find nothing. A violation stops the stage.
set antenna_nets [check_antennas -report_file $::env(LEVEL_DIR)/route/grt_antennas.txt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules after global routing"
}

# fill
# Fill goes in ahead of detailed routing, so that the router sees it.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the netlist and the global routes' parasitics, one SPEF for each corner
# (5_1_grt_ss.spef, 5_1_grt_ff.spef), for flat timing before the detailed
# route (make flat-timing-grt)
estimate_parasitics -global_routing -spef_file $::env(LEVEL_DIR)/route/5_1_grt.spef
report_top_timing $::env(LEVEL_DIR)/route/timing_grt.txt
write_verilog $::env(LEVEL_DIR)/route/5_1_grt.v

write_db $::env(LEVEL_DIR)/route/5_1_grt.odb
