# threshold swaps on the ECO's routed top, judged on its extracted parasitics
# The ECO's hold repair times the nets that it makes without parasitics
# (EST-0027), and on run 7d two of its HB4xp67 delay cells in one path left
# -41.3 ps of setup at SS after extraction. A faster threshold flavour has the
# same outline and pins, so the routing stands and nothing is routed again.
# A swap is kept only while hold at ff keeps its margin, in both modes.
source $::env(FLOW_SCRIPTS)/top_back_corners.tcl
source $::env(FLOW_SCRIPTS)/top_back_reports.tcl
read_db $::env(LEVEL_DIR)/route/5_3_eco.odb
read_spef -corner ss $::env(LEVEL_DIR)/route/5_3_eco.spef
read_spef -corner ff $::env(LEVEL_DIR)/route/5_3_eco.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
set swap $::env(LEVEL_DIR)/swap
report_top_timing $swap/timing_before.txt

set setup_margin 10.0
set hold_margin 4.0
set faster {L SL R L}
# the clock tree's cells keep their flavour
set clock_cells {^(clkbuf|clkload|clockgrt|clkroot|delaybuf|clock)}
# scan_en is left free from here on, so that every check covers both modes
# at once (a change of case analysis would time the whole top again)
unset_case_analysis [get_ports scan_en]
# hold at ff through a cell's outputs
proc hold_slack {cell} {
  set slack 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach path [find_timing_paths -path_delay min -through $pin -scenes ff] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
  }
  return $slack
}
set swapped 0
set undone 0
for {set round 0} {$round < 6} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes {ss ff} -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  # names first, since a netlist edit ends the paths found before it
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [regexp {^(.+)/[^/]+$} [get_full_name $pin] -> name]} {
        lappend names $name
      }
    }
  }
  set changed 0
  foreach name [lsort -unique $names] {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[regexp $clock_cells $name] || [regexp {^(SDFH|ICG)} $master] || ![regexp {^(.+_ASAP7_75t_)(L|R)$} $master -> base flavour]} {
      continue
    }
    set target [get_lib_cells -quiet */$base[dict get $faster $flavour]]
    if {[llength $target] == 0} {
      continue
    }
    replace_cell $cell [lindex $target 0]
    if {[hold_slack $cell] < $hold_margin} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      incr undone
    } else {
      incr swapped
      incr changed
    }
  }
  puts "swap: round $round, [llength $paths] endpoints within $setup_margin ps, $changed swaps"
  if {!$changed} {
    break
  }
}
puts "swap: $swapped cells swapped to a faster threshold, $undone swaps undone for hold"

# the last hold misses at ff take a slower threshold flavour on their data
# path, where setup keeps its margin
set slower {SL L L R}
proc setup_slack {cell} {
  set slack 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach path [find_timing_paths -path_delay max -through $pin -scenes {ss ff}] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
  }
  return $slack
}
set slowed 0
for {set round 0} {$round < 4} {incr round} {
  set names {}
  foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 200 -endpoint_path_count 1 \
    -slack_max 0.0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [regexp {^(.+)/[^/]+$} [get_full_name $pin] -> name]} {
        lappend names $name
      }
    }
  }
  set changed 0
  foreach name [lsort -unique $names] {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[regexp $clock_cells $name] || [regexp {^(SDFH|ICG|DFF)} $master] || ![regexp {^(.+_ASAP7_75t_)(SL|L)$} $master -> base flavour]} {
      continue
    }
    set target [get_lib_cells -quiet */$base[dict get $slower $flavour]]
    if {[llength $target] == 0} {
      continue
    }
    set before [hold_slack $cell]
    replace_cell $cell [lindex $target 0]
    if {[setup_slack $cell] < $setup_margin || [hold_slack $cell] <= $before} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    } else {
      incr slowed
      incr changed
    }
  }
  puts "swap: round $round, [llength [lsort -unique $names]] cells on hold misses, $changed swapped to a slower threshold"
  if {!$changed} {
    break
  }
}
puts "swap: $slowed cells swapped to a slower threshold for hold"
set_case_analysis 0 [get_ports scan_en]
report_top_timing $swap/timing_after.txt
write_db $::env(LEVEL_DIR)/route/5_4_swap.odb
