source $::env(FLOW_SCRIPTS)/top_back_corners.tcl
source $::env(FLOW_SCRIPTS)/top_back_reports.tcl
read_db $::env(LEVEL_DIR)/cts/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# scan_en is constant in both modes, so its hold paths are left out whenever
# it is freed for the shift paths
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]

# routing layers
# Signals use M2 to M7 and the clock MIN_CLK_ROUTING_LAYER to M7. The lower
# layers keep half their tracks for cell pins and vias. M6 and M7 run mostly
# over the banks, where they have no pins to reach, and keep less.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The tree's non-default rule (double spacing) is taken off the clock nets.
# With it, every round of the router's extra iterations that ended with
# overflow took it off one more gated branch and started the round again,
# which took an hour after repair.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# buffers at the bank pins, ahead of the first global route
# insert_buffer legalizes the new cell with the detailed placer, which stops
# on a floating point error (signal 8) until it has run once in the session
source $::env(FLOW_SCRIPTS)/top_bank_buffers.tcl
set buffer_report [open $::env(LEVEL_DIR)/route/bank_buffers.txt w]
detailed_placement
bank_pin_buffers $::env(BANK_PIN_LIMIT) $::env(BANK_PIN_INPUT_CELL) $::env(BANK_PIN_OUTPUT_CELL) 1.5 $buffer_report
close $buffer_report
detailed_placement

# global routing
# The router's extra iterations took several minutes each once the overflow
# was down to a few dozen gcell edges, so they are capped, and what is left
# goes to the detailed router, which is written down with the congestion
# report.
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $::env(LEVEL_DIR)/route/congestion.rpt
estimate_parasitics -global_routing
report_top_timing $::env(LEVEL_DIR)/route/timing_grt_before_repair.txt

# clock branches against the flip-flops, with global-route parasitics
# The tree stage balances with clock wires estimated as M5 wires. On the
# global routes of run top_route_3 (clock on M4 to M7) the top's flip-flops
# spread from 432.9 to 580.8 ps even with the gated branches balanced to
# their mean (trial top_grt_4), which set the skew through the hierarchy,
# the hold misses on the port inputs and the port budgets. With the clock on
# M5 to M7 and delay cells first on the gated branches and then on the leaf
# nets (trial top_clock_trial_1), the steps in CLOCK_BALANCE run here, each
# for up to CLOCK_BALANCE_ROUNDS rounds; the report goes to
# route/clock_balance_grt.txt.
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
set balance_report [open $::env(LEVEL_DIR)/route/clock_balance_grt.txt w]
# insert_buffer legalizes the new cell with the detailed placer, which stops
# on a floating point error (signal 8) until it has run once in the session
detailed_placement
set balance_vals [spread $balance_report start]
set balance_cells [balance_clock_branches $balance_report $::env(CLOCK_BALANCE) \
  $::env(CLOCK_BALANCE_ROUNDS) $::env(CLOCK_BALANCE_PCT) $::env(CLOCK_BALANCE_STEP_PS) \
  $::env(CLOCK_BALANCE_CELL) clockgrt_delay $balance_vals]
puts $balance_report "$balance_cells delay cells"
close $balance_report

# bank clock pins against the top's flip-flops, with global-route parasitics
# The tree stage balances with clock wires estimated as M5 wires. On the
# global routes of the top the flip-flops' mean arrival came out 447.9 ps,
# later than at the tree stage (median 408.6 ps), and the bank pins, each on
# a short branch of its own from the clock port, moved by less: u_bank1 lay
# 22.8 ps ahead of its aim. Each bank pin that is early by more than 12 ps
# gets delay buffers ahead of its own clock buffer until it lies within 12 ps
# of the flip-flops' mean arrival less the bank's insertion delay.
proc grt_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set block [ord::get_db_block]
set flop_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set insertion $::env(BANK_CLOCK_INSERTION)
set clock_report [open $::env(LEVEL_DIR)/route/clock_grt.txt w]
set delay_step 0
# insert_buffer legalizes the new cell with the detailed placer, which stops
# on a floating point error (signal 8) until it has run once in the session
detailed_placement
for {set round 0} {$round < 4} {incr round} {
  set flop_mean [grt_mean_arrival $flop_pins]
  set target [expr {$flop_mean - $insertion}]
  puts $clock_report [format "round %d: flip-flops at %.1f ps, bank pins aimed at %.1f ps" $round $flop_mean $target]
  set loads {}
  foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set pin [get_pins $bank/clk]
    set arrival [get_property $pin arrival_max_rise]
    set lag [expr {$target - $arrival}]
    puts $clock_report [format "  %s/clk at %.1f ps, %.1f ps early" $bank $arrival $lag]
    if {$lag > 12.0} {
      set driver [[[$block findInst $bank] findITerm clk] getNet]
      set source [$driver getFirstOutput]
      if {$source eq "NULL"} {
        error "no driver on the clock net of $bank"
      }
      lappend loads [get_pins [[$source getInst] getName]/A]
    }
  }
  if {[llength $loads] == 0} {
    break
  }
  global_route -start_incremental -allow_congestion
  foreach load $loads {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $load \
      -buffer_name bankclk_delay_$delay_step -net_name bankclk_delay_net_$delay_step
    incr delay_step
  }
  detailed_placement
  global_route -end_incremental -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion
  estimate_parasitics -global_routing
}
puts $clock_report "$delay_step delay buffers on the bank clock branches"
close $clock_report

# repair with global-route parasitics
# Detailed routes come out longer than the global ones, and the routed top
# broke the slew limit on 724 pins after a repair without margins (run
# top_route_2), so a fifth of the slew and capacitance limits is kept in hand,
# as in the bank.
repair_design -slew_margin 20 -cap_margin 20 -verbose
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose

# The hold repair and the rest of the stage run in a session of their own
# (top_back_grt_hold.tcl), which the makefile stops after GRT_HOLD_MINUTES.
# In run 8 the hold repair had fixed all but two endpoints by its 520th
# iteration and then went on without end at one scan input (-4.480 ps),
# and neither -max_iterations nor -max_passes ended it (record top_grt_8).
write_db $::env(LEVEL_DIR)/route/5_1_grt_setup.odb
