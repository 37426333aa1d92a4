# The macros carry their own halos from the floorplan, and those cut the rows.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 -halo_width_y 0
