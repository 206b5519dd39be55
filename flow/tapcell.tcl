# Tap cells

# Cut the rows around each SRAM by its halo, then tap every row
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance 14 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y
