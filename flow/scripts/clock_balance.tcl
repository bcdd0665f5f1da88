# clock branches balanced on global routes, for the global-route stage and
# the clock trial
# A branch is a clock gate's (step "gates", against the median of all of the
# top's flip-flops) or a net that clocks flip-flops (step "leaves", against
# a percentile), both taken at the start of the step. A branch is early when
# its flip-flops' mean arrival at SS lies more than step_ps ahead of the aim
# and its latest flip-flop is ahead of the aim as well; it then gets one
# delay cell ahead of its gate or driver. A branch's flip-flops are all those
# that the delay cell would delay: in run 7a (record top_place_4) 208 of the
# 924 leaf nets also drove a buffer or a clock gate, whose flip-flops the
# earlier test did not count, and the leaf rounds took the 99th percentile
# from 494.0 to 529.7 ps. Each round is
# followed by an incremental global route and new parasitics, and the
# flip-flops' spread goes to the report.

proc flop_clock_pins {} {
  return [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
}
proc spread {report tag} {
  set vals [lsort -real [lmap pin [flop_clock_pins] {get_property $pin arrival_max_rise}]]
  set n [llength $vals]
  if {$n == 0} {
    error "no flip-flop clock pins"
  }
  puts $report [format "%-10s %5d flip-flops: min %.1f, 1%% %.1f, median %.1f, 99%% %.1f, max %.1f ps" \
    $tag $n [lindex $vals 0] [lindex $vals [expr {$n / 100}]] [lindex $vals [expr {$n / 2}]] \
    [lindex $vals [expr {$n * 99 / 100}]] [lindex $vals end]]
  flush $report
  return $vals
}
# flip-flop clock pins below a net, through buffers and clock gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend sinks [get_pins [$inst getName]/CLK]
    } elseif {[string match BUF* $master] || [string match ICG* $master]} {
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[clock_sinks $output]
      }
    }
  }
  return $sinks
}
# branches of a step: the clock input that a delay cell goes ahead of, and
# the branch's flip-flop clock pins
proc branches {step} {
  set result {}
  if {$step eq "gates"} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set pins [clock_sinks [[$inst findITerm GCLK] getNet]]
        if {[llength $pins] > 0} {
          lappend result [list [get_pins [$inst getName]/CLK] $pins]
        }
      }
    }
  } elseif {$step eq "leaves"} {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set direct 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          incr direct
        }
      }
      set driver [$net getFirstOutput]
      if {$direct == 0 || $driver eq "NULL"} {
        continue
      }
      # A net that also drives buffers or gates is an upper net of its tree,
      # and the flip-flops below those are later than its own. Counted as one
      # branch with them, its own flip-flops were never delayed (397 to 448 ps
      # against a median of 481 ps in record clean_build_3), so they form a
      # branch of their own, whose delay cell drives only them.
      set pins [clock_sinks $net]
      if {[llength $pins] > $direct} {
        set own {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend own [get_pins [[$iterm getInst] getName]/CLK]
          }
        }
        lappend result [list $own $own]
        continue
      }
      set inst [$driver getInst]
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      lappend result [list [get_pins [$inst getName]/$input] $pins]
    }
  } else {
    error "unknown balance step $step"
  }
  return $result
}

# rounds of delay cells for each step in steps; returns the number of cells
proc balance_clock_branches {report steps rounds percentile step_ps cell prefix vals} {
  set count 0
  foreach step $steps {
    # the aim is taken once a step: taken again each round, it rose with
    # the delayed branches and took the latest flip-flops along
    set share [expr {$step eq "gates" ? 50 : $percentile}]
    set aim [lindex $vals [expr {int([llength $vals] * $share / 100)}]]
    for {set round 0} {$round < $rounds} {incr round} {
      set loads {}
      set all [branches $step]
      foreach branch $all {
        lassign $branch input pins
        set sum 0.0
        set latest 0.0
        foreach pin $pins {
          set arrival [get_property $pin arrival_max_rise]
          set sum [expr {$sum + $arrival}]
          set latest [expr {max($latest, $arrival)}]
        }
        if {$aim - $sum / [llength $pins] > $step_ps && $latest < $aim} {
          lappend loads $input
        }
      }
      puts $report [format "%s round %d: aim %.1f ps, %d of %d branches early" $step $round $aim [llength $loads] [llength $all]]
      if {[llength $loads] == 0} {
        break
      }
      global_route -start_incremental -allow_congestion
      foreach load $loads {
        insert_buffer -buffer_cell $cell -load_pins $load \
          -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
        incr count
      }
      detailed_placement
      global_route -end_incremental -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion
      estimate_parasitics -global_routing
      set vals [spread $report "$step $round"]
    }
  }
  return $count
}
