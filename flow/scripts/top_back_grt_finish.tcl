# End of the top's global-route stage: a full global route, antennas, fill
# and the stage's timing report; sourced by top_back_grt_hold.tcl after its
# last repair.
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

# clock leaves balanced again on the final routes
# The detailed route follows these routes, and the first session's balance
# does not always last to here (clean build 2: the flip-flops' 1% arrival
# fell from 492.5 to 417.9 ps). Two leaf rounds on clean build 3's stage
# database took its earliest flip-flop from 398.3 to 444.0 ps and its latest
# from 531.4 to 522.3 ps, setup and hold no worse (record top_clock_trial_4).
# Only the new cells' nets are routed again.
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
estimate_parasitics -global_routing
set final_balance [open $::env(LEVEL_DIR)/route/clock_balance_final.txt w]
set final_vals [spread $final_balance start]
detailed_placement
set final_cells [balance_clock_branches $final_balance leaves $::env(CLOCK_BALANCE_FINAL_ROUNDS) \
  $::env(CLOCK_BALANCE_PCT) $::env(CLOCK_BALANCE_STEP_PS) $::env(CLOCK_BALANCE_CELL) clockfinal_delay $final_vals]
puts $final_balance "$final_cells delay cells"
close $final_balance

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
