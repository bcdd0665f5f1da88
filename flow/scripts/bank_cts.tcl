source $::env(FLOW_SCRIPTS)/bank_corners.tcl
source $::env(FLOW_SCRIPTS)/bank_reports.tcl
read_db $::env(LEVEL_DIR)/place/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M4 and M5 at about 20, so the tree is built and timed with M5's figures.
set_wire_rc -clock -layer M5

# clock tree
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# flip-flop clock pins below a clock net, through the tree's buffers
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend sinks [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    } elseif {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[clock_sinks $output]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# gated branches
# The tree builder leaves the branches behind the four clock gates about 30 ps
# ahead of the free-running flip-flops, which costs hold buffers on every port
# and staging path. Each gate gets delay buffers at its clock input until its
# branch lies within half a buffer delay of the free-running flip-flops.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gated {}
foreach gate $gates {
  dict set gated [$gate getName] [clock_sinks [[$gate findITerm GCLK] getNet]]
}
set all_flops [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set free {}
set gated_names {}
dict for {name pins} $gated {
  foreach pin $pins {
    dict set gated_names [get_full_name $pin] 1
  }
}
foreach pin $all_flops {
  if {![dict exists $gated_names [get_full_name $pin]]} {
    lappend free $pin
  }
}
set free_mean [mean_arrival $free]
puts [format "clock: %d free-running flip-flops at %.1f ps" [llength $free] $free_mean]
set step 0
dict for {name pins} $gated {
  for {set count 0} {$count < 4} {incr count} {
    set lag [expr {$free_mean - [mean_arrival $pins]}]
    puts [format "clock: %s, %d flip-flops, %.1f ps ahead" $name [llength $pins] $lag]
    if {$lag < 12.0} {
      break
    }
    set clock_pin [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock_pin \
      -buffer_name clkdelay_$step -net_name clkdelay_net_$step
    incr step
    estimate_parasitics -placement
  }
}

# memory clocks
# The tree builder delays the memories' branch to the flip-flops' insertion
# delay with a chain of buffers. The memories need 50 ps of hold on every
# input, while their input paths have over 250 ps of setup slack, so buffers
# of that chain are taken out until the memories are clocked about 50 ps
# ahead of the flip-flops.
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}
set flop_mean [mean_arrival $all_flops]
set memory_terms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend memory_terms $iterm
    }
  }
}
set memory_pins {}
foreach iterm $memory_terms {
  lappend memory_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
for {set count 0} {$count < 12} {incr count} {
  set lead [expr {$flop_mean - [mean_arrival $memory_pins]}]
  puts [format "clock: memories %.1f ps ahead of the flip-flops" $lead]
  if {$lead > 40.0} {
    break
  }
  set drivers {}
  foreach iterm $memory_terms {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match delaybuf* [[$driver getInst] getName]]} {
      dict set drivers [[$driver getInst] getName] 1
    }
  }
  if {![dict size $drivers]} {
    break
  }
  foreach name [dict keys $drivers] {
    bypass_buffer [$block findInst $name]
  }
  estimate_parasitics -placement
}
detailed_placement

# constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_bank_timing $::env(LEVEL_DIR)/cts/timing_tree.txt

# setup at SS in mode func
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose

# hold at SS and FF
# scan_en is left free, so that the shift paths into the scan inputs are
# repaired as well; shift hold does not depend on the period. scan_en itself
# is constant in both modes, so its paths to the scan enables are left out
# for the rest of this session.
unset_case_analysis [get_ports scan_en]
set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
set_false_path -hold -to $scan_enables
repair_timing -hold -hold_margin 5 -max_buffer_percent 40 -verbose
set_case_analysis 0 [get_ports scan_en]

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_bank_timing $::env(LEVEL_DIR)/cts/timing.txt

write_db $::env(LEVEL_DIR)/cts/4_cts.odb
