# late port registers: faster clock cells above them, on extracted parasitics
# The clock plan puts the registers on port paths at the mean arrival. On run
# top_route_6 the dlv_data registers at the west end of one leaf net of
# u_egress's output clock (a 147 um net on M5 and M6 with 12 leaf buffers and
# delay cells) came up to 58.9 ps behind the port registers' mean after
# extraction, while the global routes had put every port register within
# 28.5 ps of it (trial top_clock_trial_3). A faster threshold flavour has the
# same outline and pins, so the routing and the parasitics stand: the clock
# cells within `levels` of each late register (its leaf buffer and the one
# above) take the SL flavour, round by round, until no port register lies
# more than late_ps behind the mean; those more than late_ps ahead of it take
# a slower flavour on the same cells. The same trial took the latest port
# register from +58.9 to +40.9 ps with 10 cells.

# flip-flops on paths from the data inputs or to the outputs
proc port_register_clock_pins {} {
  set cells [dict create]
  foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 1 && [string match SDFH* [get_property $cell ref_name]]} {
      dict set cells [get_full_name $cell] 1
    }
  }
  return [lmap name [dict keys $cells] {get_pins $name/CLK}]
}

# the clock cells that drive a clock pin, nearest first, up to the root
proc clock_path_cells {pin} {
  set cells {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend cells [$inst getName]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $cells
}

proc port_arrival_stats {pins} {
  set vals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  set sum 0.0
  foreach val $vals {
    set sum [expr {$sum + $val}]
  }
  set mean [expr {$sum / [llength $vals]}]
  return [list $mean [expr {[lindex $vals 0] - $mean}] [expr {[lindex $vals end] - $mean}]]
}

# Port registers more than late_ps ahead of the mean take the next slower
# flavour on the same cells (SL to L, L to R), which makes them later.
set port_clock_slower {SL L L R}
proc swap_late_port_clocks {report late_ps levels rounds} {
  set pins [port_register_clock_pins]
  if {[llength $pins] == 0} {
    error "no port registers found"
  }
  lassign [port_arrival_stats $pins] mean early late
  puts $report [format "port registers: %d, mean arrival %.1f ps at ss, earliest %+.1f ps, latest %+.1f ps" \
    [llength $pins] $mean $early $late]
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set names [dict create]
    set count 0
    set early_count 0
    foreach pin $pins {
      set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
      if {abs($offset) > $late_ps} {
        incr [expr {$offset > 0 ? "count" : "early_count"}]
        foreach name [lrange [clock_path_cells $pin] 0 [expr {$levels - 1}]] {
          # a cell above both late and early registers is left alone
          if {[dict exists $names $name] && [dict get $names $name] != ($offset > 0)} {
            dict set names $name -1
          } elseif {![dict exists $names $name]} {
            dict set names $name [expr {$offset > 0}]
          }
        }
      }
    }
    set changed 0
    dict for {name late} $names {
      if {$late < 0} {
        continue
      }
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} $master -> base flavour]} {
        continue
      }
      if {$late} {
        set flavour [expr {$flavour eq "SL" ? "" : "SL"}]
      } elseif {[dict exists $::port_clock_slower $flavour]} {
        set flavour [dict get $::port_clock_slower $flavour]
      } else {
        set flavour ""
      }
      if {$flavour eq ""} {
        continue
      }
      set target [get_lib_cells -quiet */$base$flavour]
      if {[llength $target] == 0} {
        continue
      }
      replace_cell $cell [lindex $target 0]
      puts $report "  $name: $master to [get_property [lindex $target 0] name]"
      incr changed
    }
    lassign [port_arrival_stats $pins] mean early late
    puts $report [format "round %d: %d port registers over %.1f ps behind the mean and %d ahead, %d clock cells swapped; mean %.1f ps, earliest %+.1f ps, latest %+.1f ps" \
      $round $count $late_ps $early_count $changed $mean $early $late]
    flush $report
    incr swapped $changed
    if {$changed == 0} {
      break
    }
  }
  return $swapped
}
