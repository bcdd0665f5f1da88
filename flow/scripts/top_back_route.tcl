source $::env(FLOW_SCRIPTS)/libraries.tcl
read_liberty $::env(BANK_LIB)
read_db $::env(LEVEL_DIR)/route/5_1_grt.odb

# cells against the notch
# The router found no path from the req_data[9] pin on the notch edge to the
# hold buffer below it in the top row (DRT-0255), with the notch's obstruction
# on every layer just above. The row under the notch edge and a strip of
# 1.08 um beside its west edge are kept free of cells, so that every pin there
# is reached from the rows further in.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set notch ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [[$box getTechLayer] getName] eq "M1"} {
    set notch $box
  }
}
if {$notch eq ""} {
  error "no notch obstruction found"
}
set notch_x [$notch xMin]
set notch_y [expr {[$notch yMin] - round(0.135 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
remove_fillers
global_route -start_incremental -allow_congestion
set keep_out [odb::dbBlockage_create $block $notch_x [expr {$notch_y - $row}] [$die xMax] $notch_y]
set keep_west [odb::dbBlockage_create $block [expr {$notch_x - 4 * $row}] $notch_y $notch_x [$die yMax]]
detailed_placement
global_route -end_incremental -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion

# The end caps and taps stay in the strips, and fill has no pins, so the
# blockages go before the fill.
odb::dbBlockage_destroy $keep_out
odb::dbBlockage_destroy $keep_west
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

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
