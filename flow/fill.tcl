source flow/settings.tcl
set ::clock_tree_built 1
load_stage 5_2_droute

# FILLERS
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

save_stage 5_3_fill
