# Tie cell padding

# Keep a site free beside each tie cell, since conb_1 next to some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
