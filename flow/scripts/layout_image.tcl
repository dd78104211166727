# Layout picture

set database [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "$::env(RESULTS_DIR)/7_placed.odb"}]
set image [expr {[info exists ::env(LAYOUT_IMAGE)] ? $::env(LAYOUT_IMAGE) : "$::env(REPORTS_DIR)/placed_layout.png"}]
read_db $database

# cells, macros, pins and the TopMetal1 straps, without fill
save_image -width 1200 \
  -display_option [list "Instances/Physical/Fill cell" false] \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Metal2 false} \
  -display_option {Layers/Metal3 false} \
  -display_option {Layers/Metal4 false} \
  -display_option {Layers/Metal5 false} \
  $image
puts "layout_image: wrote $image from $database"
