source $::env(FLOW_SCRIPTS)/libraries.tcl
read_liberty $::env(BANK_LIB)
read_db $::env(LEVEL_DIR)/route/5_1_grt.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# pins on the tracks
# place_pin keeps the location it is given, which left the top's M6 and M7
# pins up to 30 nm off their tracks, and the router then found no path to
# seven of them (DRT-0255). Each pin is moved across its layer's tracks to
# the nearest one.
proc nearest_track {grid direction centre} {
  if {$direction eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [expr {$origin + round(double($centre - $origin) / $step) * $step}]
}
set moved_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set grid [[ord::get_db_block] findTrackGrid $layer]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$x1 - $x0 <= $y1 - $y0} {
        set shift [expr {[nearest_track $grid x [expr {($x0 + $x1) / 2}]] - ($x0 + $x1) / 2}]
        set x0 [expr {$x0 + $shift}]
        set x1 [expr {$x1 + $shift}]
      } else {
        set shift [expr {[nearest_track $grid y [expr {($y0 + $y1) / 2}]] - ($y0 + $y1) / 2}]
        set y0 [expr {$y0 + $shift}]
        set y1 [expr {$y1 + $shift}]
      }
      if {$shift != 0} {
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        incr moved_pins
      }
    }
  }
}
puts "route: $moved_pins pins moved onto their tracks"

source $::env(FLOW_SCRIPTS)/top_pin_edges.tcl
cut_straps_at_pin_edges

# cells against the notch
# The router found no path from the req_data[9] pin on the notch edge to the
# hold buffer below it in the top row (DRT-0255), with the notch's obstruction
# on every layer just above. The row under the notch edge and a strip of
# 1.08 um beside its west edge are kept free of cells, so that every pin there
# is reached from the rows further in.
set die [$block getDieArea]
set notch [notch_box]
set notch_x [$notch xMin]
set notch_y [expr {[$notch yMin] - round(0.135 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
remove_fillers
global_route -start_incremental -allow_congestion
set keep_out [odb::dbBlockage_create $block $notch_x [expr {$notch_y - $row}] [$die xMax] $notch_y]
set keep_west [odb::dbBlockage_create $block [expr {$notch_x - 4 * $row}] $notch_y $notch_x [$die yMax]]

# cells spread out at the notch corner
# The port buffers and the hold buffers of the input ports crowd the rows
# under the notch's inner corner: 91% of the area of a 2.5 um window there
# against 50 to 70% around it, and global routing overflowed in the gcells
# at the corner (run top_route_3). Cells within 8 um below the notch's
# bottom edge (from 6 um west of the corner to 18 um east of it) and within
# 6 um west of its west edge (up to 15 um above the corner) get one free site
# on each side while the rows are legalised, and lose it again afterwards.
proc in_box {box x0 y0 x1 y1} {
  return [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
}
set um [expr {round($dbu)}]
set corner_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {[in_box $box [expr {$notch_x - 6 * $um}] [expr {$notch_y - 8 * $um}] [expr {$notch_x + 18 * $um}] $notch_y] ||
      [in_box $box [expr {$notch_x - 6 * $um}] $notch_y $notch_x [expr {$notch_y + 15 * $um}]]} {
    lappend corner_cells $inst
  }
}
if {[llength $corner_cells] == 0} {
  error "no cells found at the notch corner"
}
puts "route: [llength $corner_cells] cells spread at the notch corner"
# (set on the database instances, since names with brackets would be read as
# patterns by set_placement_padding -instances)
foreach inst $corner_cells {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $corner_cells {
  dpl::set_padding_inst $inst 0 0
}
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
  -droute_end_iter 40 -drc_report_iter_step 10 -verbose 1
# kept before the checks, so that a route with errors can still be read
write_db $::env(LEVEL_DIR)/route/5_2_route_unchecked.odb

set antenna_nets [check_antennas -report_file $::env(LEVEL_DIR)/route/route_antennas.txt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules after detailed routing"
}
if {![design_is_routed]} {
  error "top has unrouted nets"
}
report_design_area

write_db $::env(LEVEL_DIR)/route/5_2_route.odb
