# TAPS
# Rows are cut 2 um around every macro. The 4 um gap between back-to-back
# macros then holds no row, and a row left shorter than 14 um would get no
# tap, so such rows are removed.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
