# ----------------------------------------------------------------------------
# image.tcl: layout picture of the placed level
# ----------------------------------------------------------------------------
source flow/common/setup.tcl

read_db $level_dir/place.odb

# Cells, macros and pins, without the supply grid
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $level_dir/place.png
