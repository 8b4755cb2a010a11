# ------------------------------------------------------------------
# 6_picture.tcl
# Picture of the routed design without the supply grid
# ------------------------------------------------------------------

set build_dir $::env(FLOW_BUILD)
read_db $build_dir/6_final.odb
gui::show "" false

# The grid and the fill hide the cells and wires, so supply nets are
# left out.
save_image -resolution 0.5 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build_dir/6_final.png
