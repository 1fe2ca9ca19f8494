source flow/settings.tcl
load_stage 3_2_stitch

set_dont_use $dont_use
estimate_parasitics -placement

# PORT BUFFERS AND DESIGN RULES
# Every port that switches gets its own buffer. scan_en is held constant in both timed modes, so the
# repair is told to buffer it too, which gives the scan enable its tree.
buffer_ports
repair_design_rules

# TIMING REPAIR
# Pin swaps and rebuilt cones are allowed, because keeping the logic as synthesized costs about 80 ps here.
repair_timing -setup

# LEGALIZATION
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
source flow/report.tcl

save_stage 3_3_place
