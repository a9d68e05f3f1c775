# Taps 25 um apart, inside the 30 um that the kit allows between a cell and its tap. Rows stop at the macro halo.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)
