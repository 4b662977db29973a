read_db $::env(IMAGE_ODB)

# Signal wiring off, so that the floorplan reads at this scale
save_image -width 1400 -display_option {Nets/Signal false} $::env(IMAGE_PNG)
