read_db $::env(LEVEL_DIR)/place/3_place.odb
save_image -resolution 0.2 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(LEVEL_DIR)/place/$::env(DESIGN_NAME)_place.png
