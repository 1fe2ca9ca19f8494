source flow/settings.tcl
source flow/crossing_hold.tcl
set ::clock_tree_built 1
load_stage 4_1_cts $timing_corners
set_extraction_rules $platform_dir/rcx_patterns.rules
set_propagated_clock [all_clocks]
set_dont_use $dont_use
file mkdir $build_dir/reports

# LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer share} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# GLOBAL ROUTE
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slacks $timing_corners

# TIMING REPAIR
global_route -start_incremental
repair_test_nets func $design_rule_slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# SHIFT MODE HOLD
# As after the tree, the shift constraints replace the functional ones from here on. The next
# stage reports the functional timing of this global route.
set domains [functional_domains]
set free_pins [functional_free_pins [expr {$crossing_cell_cost + $crossing_setup_keep}]]
read_mode_constraints shift constraints/kdir_shift.sdc
set_propagated_clock [all_clocks]
repair_crossing_hold $domains $free_pins $hold_margin $crossing_hold_cell 4
repair_shift_hold $hold_margin

detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing
report_slacks $timing_corners scan_clk
puts "design rules: [design_rule_violations shift] violations with the test ports free"
report_design_area

write_guides $build_dir/5_1_groute.guide
save_stage 5_1_groute
