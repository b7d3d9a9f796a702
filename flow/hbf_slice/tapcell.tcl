# WELL TAPS
# Taps stand 20 um apart, inside the 30 um that sign-off allows from any cell, and the rows are cut
# back from the SRAMs by MACRO_ROWS_HALO_X and _Y.
tapcell -distance 20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
