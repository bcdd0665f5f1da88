source $::env(FLOW_SCRIPTS)/libraries.tcl
read_liberty $::env(BANK_LIB)
read_db $::env(LEVEL_DIR)/floorplan/2_1_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan flip-flops
# scan_replace has no ASAP7 scan equivalent to map to, so every DFFHQN is
# replaced here by the SDFH of the same drive and threshold, under the same name.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flip-flops replaced"

# coarse placement for the chain order
global_placement -skip_nesterov_place -density $::env(PLACE_DENSITY)

# chain order
# Flip-flops are taken in a serpentine over bands of rows, from the north edge
# down, and the order is cut into chains of equal length. A flip-flop of a reset
# synchroniser is never last in a chain, so that no chain ends on its first stage.
set band 5.4
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key [$inst getName]]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -decreasing -index 0 $flops]
set order {}
foreach flop $flops {
  lappend order [lindex $flop 2]
}

set chains $::env(SCAN_CHAINS)
set length [expr {([llength $order] + $chains - 1) / $chains}]
set tied_nets {}
set report [open $::env(LEVEL_DIR)/scan/chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  if {[string match *reset_sync* [lindex $members end]]} {
    set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
  }

  # scan_in to the first flip-flop
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach name $members {
    set flop [$block findInst $name]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # last flip-flop to scan_out, which the RTL ties low
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL"} {
    lappend tied_nets $tied
  }
  $port connect $previous

  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
  foreach name $members {
    puts $report "  $name"
  }
}

# bank chains
# Each bank's chains enter on the top scan inputs that the RTL gives it and
# leave on the top scan outputs of the same numbers.
set bank_chains $::env(BANK_SCAN_CHAINS)
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set inst [$block findInst $bank]
  for {set bit 0} {$bit < $bank_chains} {incr bit} {
    set top_chain [expr {$chains + [string index $bank end] * $bank_chains + $bit}]
    set pin [$inst findITerm "scan_out\[$bit\]"]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${bank}_scan_out\[$bit\]"]
      $pin connect $net
    }
    set port [$block findBTerm "scan_out\[$top_chain\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL"} {
      lappend tied_nets $tied
    }
    $port connect $net
    puts $report "chain $top_chain scan_in\[$top_chain\] scan_out\[$top_chain\] $bank chain $bit"
  }
}
close $report

# the coarse placement served the chain order only
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}

# the constant drivers of the former scan_out nets
proc remove_constant_driver {net} {
  set block [ord::get_db_block]
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    puts "scan: removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_constant_driver $input
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach net [lsort -unique $tied_nets] {
  remove_constant_driver $net
}

write_db $::env(LEVEL_DIR)/scan/2_2_scan.odb
