# hold misses on scan shift paths: a slower flavour for the launching flop
# After the threshold swaps on run 7d's ECO database every hold miss at ff
# (five endpoints, up to -3.0 ps) ran from a flip-flop's QN straight into the scan input
# of the next flip-flop of its chain, with no cell between them that the
# threshold swaps may slow. The launching flip-flop then takes the slower
# flavour (SL to L, L to R): in the swap stage on run 7d's ECO database
# (record top_swap_trial_1) the five launching flip-flops went from -3.0 to
# -0.0 ps of hold to +6.1 to +10.0 ps, with no cost to setup. A
# swap is kept only where hold through the flip-flop gains, setup through it
# keeps setup_margin, and setup and hold into its data and scan inputs keep
# their margins or lose nothing.
# Needs vt_swap.tcl (hold_slack, setup_slack, slower_flavour).

proc input_slack {cell delay scenes} {
  set slack 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock] || [get_property $pin lib_pin_name] eq "SE"} {
      continue
    }
    foreach path [find_timing_paths -path_delay $delay -to $pin -scenes $scenes] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
  }
  return $slack
}

# Hold paths at ff within hold_margin are taken, so that the swapped ones keep
# that margin.
proc swap_hold_launch_flops {report setup_margin hold_margin scenes rounds} {
  unset_case_analysis [get_ports scan_en]
  set slowed 0
  for {set round 0} {$round < $rounds} {incr round} {
    set names {}
    foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max $hold_margin] {
      if {[regexp {^(.+)/[^/]+$} [get_full_name [get_property $path startpoint]] -> name]} {
        lappend names $name
      }
    }
    set names [lsort -unique $names]
    set changed 0
    foreach name $names {
      set cell [get_cells -quiet $name]
      if {[llength $cell] != 1} {
        continue
      }
      set master [get_property $cell ref_name]
      if {![regexp {^(SDFH.+_ASAP7_75t_)(SL|L)$} $master -> base flavour]} {
        continue
      }
      set target [get_lib_cells -quiet */$base[dict get $::slower_flavour $flavour]]
      if {[llength $target] == 0} {
        continue
      }
      set before [hold_slack $cell]
      set setup_in [input_slack $cell max $scenes]
      set hold_in [input_slack $cell min ff]
      replace_cell $cell [lindex $target 0]
      set after [hold_slack $cell]
      set setup_in_after [input_slack $cell max $scenes]
      set hold_in_after [input_slack $cell min ff]
      if {$after <= $before || [setup_slack $cell $scenes] < $setup_margin || \
          ($setup_in_after < $setup_margin && $setup_in_after < $setup_in) || \
          ($hold_in_after < $hold_margin && $hold_in_after < $hold_in)} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        puts $report [format "  %s: %s kept, hold %.1f ps" $name $master $before]
      } else {
        puts $report [format "  %s: %s to %s, hold %.1f to %.1f ps" $name $master \
          [get_property [lindex $target 0] name] $before $after]
        incr slowed
        incr changed
      }
    }
    puts $report "round $round: [llength $names] flip-flops launch hold paths within $hold_margin ps, $changed swapped to a slower threshold"
    flush $report
    if {!$changed} {
      break
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return $slowed
}
