# Trial: the global route of the top's global-route stage database again,
# with the repair buffers of the hub junction left in place (HUB_TRIAL_MODE
# base), given placement padding (pad) or moved along x (spread). The
# database is not kept. The trial prints the total overflow of the
# congestion report and its gcells by 5 um column, so that the three modes
# can be set side by side.
source $::env(FLOW_SCRIPTS)/top_back_corners.tcl
read_db $::env(LEVEL_DIR)/route/5_1_grt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the stage's routing layers and adjustments
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers

# the buffers that repair_design added on long wires and for load slew
set names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match wire* $name] || [string match load_slew* $name]} {
    lappend names $name
  }
}
set mode $::env(HUB_TRIAL_MODE)
puts "hub trial $mode: [llength $names] repair buffers"

# the junction of the hub channels, west of the vertical channel
lassign $::env(HUB_TRIAL_WINDOW) wx0 wy0 wx1 wy1
if {$mode eq "pad"} {
  set_placement_padding -instances [get_cells $names] -left $::env(HUB_TRIAL_PAD) -right $::env(HUB_TRIAL_PAD)
  detailed_placement
} elseif {$mode eq "spread"} {
  # nine steps of 3 um along x, in turn, for the buffers in the window
  set moved 0
  foreach name $names {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu)}]
    if {$x < $wx0 || $x > $wx1 || $y < $wy0 || $y > $wy1} {
      continue
    }
    set dx [expr {(($moved % 9) - 4) * 3.0}]
    incr moved
    $inst setLocation [expr {round(($x + $dx) * $dbu)}] [expr {round($y * $dbu)}]
  }
  puts "hub trial $mode: $moved buffers moved"
  detailed_placement
} elseif {$mode ne "base"} {
  error "unknown HUB_TRIAL_MODE $mode"
}
check_placement

set report $::env(LEVEL_DIR)/hub_trial/congestion_$mode.rpt
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -congestion_report_file $report

# total overflow and gcells by column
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
puts "hub trial $mode: overflow $total in $count gcells"
foreach {column gcells} [lsort -stride 2 -integer -index 1 -decreasing $columns] {
  puts "hub trial $mode: x $column to [expr {$column + 5}] um, $gcells gcells"
}
