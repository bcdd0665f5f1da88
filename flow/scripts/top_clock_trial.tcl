# trial: the top's clock arrivals on global routes, with the clock's layers
# and a balance step as chosen
# On the tree stage's database: global route with the clock on CLK_LAYERS,
# parasitics from the global routes, then optional rounds of delay buffers
# on the branches that lie early, and the spread of the top's flip-flops at
# SS after each round. BALANCE is a list of steps, each "gates" (each clock
# gate's branch against the median of all flip-flops) or "leaves" (each net
# that clocks flip-flops against the PCT-th percentile); a branch is early
# when its flip-flops' mean lies more than STEP_PS ahead of the aim and its
# latest flip-flop ahead of the aim (clock_balance.tcl), and it then gets
# one DELAY_CELL ahead of its gate or driver, for at most ROUNDS rounds a
# step. Writes TRIAL_NAME.txt in the clock_trial folder; the
# database is not kept.
source $::env(FLOW_SCRIPTS)/top_back_corners.tcl
read_db $::env(LEVEL_DIR)/cts/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLK_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion
estimate_parasitics -global_routing

file mkdir $::env(LEVEL_DIR)/clock_trial
set report [open $::env(LEVEL_DIR)/clock_trial/$::env(TRIAL_NAME).txt w]
puts $report "clock layers $::env(CLK_LAYERS), balance '$::env(BALANCE)', step $::env(STEP_PS) ps, $::env(DELAY_CELL)"

source $::env(FLOW_SCRIPTS)/clock_balance.tcl

set vals [spread $report start]
# insert_buffer legalizes with the detailed placer, which needs one run first
detailed_placement
set count [balance_clock_branches $report $::env(BALANCE) $::env(ROUNDS) $::env(PCT) \
  $::env(STEP_PS) $::env(DELAY_CELL) clocktrial_delay $vals]
puts $report "$count delay cells"
foreach pin [get_pins -of_objects [get_cells u_bank*] -filter "name == clk"] {
  puts $report [format "%s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $report
