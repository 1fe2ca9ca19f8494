# TAPS AND ROWS
# Rows inside the macro halo are cut, so the 16.5 um channels keep rows of about 14 um, which get taps.
tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo
