# Trial: a placed top (PLACE_TRIAL_DB) with the global-route stage's bank pin
# buffers, routed globally with the stage's layers and adjustments. The clock
# nets, which have no tree yet, and the supply nets are left out. Prints the
# total overflow of the congestion report and its gcells by 5 um column. The
# database is not kept.
source $::env(FLOW_SCRIPTS)/top_back_corners.tcl
read_db $::env(PLACE_TRIAL_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set name $::env(PLACE_TRIAL_NAME)

# PLACE_TRIAL_RELEASE: the keep-out's boxes (x0 y0 x1 y1 in um), whose
# placement blockages are removed ahead of the bank pin buffers, so that the
# keep-out holds the placer's cells only and the pin buffers still stand
# beside their pins
if {[info exists ::env(PLACE_TRIAL_RELEASE)] && $::env(PLACE_TRIAL_RELEASE) ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach {x0 y0 x1 y1} $::env(PLACE_TRIAL_RELEASE) {
    set wanted [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    set found 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $wanted} {
        odb::dbBlockage_destroy $blockage
        incr found
      }
    }
    if {$found != 1} {
      error "place trial $name: $found placement blockages at $x0 $y0 $x1 $y1 um, expected 1"
    }
    puts "place trial $name: keep-out $x0 $y0 $x1 $y1 um removed"
  }
}

# the stage's bank pin buffers
source $::env(FLOW_SCRIPTS)/top_bank_buffers.tcl
set buffer_report [open $::env(PLACE_TRIAL_DIR)/bank_buffers_$name.txt w]
detailed_placement
bank_pin_buffers $::env(BANK_PIN_LIMIT) $::env(BANK_PIN_INPUT_CELL) $::env(BANK_PIN_OUTPUT_CELL) 1.5 $buffer_report
close $buffer_report
detailed_placement

# nets of more than 500 pins: the clocks without their tree, and the supplies
set left_out 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getITermCount] > 500} {
    $net setSpecial
    incr left_out
  }
}
puts "place trial $name: $left_out nets of more than 500 pins left out"

set report $::env(PLACE_TRIAL_DIR)/congestion_$name.rpt
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -congestion_report_file $report

set total 0
set count 0
set columns {}
set source [open $report]
while {[gets $source line] >= 0} {
  if {[regexp {overflow:(\d+)} $line -> overflow]} {
    incr total $overflow
    incr count
  } elseif {[regexp {bbox = \(([0-9.]+),} $line -> x]} {
    dict incr columns [expr {int($x / 5) * 5}]
  }
}
close $source
puts "place trial $name: overflow $total in $count gcells"
foreach {column gcells} [lsort -stride 2 -integer -index 1 -decreasing $columns] {
  puts "place trial $name: x $column to [expr {$column + 5}] um, $gcells gcells"
}
