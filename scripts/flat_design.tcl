# rob_top linked flat with its four banks, for the checks across both levels
# Needs incomplete (reports why the check cannot run) from the caller. Returns
# 1 when parasitics were read, 0 when the netlists stand without wires.
source [file join [file dirname [info script]] check_libraries.tcl]

proc read_flat_design {corners report_dir} {
  foreach name {TOP_NETLIST BANK_NETLIST FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      incomplete "$name is not set"
    }
  }
  foreach name {TOP_NETLIST BANK_NETLIST} {
    if {![file readable $::env($name)]} {
      incomplete "$name $::env($name) is not readable"
    }
  }

  # libraries, one session corner for each kit corner
  define_corners {*}[dict keys $corners]
  dict for {corner kit_corner} $corners {
    if {[catch {read_kit_corner $kit_corner $corner} message]} {
      incomplete $message
    }
  }

  # the top netlist and one bank definition for its four instances
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(BANK_NETLIST)
  if {![link_design rob_top]} {
    incomplete "rob_top does not link"
  }
  foreach index {0 1 2 3} {
    set bank [get_cells -quiet u_bank$index]
    if {[llength $bank] != 1 || ![get_property $bank is_hierarchical] || [get_property $bank ref_name] ne "rob_bank"} {
      incomplete "u_bank$index is not an instance of the bank netlist"
    }
  }

  # parasitics of each level, the bank's at every instance
  set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
  set bank_spef [expr {[info exists ::env(BANK_SPEF)] ? $::env(BANK_SPEF) : ""}]
  if {$top_spef eq "" && $bank_spef eq ""} {
    puts "NOTE no parasitics: the netlists are timed without wires, so this is an estimate and never a pass"
    return 0
  }
  foreach spef [list $top_spef $bank_spef] {
    if {$spef eq "" || ![file readable $spef]} {
      incomplete "parasitics of both levels are needed, TOP_SPEF '$top_spef' and BANK_SPEF '$bank_spef'"
    }
  }
  # ASAP7 has one set of extraction rules, so each file serves every corner.
  # The files are read without -corner, because in this OpenSTA each read
  # for a corner replaces that corner's earlier parasitics.
  read_spef $top_spef
  foreach index {0 1 2 3} {
    read_spef -path u_bank$index $bank_spef
  }
  puts "NOTE parasitics: $top_spef, and $bank_spef at u_bank0..3"

  # drivers that neither file annotates, listed for the reader
  report_parasitic_annotation -report_unannotated > $report_dir/parasitic_annotation.txt
  set file [open $report_dir/parasitic_annotation.txt]
  set text [read $file]
  close $file
  if {[regexp {Found (\d+) unannotated drivers} $text -> unannotated] && [regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts "FIGURE flat_unannotated_drivers [expr {$unannotated + $partial}]"
  } else {
    incomplete "no parasitic annotation report"
  }
  # of those, the drivers whose net reaches a load: a net without loads (a
  # dummy clock load's output, an unused input) has nothing to annotate
  set loaded {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 1} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      # an input port's net bears the port's name
      set net [get_nets -quiet $name]
    } else {
      incomplete "unannotated driver $name not found in the design"
    }
    if {[llength $net] == 0} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
      lappend loaded $name
    }
  }
  puts "FIGURE flat_unannotated_drivers_with_loads [llength $loaded]"
  foreach name [lrange $loaded 0 9] {
    puts "NOTE unannotated driver with loads: $name"
  }
  return 1
}

# clock pins of the top net and of the bank's net; hundreds mean no tree yet
proc clock_trees_built {} {
  set top_pins [llength [get_pins -quiet -of_objects [get_nets clk]]]
  set bank_pins [llength [get_pins -quiet -of_objects [get_nets u_bank0/clk]]]
  set ::clock_net_pins [list $top_pins $bank_pins]
  return [expr {$top_pins <= 100 && $bank_pins <= 100}]
}
