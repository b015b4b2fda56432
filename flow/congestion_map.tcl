# CONGESTION MAP
# Estimated routing demand (RUDY) over the placed cells, with the supply layers hidden.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
save_image -width 1400 \
    -display_option {"Heat Maps/Estimated Congestion (RUDY)" true} \
    -display_option {"Layers/M1" false} \
    -display_option {"Layers/M2" false} \
    -display_option {"Layers/M8" false} \
    -display_option {"Layers/M9" false} \
    $::env(IMAGE)
