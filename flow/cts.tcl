source flow/settings.tcl
source flow/skew_schedule.tcl
source flow/crossing_hold.tcl
load_stage 3_3_place $timing_corners
set_extraction_rules $platform_dir/rcx_patterns.rules

set_dont_use $dont_use
set block [ord::get_db_block]

# SCHEDULED OFFSETS
# A latency on a clock pin is built by the tree builder as skew and then removed, so the tree
# itself clocks the scheduled instances early or late. The macros stay on their clock nets, because
# this tree builder balances them with the flops rather than giving them a tree of their own.
foreach {pattern offset reason} $skew_schedule {
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set pin [timer_pin $iterm]
      if {$pin eq "NULL" || [get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
      set_clock_latency -clock [get_property $pin clocks] $offset $pin
      incr count
    }
  }
  if {$count == 0} { error "skew schedule pattern $pattern matches no clock pin" }
  puts "scheduled $count clock pins of $pattern at $offset ps"
}

# CLOCK TREES
# The scan muxes take their SLVT flavor and stay single. Copies of a mux each take scan_clk from
# their own branch of its data net, which shift mode then clocks 100 ps apart.
foreach mux [get_cells $clock_muxes] {
  replace_cell $mux $clock_mux_cell
}
set_dont_touch [get_cells $clock_muxes]
# The tree builder buffers long clock wires itself. A separate long-wire repair after it put an
# RVT buffer on the core_clk trunk, which every core_clk sink then paid for.
build_clock_trees $clock_root_buffer $clock_buffers $clock_max_skew
set_propagated_clock [all_clocks]

# PORT BUDGETS
# Port delays count from the mean arrival at the port registers once the tree stands.
set ::clock_tree_built 1
read_sdc constraints/kdir_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# DESIGN RULES
# Legalizing the tree moves the scan-enable loads, so the test nets are repaired again.
repair_test_nets func $design_rule_slew_margin

# TIMING REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
estimate_parasitics -placement
report_clock_latency
report_slacks $timing_corners
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

# SHIFT MODE HOLD
# The shift constraints replace the functional ones for the rest of the session. Shift mode clocks
# every flop from scan_clk through the three trees, so the chains and the crossings get hold checks.
# This repair cannot see functional setup, so it mends misses only and pads no end that meets hold.
set domains [functional_domains]
set free_pins [functional_free_pins [expr {$crossing_cell_cost + $crossing_setup_keep}]]
read_mode_constraints shift constraints/kdir_shift.sdc
set_propagated_clock [all_clocks]
report_slacks $timing_corners scan_clk
repair_crossing_hold $domains $free_pins $hold_margin $crossing_hold_cell 4
repair_shift_hold $hold_margin

# LEGALIZATION
detailed_placement
check_placement

estimate_parasitics -placement
report_slacks $timing_corners scan_clk
puts "design rules: [design_rule_violations shift] violations with the test ports free"
report_design_area

save_stage 4_1_cts
