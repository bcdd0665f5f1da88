# Every bank port sits in the northeast corner: on the east part of the north
# edge and the north part of the east edge, so that the mirrored instances turn
# the corner toward the hub.
proc place_corner_pins {corner} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
    -corner_avoidance 1.0 \
    -exclude left:* \
    -exclude bottom:* \
    -exclude top:0-[expr {$width * (1.0 - $corner)}] \
    -exclude right:0-[expr {$height * (1.0 - $corner)}]
}
