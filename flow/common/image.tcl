# ----------------------------------------------------------------------------
# image.tcl: layout picture of a placed or routed level
# ----------------------------------------------------------------------------
source flow/common/setup.tcl

set stage $::env(IMAGE_STAGE)
read_db $level_dir/$stage.odb

# Cells, macros, pins and signal wires, without the supply grid
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $level_dir/$stage.png
