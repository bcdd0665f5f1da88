# ports whose names start with a prefix, in bus order
proc ports_with_prefix {prefix} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match ${prefix}* $name] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# A row of pins along one edge, starting at a point and stepping along the
# edge. Pins on a vertical edge lie on a horizontal layer and the other way
# round. The pin reaches depth into the outline from the edge, on the side
# given by inward (+1 or -1 across the edge).
proc place_pin_row {names layer edge start step fixed inward} {
  set tech [ord::get_db_tech]
  set width [expr {[[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
  set depth [expr {4 * $width}]
  set offset [expr {$fixed + $inward * $depth / 2}]
  set position $start
  set dbu [$tech getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
  foreach name $names {
    # place_pin keeps the location that it is given, so the pin is put on its
    # layer's nearest track, without which the router found no path to some
    if {$edge eq "vertical"} {
      lassign [$grid getGridPatternY 0] origin count track
    } else {
      lassign [$grid getGridPatternX 0] origin count track
    }
    set position [expr {($origin + round(($position * $dbu - $origin) / double($track)) * $track) / double($dbu)}]
    if {$edge eq "vertical"} {
      place_pin -pin_name $name -layer $layer -location [list $offset $position] \
        -pin_size [list $depth $width]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $position $offset] \
        -pin_size [list $width $depth]
    }
    set position [expr {$position + $step}]
  }
  return $position
}

proc track_pitch {layer} {
  set tech [ord::get_db_tech]
  return [expr {[[$tech findLayer $layer] getPitch] / double([$tech getDbUnitsPerMicron])}]
}
