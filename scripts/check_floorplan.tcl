# usage: FLOORPLAN_ODB=placed.odb FLOW_CONFIG=config.mk openroad -exit -no_init check_floorplan.tcl

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_floorplan: $failures failures"
    exit 1
  }
  puts "check_floorplan: pass"
  exit 0
}

# inputs
foreach name {FLOORPLAN_ODB FLOW_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL input $name is not given or not readable"
    exit 1
  }
}

# flow settings
set settings {}
set file [open $::env(FLOW_CONFIG)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(?:export\s+|override\s+)*([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $file
foreach key {CORE_UTILIZATION MACRO_HALO PIN_CORNER SCAN_CHAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL} {
  if {![dict exists $settings $key]} {
    fail "setting $key is missing from $::env(FLOW_CONFIG)"
  }
}
if {$failures > 0} {
  finish
}

set utilization_target 54
set utilization_tolerance 6
set chains_expected 2
set corner_expected 0.5
set top_layer M5
if {[dict get $settings CORE_UTILIZATION] != $utilization_target} {
  fail "CORE_UTILIZATION is [dict get $settings CORE_UTILIZATION], the start utilization is $utilization_target"
}
if {[dict get $settings SCAN_CHAINS] != $chains_expected} {
  fail "SCAN_CHAINS is [dict get $settings SCAN_CHAINS], the bank has $chains_expected chains"
}
if {[dict get $settings PIN_CORNER] > $corner_expected} {
  fail "PIN_CORNER is [dict get $settings PIN_CORNER], more than half of an edge"
}

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# routing layers
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL} {
  set layer [$tech findLayer [dict get $settings $key]]
  if {$layer eq "NULL"} {
    fail "$key names no layer"
  } elseif {[$layer getRoutingLevel] > $top_level} {
    fail "$key is [dict get $settings $key], above $top_layer"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "supply wire of [$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

# macro orientation and keep-outs
set core [$block getCoreArea]
set crowded {}
set halo [expr {round([dict get $settings MACRO_HALO] * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro [$inst getName] is turned to [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
}
if {[llength $macros] != 6} {
  fail "[llength $macros] macros, the bank has six"
}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      fail "row [$row getName] enters the keep-out of [$macro getName]"
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo && [$box xMax] > [$keepout xMin] - $halo &&
        [$box yMin] < [$keepout yMax] + $halo && [$box yMax] > [$keepout yMin] - $halo} {
      if {[$macro getName] ni $crowded} {
        fail "cell [$inst getName] lies in the keep-out of [$macro getName]"
        lappend crowded [$macro getName]
      }
    }
  }
}

# utilization of cells, taps and macros over the core
set core_area [expr {[$core dx] * double([$core dy])}]
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f%%, core %.2f x %.2f um" $utilization [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail [format "utilization %.1f%% is not within %d points of %d%%" $utilization $utilization_tolerance $utilization_target]
}

# pin sides
set die [$block getDieArea]
set corner [dict get $settings PIN_CORNER]
set west_limit [expr {[$die xMin] + (1.0 - $corner) * [$die dx]}]
set south_limit [expr {[$die yMin] + (1.0 - $corner) * [$die dy]}]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "port [$bterm getName] has no pin"
    continue
  }
  foreach bpin $bpins {
    set box [$bpin getBBox]
    set north [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $west_limit}]
    set east [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $south_limit}]
    if {!$north && !$east} {
      fail "port [$bterm getName] is outside the northeast corner"
    }
  }
}

# scan chains, traced from each scan_in port through buffers to scan_out
proc next_in_chain {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop [$inst getName]]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
  } elseif {[regexp {^(DFF|ASYNC_DFF|SDFL)} $master]} {
    fail "flip-flop [$inst getName] is $master, not a scan flip-flop"
  }
}
set chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    if {$net eq "NULL"} {
      fail "chain $chain is open after $length flip-flops"
      break
    }
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      fail "chain $chain branches or ends after $length flip-flops: $next"
      break
    }
    lassign [lindex $next 0] kind name
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $name"
      }
      break
    }
    if {[dict get $flops $name]} {
      fail "flip-flop $name is in two chains or a loop"
      break
    }
    dict set flops $name 1
    incr length
    set net [[[$block findInst $name] findITerm QN] getNet]
  }
  puts "chain $chain: $length flip-flops"
  if {$length > 0} {
    incr chains
  }
}
if {$chains != [dict get $settings SCAN_CHAINS]} {
  fail "$chains scan chains found, SCAN_CHAINS is [dict get $settings SCAN_CHAINS]"
}
set outside 0
dict for {name stitched} $flops {
  if {!$stitched} {
    incr outside
  }
}
if {$outside > 0} {
  fail "$outside scan flip-flops are in no chain"
}

finish
