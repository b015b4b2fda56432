# LAYOUT PICTURE
# The routed block at a small size: macros, cells, M4 to M7 and the M9 straps. Fill, decap and
# tap cells, the lower layers and M8 are hidden so that the floorplan reads.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {"Instances/Physical/*" false} \
    -display_option {"Layers/M1" false} \
    -display_option {"Layers/M2" false} \
    -display_option {"Layers/M3" false} \
    -display_option {"Layers/M8" false} \
    $::env(IMAGE)
