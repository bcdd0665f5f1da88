source $::env(FLOW_SCRIPTS)/libraries.tcl
read_liberty $::env(BANK_LIB)
read_db $::env(LEVEL_DIR)/scan/2_2_scan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, straps and the top mesh
# The top's rows get the bank's M1 and M2 rails and its M5 straps, in pairs
# every 2.16 um. M8 and M9 carry the mesh over the whole L, banks included,
# and are the block's supply pins. With M5 pairs every 5.4 um and mesh straps
# of 1.6 um every 20 um, the routed top dropped 9.0% on VSS (run
# top_route_2); this grid cut the worst drop three to five times in the trial
# of grids (run top_ir_trial_1).
#
# The M5-to-M8 via stacks take one column of cuts at 0.1 um pitch, six at
# most. pdngen's default arrays put the V5, V6 and V7 cuts 34 nm apart
# against the rule's 45 nm, and left M6 pads as tall as the M8 strap, over
# the rule's 640 nm; the sign-off drc of run top_route_2 found both. Six cuts
# at 0.1 um give M6 pads of 32 + 100 (n - 1) nm and, with the V5 enclosure,
# 54 + 100 (n - 1) nm, none of which is an even multiple of the 32 nm
# minimum width or over 640 nm.
set mesh_pitch $::env(MESH_PITCH)
set mesh_width $::env(MESH_WIDTH)
set stack_vias {-cut_pitch {0.34 0.1} -max_rows 6}
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_PITCH) -offset 0.3
# The M8 straps are offset so that a VDD strap runs whole under the notch's
# bottom edge: with the M9 straps' offset, the VDD strap there crossed the
# edge and stopped at the notch's west edge, and the rows between the
# register files and the notch, fed from the VDD strap 9.5 um below, dropped
# 2.90% (run top_route_4) while VSS, with a strap among them, dropped 2.09%.
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing 1.6 -pitch $mesh_pitch -offset $::env(MESH_OFFSET_M8)
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing 1.6 -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4.0}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} {*}$stack_vias
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# register files
# Their M4 supply stripes are reached from the M5 straps, which only works for
# unturned files. The rails run up to their edges, where the rows end.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 R180 MX MY}
add_pdn_connect -grid register_files -layers {M4 M5}

# banks
# Stacked vias join the mesh to each bank's M5 straps, its supply pins.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells rob_bank \
  -orient {R0 R180 MX MY}
add_pdn_connect -grid banks -layers {M5 M8} {*}$stack_vias

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# supply bumps
# Bumps stand on a square grid of BUMP_PITCH over the L, with the VSS grid
# offset by half a pitch in both directions, so that each rail's bumps are
# BUMP_PITCH apart. Sign-off's power.sources feed every rail at its M9
# straps under each of its bumps, at three points along each strap under the
# pad. The points are written for the sign-off configuration.
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_SIZE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set sources [open $::env(LEVEL_DIR)/pdn/power_sources.toml w]
puts $sources "\[power\]"
foreach {net_name offset} [list VDD 0.0 VSS [expr {$pitch / 2.0}]] {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  set points {}
  set bumps 0
  for {set x [expr {$pitch / 4.0 + $offset}]} {$x < $die_width} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$pitch / 4.0 + $offset}]} {$y < $die_height} {set y [expr {$y + $pitch}]} {
      if {$x + $pad / 2 > $die_width / 2 && $y + $pad / 2 > $die_height / 2} {
        continue
      }
      set found 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2}]
        if {abs($centre - $x) > $pad / 2} {
          continue
        }
        foreach step {-1 0 1} {
          set point_y [expr {$y + $step * $pad / 3.0}]
          if {$point_y >= $y0 && $point_y <= $y1} {
            lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
            set found 1
          }
        }
      }
      incr bumps $found
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts "bumps: $net_name $bumps bumps, [llength $points] feed points"
}
close $sources

write_db $::env(LEVEL_DIR)/pdn/2_3_pdn.odb
