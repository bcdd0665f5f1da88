# Second session of the top's global-route stage: hold repair on global
# routes, setup again, the slew repair of the nets that both lengthened, and
# the stage's end (top_back_grt_finish.tcl). It reads the database that
# top_back_grt.tcl writes after its setup repair.
#
# The makefile stops this session after GRT_HOLD_MINUTES and then runs it
# again with GRT_HOLD_REPAIR=0, which leaves the hold misses to the ECO and
# swap stages after the detailed route. In run 8 the hold repair had fixed
# all but two endpoints by its 520th iteration and then went on without end
# at one scan input (-4.480 ps at FF); neither -max_iterations nor
# -max_passes ends that loop (record top_grt_8).
source $::env(FLOW_SCRIPTS)/top_back_corners.tcl
source $::env(FLOW_SCRIPTS)/top_back_reports.tcl
read_db $::env(LEVEL_DIR)/route/5_1_grt_setup.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The global routes are not kept in the database, so every net is routed
# again; the stage ends with a full route in any case.
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -verbose
estimate_parasitics -global_routing
report_top_timing $::env(LEVEL_DIR)/route/timing_grt_before_hold.txt

# hold with scan_en free, as after the tree
# The hold buffers of the kit (HB1 to HB4) give several times the delay of a
# BUFx2 in one cell; the platform bars them with every other xp cell.
if {$::env(GRT_HOLD_REPAIR)} {
  unset_case_analysis [get_ports scan_en]
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 40 -verbose
  set_case_analysis 0 [get_ports scan_en]
} else {
  puts "grt: hold repair left out (GRT_HOLD_REPAIR=0)"
}

# Hold buffers on an input's shared stem (gnt_ready after the tree) lengthen
# its setup paths, so setup is repaired once more after hold.
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion \
  -congestion_report_file $::env(LEVEL_DIR)/route/congestion_after_repair.rpt

# the nets that the hold buffers and the second route lengthened
# After the delay cells of the clock balance, this repair stopped with
# RSZ-0074 (a net whose global route reached 11 of its 15 pins) in the first
# run of that stage (run top_grt_5). On that error every net is routed again
# from the start and the repair runs once more; a second error stops the
# stage.
estimate_parasitics -global_routing
if {[catch {repair_design -slew_margin 20 -cap_margin 20 -verbose} message]} {
  if {![string match "*RSZ-0074*" $message]} {
    error $message
  }
  puts "grt: repair_design stopped ($message); every net is routed again"
  global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 20 -verbose
}
detailed_placement

source $::env(FLOW_SCRIPTS)/top_back_grt_finish.tcl
