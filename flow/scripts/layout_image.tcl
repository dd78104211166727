# Layout picture of the placed design

read_db $::env(RESULTS_DIR)/7_placed.odb

# cells, macros, pins and the TopMetal1 straps
save_image -width 1200 \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Metal2 false} \
  -display_option {Layers/Metal3 false} \
  -display_option {Layers/Metal4 false} \
  -display_option {Layers/Metal5 false} \
  $::env(REPORTS_DIR)/placed_layout.png
