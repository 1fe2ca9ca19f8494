source flow/settings.tcl
set ::clock_tree_built 1
load_stage 5_1_groute $timing_corners
set_propagated_clock [all_clocks]
file mkdir $build_dir/reports

# GLOBAL ROUTE TIMING
estimate_parasitics -global_routing
report_slacks $timing_corners

# DETAILED ROUTE
detailed_route \
  -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -verbose 1

# RESULTS
report_route_results $build_dir/reports/5_2_route_drc.rpt
extract_for_timing 5_2_droute $timing_corners
report_slacks $timing_corners
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded

save_stage 5_2_droute
