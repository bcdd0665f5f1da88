# pin access at the macros' pin edges
# The top's M5 straps run up to the banks' and register files' edges. Where
# an edge carries pins, a strap's end and its via stacks stood on the pins'
# own tracks, and detailed routing left about a hundred shorts and spacing
# errors there (run top_grt_3). Within 0.4 um of a pin edge, along the edge's
# pins and 0.2 um beyond them, the straps are cut back and the via stacks on
# the cut part removed. The rails there stay fed by the straps beside the pin
# span. A strap that passes several zones (one ran from a bank's pin edge
# along a register file's) is cut in each of them (run top_route_2). The
# procedure does nothing where the straps are already cut, and stops the
# stage if a supply net falls apart.

# zones in front of each pin edge of a macro instance, in database units,
# for the edges named
proc pin_edge_zones {inst margin depth {edges {left right bottom top}}} {
  set bbox [$inst getBBox]
  set ix0 [$bbox xMin]
  set iy0 [$bbox yMin]
  set ix1 [$bbox xMax]
  set iy1 [$bbox yMax]
  array set span {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set b [$iterm getBBox]
    set d [dict create left [expr {[$b xMin] - $ix0}] right [expr {$ix1 - [$b xMax]}] \
      bottom [expr {[$b yMin] - $iy0}] top [expr {$iy1 - [$b yMax]}]]
    set edge left
    foreach e {right bottom top} {
      if {[dict get $d $e] < [dict get $d $edge]} {
        set edge $e
      }
    }
    if {$edge in {left right}} {
      set lo [$b yMin]
      set hi [$b yMax]
    } else {
      set lo [$b xMin]
      set hi [$b xMax]
    }
    if {[info exists span($edge)]} {
      lassign $span($edge) a z
      set span($edge) [list [expr {min($a, $lo)}] [expr {max($z, $hi)}]]
    } else {
      set span($edge) [list $lo $hi]
    }
  }
  set zones {}
  foreach edge [array names span] {
    if {$edge ni $edges} {
      continue
    }
    lassign $span($edge) a z
    set a [expr {$a - $margin}]
    set z [expr {$z + $margin}]
    switch $edge {
      left   { lappend zones [list [expr {$ix0 - $depth}] $a $ix0 $z] }
      right  { lappend zones [list $ix1 $a [expr {$ix1 + $depth}] $z] }
      bottom { lappend zones [list $a [expr {$iy0 - $depth}] $z $iy0] }
      top    { lappend zones [list $a $iy1 $z [expr {$iy1 + $depth}]] }
    }
  }
  return $zones
}

proc box_in_zone {box zone} {
  lassign $zone x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# the notch of the L-shaped die, as its obstruction on M1
proc notch_box {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [[$box getTechLayer] getName] eq "M1"} {
      return $box
    }
  }
  error "no notch obstruction found"
}

# zones in front of the notch's two port edges
# The top's ports on the notch's west and bottom edges (about 120 of them and
# the clock) meet at its inner corner. There the M5 strap pair beside the
# west edge stood 0.15 um from the M6 pins, and the straps under the bottom
# edge ended between the M7 pins, with their via stacks' M3 and M4 pads among
# the port buffers; detailed routing left about a hundred violations within
# 6 um of the corner after 30 passes (run top_route_3). The zones run along
# each edge's pins and 0.2 um beyond them, join at the corner, and reach
# depth into the core.
proc notch_port_zones {margin depth} {
  set block [ord::get_db_block]
  set notch [notch_box]
  set nx [$notch xMin]
  set ny [$notch yMin]
  set west {}
  set bottom {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMax] == $nx && [$box yMin] >= $ny} {
          lappend west [$box yMin] [$box yMax]
        } elseif {[$box yMax] <= $ny && [$box yMax] > $ny - $depth && [$box xMin] >= $nx} {
          lappend bottom [$box xMin] [$box xMax]
        }
      }
    }
  }
  set zones {}
  if {[llength $west] > 0} {
    set top [expr {[tcl::mathfunc::max {*}$west] + $margin}]
    lappend zones [list [expr {$nx - $depth}] [expr {$ny - $depth}] $nx $top]
  }
  if {[llength $bottom] > 0} {
    set right [expr {[tcl::mathfunc::max {*}$bottom] + $margin}]
    lappend zones [list [expr {$nx - $depth}] [expr {$ny - $depth}] $right $ny]
  }
  return $zones
}

proc cut_straps_at_pin_edges {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set zones {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend zones {*}[pin_edge_zones $inst [expr {round(0.2 * $dbu)}] [expr {round(0.4 * $dbu)}]]
    }
  }
  lappend zones {*}[notch_port_zones [expr {round(0.2 * $dbu)}] [expr {round(1.0 * $dbu)}]]
  set cut_straps 0
  set cut_shapes 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      # M5 strap parts inside a zone, cut until none is left, since a cut
      # strap's remaining parts may reach into another zone
      set removed {}
      set again 1
      while {$again} {
        set again 0
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
            continue
          }
          foreach zone $zones {
            if {![box_in_zone $box $zone]} {
              continue
            }
            lassign $zone zx0 zy0 zx1 zy1
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            set layer [$box getTechLayer]
            set type [$box getWireShapeType]
            lappend removed [list $x0 [expr {max($y0, $zy0)}] $x1 [expr {min($y1, $zy1)}]]
            odb::dbSBox_destroy $box
            if {$y0 < $zy0} {
              odb::dbSBox_create $swire $layer $x0 $y0 $x1 $zy0 $type
            }
            if {$y1 > $zy1} {
              odb::dbSBox_create $swire $layer $x0 $zy1 $x1 $y1 $type
            }
            incr cut_straps
            set again 1
            break
          }
          if {$again} {
            break
          }
        }
      }
      # the vias and pads that stood on the cut parts, up to M8
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          # generated vias are the block's, and some of the grid's are the
          # technology's own
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set name [$via getName]
          if {[regexp -nocase {^via_?[18]} $name]} {
            continue
          }
        } elseif {[[$box getTechLayer] getName] ni {M3 M4 M6 M7}} {
          continue
        }
        foreach part $removed {
          if {[box_in_zone $box $part]} {
            odb::dbSBox_destroy $box
            incr cut_shapes
            break
          }
        }
      }
    }
  }
  puts "pin edges: [llength $zones] zones, $cut_straps strap parts cut, $cut_shapes via and pad shapes removed"
  foreach net_name {VDD VSS} {
    if {[check_power_grid -net $net_name] != 1} {
      error "$net_name has unconnected shapes after the cuts at the pin edges"
    }
  }
  return $cut_straps
}

# placement keep-outs in front of the pin edges that face up or down
# There the cut takes the M5 straps off the rows along the whole pin span, so
# that a row within the zone is fed only along its M1 and M2 rails from the
# span's ends, and the worst drop of the top's grid lay there (run
# top_route_2). No cell but the floorplan's tap cells is placed in the two rows
# in front of such an edge.
proc block_rows_at_pin_edges {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach zone [pin_edge_zones $inst [expr {round(0.2 * $dbu)}] [expr {round(0.54 * $dbu)}] {bottom top}] {
      lassign $zone x0 y0 x1 y1
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        set ry0 [expr {max($y0, [$row_box yMin])}]
        set ry1 [expr {min($y1, [$row_box yMax])}]
        set rx0 [expr {max($x0, [$row_box xMin])}]
        set rx1 [expr {min($x1, [$row_box xMax])}]
        if {$ry1 <= $ry0 || $rx1 <= $rx0} {
          continue
        }
        incr count [block_row_span $row_box $rx0 $rx1 $ry0 $ry1]
      }
    }
  }
  puts "pin edges: $count placement keep-outs in front of pin edges facing up or down"
  return $count
}

# keep-outs over the stretch x0 to x1 of one row, between the fixed tap cells,
# which stay where the floorplan put them; returns their number
proc block_row_span {row_box rx0 rx1 ry0 ry1} {
  set block [ord::get_db_block]
  set fixed {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] ni {FIRM LOCKED COVER} || [[$other getMaster] isBlock]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $rx0 && [$box xMin] < $rx1 && [$box yMax] > $ry0 && [$box yMin] < $ry1} {
      lappend fixed [list [$box xMin] [$box xMax]]
    }
  }
  set count 0
  set start $rx0
  foreach span [lsort -integer -index 0 $fixed] {
    lassign $span fx0 fx1
    if {$fx0 > $start} {
      odb::dbBlockage_create $block $start $ry0 $fx0 $ry1
      incr count
    }
    set start [expr {max($start, $fx1)}]
  }
  if {$start < $rx1} {
    odb::dbBlockage_create $block $start $ry0 $rx1 $ry1
    incr count
  }
  return $count
}

# thinned rows at the notch's inner corner
# The column between the banks' east edges and the notch is 13 um wide and
# carries the nets from the hub to the upper banks and to the notch's west
# port edge; the rows under the notch meet it at the corner. With cells at
# the placement's target density there, the first global route of run 6
# overflowed 1,141 times, 700 of them in 40 x 40 um around the corner, mostly
# on the vertical layers. In the zone (um from the corner: west, south, north,
# east) one row in every period rows is left free of cells. A partial
# blockage of 40% maximum density over the same zone stopped detailed
# placement (DPL-0036).
proc thin_corner_rows {west south north east period} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set notch [notch_box]
  set x0 [expr {[$notch xMin] - round($west * $dbu)}]
  set x1 [expr {[$notch xMin] + round($east * $dbu)}]
  set y0 [expr {[$notch yMin] - round($south * $dbu)}]
  set y1 [expr {[$notch yMin] + round($north * $dbu)}]
  set count 0
  set rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set ry0 [$row_box yMin]
    set ry1 [$row_box yMax]
    set rx0 [expr {max($x0, [$row_box xMin])}]
    set rx1 [expr {min($x1, [$row_box xMax])}]
    if {$ry0 < $y0 || $ry1 > $y1 || $rx1 <= $rx0} {
      continue
    }
    set index [expr {($ry0 - [$notch yMin]) / ($ry1 - $ry0)}]
    if {$index % $period != 0} {
      continue
    }
    incr count [block_row_span $row_box $rx0 $rx1 $ry0 $ry1]
    incr rows
  }
  puts "corner: $rows row stretches kept free of cells ($count keep-outs) over ($x0 $y0) ($x1 $y1)"
  return $count
}
