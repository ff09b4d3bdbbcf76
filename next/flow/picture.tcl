# =============================================================================
# picture.tcl : picture of the routed block
# =============================================================================

read_lef $::env(PICTURE_TECH_LEF)
read_lef $::env(PICTURE_CELL_LEF)
read_lef $::env(PICTURE_SRAM_LEF)
read_def $::env(PICTURE_DEF)

# Supply nets hidden, since the met5 straps cover the cells
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
