# TAPS
# The kit allows 30 um from any cell to a tap along both of its wells. Taps in a checkerboard at
# 25 um leave at most 25 um. Rows stop 2 um from the SRAMs, as their halos do.
set tap_master $::env(TAP_CELL_NAME)
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
