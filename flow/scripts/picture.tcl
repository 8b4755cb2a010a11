# ------------------------------------------------------------------
# picture.tcl
# Placement picture without the supply grid
# ------------------------------------------------------------------

set build_dir $::env(FLOW_BUILD)
read_db $build_dir/3_place.odb
gui::show "" false

# The grid hides the cells, so supply nets are left out.
save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build_dir/3_place.png
