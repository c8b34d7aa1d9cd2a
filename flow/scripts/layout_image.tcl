# Layout picture of a saved database

read_db $::env(IMAGE_ODB)

# Show cells and macros without the wires and the supply grid
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Misc/Detailed view} true} $::env(IMAGE_PNG)
