# Trial: a placement keep-out in the top's pdn database (KEEPOUT_TRIAL_BOXES,
# x0 y0 x1 y1 in um), written as the trial's own pdn database; the trial's
# placement then runs top_place.tcl on it.
read_db $::env(KEEPOUT_TRIAL_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {x0 y0 x1 y1} $::env(KEEPOUT_TRIAL_BOXES) {
  set box [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  puts "keep-out trial: placement blockage $x0 $y0 $x1 $y1 um"
}
file mkdir $::env(LEVEL_DIR)/pdn
write_db $::env(LEVEL_DIR)/pdn/2_3_pdn.odb
