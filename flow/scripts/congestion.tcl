read_db $::env(LEVEL_DIR)/place/3_place.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# half the tracks of each layer, as the detailed router will need the rest for vias and pins
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.5

global_route -allow_congestion -verbose \
  -congestion_report_file $::env(LEVEL_DIR)/place/congestion.rpt
