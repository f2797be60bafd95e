# Picture of a layout database for the documents: macros, cells and pins, without the power
# grid. Run in openroad with PICTURE_ODB (the database) and PICTURE_PNG (the image).

read_db $::env(PICTURE_ODB)

# The renderer leaves out cells under about a pixel, so a pixel is a quarter of a micron,
# about one cell row.
file mkdir [file dirname $::env(PICTURE_PNG)]
save_image -resolution 0.25 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE_PNG)
