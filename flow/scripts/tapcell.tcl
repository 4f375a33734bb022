# ROWS AND TAPS
# Rows are cut one halo clear of every macro, which is the keep-out. The kit's tap doubles as end cap, so every
# row segment gets a tap at each end and then one at least every 25 um.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(SLU_HALO) \
  -halo_width_y $::env(SLU_HALO)
