# ----------------------------------------------------------------------------
# image.tcl  Picture of a level's layout
# ----------------------------------------------------------------------------

read_db $::env(ODB)

# Cells, partitions and pins, without the supply straps. The image is drawn
# at twice its final width, because the viewer leaves out cells that are
# smaller than a pixel.
save_image -width 1800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
