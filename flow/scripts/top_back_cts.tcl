source $::env(FLOW_SCRIPTS)/top_back_corners.tcl
source $::env(FLOW_SCRIPTS)/top_back_reports.tcl
read_db $::env(LEVEL_DIR)/place/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M5 and above at about 19, so the tree is built and timed with M5's figures.
set_wire_rc -clock -layer M5

# banks and register files off the tree
# The tree builder puts every macro clock pin on one macro tree with the clock
# gates and balances it against the register tree with the bank's insertion
# delay. It did so with chains of up to 16 delay buffers on both trees, which
# clocked the top's flip-flops at 722 ps and cost hold buffers on every port
# through the 5% derate. The banks and register files are therefore taken off
# and joined to the finished tree by their own buffers.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}

# clock tree
# Each leaf drives at most CTS_LEAF_SIZE flip-flops within CTS_LEAF_DIAMETER.
# With the tool's own clusters one leaf of run 7d drove 15 flip-flops of
# u_admit spread up the hub column, 107 ps of slew at TT against 60 ps.
# The builder's own avoidance of macros and blockages moved 99 leaf buffers
# more than 15 um from their flip-flops, most onto one line below the west
# bank, so it is left off and the legalizer places the buffers (record
# top_cts_5).
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_LEAF_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_LEAF_DIAMETER) -repair_clock_nets -no_obstruction_aware
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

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

# bank insertion delay
# The model's max_clock_tree_path is the bank's latest flip-flop (248.4 ps
# at SS); aimed by it, the routed banks' flip-flops came 27 ps ahead of the
# top's mean and the skew through the hierarchy was 106.7 ps (run
# top_route_6). The mean of the bank's flip-flops behind its pin is used.
set flop_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set flop_mean [mean_arrival $flop_pins]
set insertion $::env(BANK_CLOCK_INSERTION)
set clock_report [open $::env(LEVEL_DIR)/cts/clock.txt w]
puts $clock_report [format "flip-flops: %d, mean arrival %.1f ps at ss" [llength $flop_pins] $flop_mean]
puts $clock_report [format "bank insertion delay, mean of its flip-flops: %.1f ps" $insertion]

# gated branches
# A branch behind a clock gate that is early by more than half a buffer delay
# gets delay buffers at its gate's clock input, since an early branch costs
# hold buffers on every path into it.
set gate_step 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pins [clock_sinks [[$inst findITerm GCLK] getNet]]
  if {[llength $pins] == 0} {
    continue
  }
  for {set count 0} {$count < 4} {incr count} {
    set lag [expr {$flop_mean - [mean_arrival $pins]}]
    if {$lag < 12.0} {
      break
    }
    set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock_pin \
      -buffer_name gatedelay_$gate_step -net_name gatedelay_net_$gate_step
    incr gate_step
    estimate_parasitics -placement
  }
  puts $clock_report [format "%s: %d flip-flops, %.1f ps ahead" [$inst getName] [llength $pins] \
    [expr {$flop_mean - [mean_arrival $pins]}]]
}
set flop_mean [mean_arrival $flop_pins]
puts $clock_report [format "flip-flops after the gated branches: mean arrival %.1f ps" $flop_mean]

# free-running tree nets
proc upstream_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [[[$driver getInst] findITerm A] getNet]
}
proc free_running {net} {
  while {$net ne ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [upstream_net $net]
  }
  return 0
}
set tree_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match clkbuf* [[$driver getInst] getName]] && [free_running $net]} {
    lappend tree_nets $net
  }
}

proc source_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  return [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
}
proc source_location {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set box [[[ord::get_db_block] findBTerm clk] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return [[$driver getInst] getLocation]
}

# bank clock branches
# The banks are aimed at about 150 ps and three of their pins lie over 100 um
# from the clock port. Each bank gets a branch buffer of its own beside the
# port, so that the bank wires load neither the root net nor the tree's upper
# nets, and no bank wire loads another's.
lassign [source_location $clock_net] port_x port_y
set core [$block getCoreArea]
set bank_nets {}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] ${bank}_clkroot]
  $branch setLocation [expr {max([$core xMin], min($port_x, [$core xMax] - 2 * $dbu))}] \
    [expr {max([$core yMin], min($port_y, [$core yMax] - $dbu)) - 2 * $dbu}]
  $branch setPlacementStatus PLACED
  set bank_net [odb::dbNet_create $block ${bank}_clkroot_net]
  $bank_net setSigType CLOCK
  [$branch findITerm A] connect $clock_net
  [$branch findITerm Y] connect $bank_net
  dict set bank_nets $bank $bank_net
}
estimate_parasitics -placement

# macro clock buffers
# Each macro clock pin gets its own buffer beside it, fed from the free-running
# tree net whose arrival and place suit it best. A bank's pin is aimed at the
# flip-flops' mean less the bank's insertion delay. A register file needs
# about 50 ps of hold on its inputs, which have setup slack to spare, so it is
# clocked 45 ps ahead of the flip-flops.
set file_lead 45.0
set buffer_delay 40.0
set macro_pins {}
set targets {}
set index 0
foreach pin_spec $macro_clock_pins {
  lassign $pin_spec macro_name pin_name
  set macro [$block findInst $macro_name]
  set iterm [$macro findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[$macro getMaster] getName] eq "rob_bank"} {
    set target [expr {$flop_mean - $insertion}]
    set master BUFx24_ASAP7_75t_L
  } else {
    set target [expr {$flop_mean - $file_lead}]
    set master BUFx12f_ASAP7_75t_L
  }

  # source net by arrival and distance; a wire costs about 0.5 ps a um
  set best ""
  set best_cost 1e9
  set candidates $tree_nets
  if {[[$macro getMaster] getName] eq "rob_bank"} {
    set candidates [list [dict get $bank_nets $macro_name]]
  }
  foreach net $candidates {
    lassign [source_location $net] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set arrival [expr {[source_arrival $net] + $buffer_delay + 0.3 * $distance}]
    set cost [expr {abs($arrival - $target) + 0.2 * $distance + ($arrival > $target + 10.0 ? 1e6 : 0)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }

  # the buffer stands just outside the macro edge that is nearest to the pin
  set macro_box [$macro getBBox]
  set gaps [list [expr {abs([$macro_box xMax] - $pin_x)}] [expr {abs($pin_x - [$macro_box xMin])}] \
    [expr {abs([$macro_box yMax] - $pin_y)}] [expr {abs($pin_y - [$macro_box yMin])}]]
  set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
  set x $pin_x
  set y $pin_y
  switch $side {
    0 { set x [expr {[$macro_box xMax] + round(1.5 * $dbu)}] }
    1 { set x [expr {[$macro_box xMin] - round(3.0 * $dbu)}] }
    2 { set y [expr {[$macro_box yMax] + round(1.5 * $dbu)}] }
    3 { set y [expr {[$macro_box yMin] - round(3.0 * $dbu)}] }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] macroclk_$index]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macroclk_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend macro_pins [get_pins $macro_name/$pin_name]
  lappend targets $target
  puts $clock_report [format "%s/%s from %s, cost %.1f" $macro_name $pin_name [$best getName] $best_cost]
  incr index
}
if {[llength $macro_pins] != 14} {
  error "expected 14 macro clock pins (four banks, five register files), found [llength $macro_pins]"
}
global_connect
detailed_placement
estimate_parasitics -placement

# The clock port and the bank wires put the bank pins up to about 90 ps behind
# their aim, which cannot be won back, so the rest of the tree is delayed at
# its root by buffers until the latest bank is no longer late.
proc latest_bank {macro_pins targets} {
  set latest -1e9
  for {set index 0} {$index < [llength $macro_pins]} {incr index} {
    set pin [lindex $macro_pins $index]
    if {[string match u_bank* [get_full_name $pin]]} {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise] - [lindex $targets $index])}]
    }
  }
  return $latest
}
set root_step 0
while {[latest_bank $macro_pins $targets] > 15.0 && $root_step < 8} {
  set root_loads {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && ![string match *_clkroot [[$iterm getInst] getName]]} {
      lappend root_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $root_loads \
    -buffer_name clkroot_delay_$root_step -net_name clkroot_delay_net_$root_step
  estimate_parasitics -placement
  set shift [expr {[mean_arrival $flop_pins] - $flop_mean}]
  set flop_mean [mean_arrival $flop_pins]
  set shifted {}
  foreach target $targets {
    lappend shifted [expr {$target + $shift}]
  }
  set targets $shifted
  incr root_step
}
puts $clock_report [format "tree root delayed by %d buffers: flip-flops at %.1f ps" $root_step $flop_mean]

# A long wire to a far bank gets a repeater, then a pin that is still late
# moves its buffer one level up the tree, and one that is early gets delay
# buffers, until each lies within 15 ps of its aim.
repair_clock_nets
estimate_parasitics -placement
set delay_step 0
for {set round 0} {$round < 6} {incr round} {
  set changed 0
  for {set index 0} {$index < [llength $macro_pins]} {incr index} {
    set pin [lindex $macro_pins $index]
    set error [expr {[get_property $pin arrival_max_rise] - [lindex $targets $index]}]
    if {$error > 15.0} {
      set input [[$block findInst macroclk_$index] findITerm A]
      set upper [upstream_net [$input getNet]]
      if {$upper eq "" || $upper eq "NULL"} {
        continue
      }
      $input disconnect
      $input connect $upper
      estimate_parasitics -placement
      incr changed
    } elseif {$error < -15.0} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins macroclk_$index/A] \
        -buffer_name macrodelay_$delay_step -net_name macrodelay_net_$delay_step
      estimate_parasitics -placement
      incr delay_step
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}
for {set index 0} {$index < [llength $macro_pins]} {incr index} {
  set pin [lindex $macro_pins $index]
  puts $clock_report [format "%s: %.1f ps, aim %.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [lindex $targets $index]]
}
close $clock_report
detailed_placement
write_db $::env(LEVEL_DIR)/cts/4_1_tree.odb

# constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_top_timing $::env(LEVEL_DIR)/cts/timing_tree.txt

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
# The hold buffers of the kit (HB1 to HB4) give several times the delay of a
# BUFx2 in one cell; the platform bars them with every other xp cell.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 40 -verbose
set_case_analysis 0 [get_ports scan_en]

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_top_timing $::env(LEVEL_DIR)/cts/timing.txt

write_db $::env(LEVEL_DIR)/cts/4_cts.odb
