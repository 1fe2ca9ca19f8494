source flow/settings.tcl
load_stage 2_4_scan

set_dont_use $dont_use

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

save_stage 3_1_global
