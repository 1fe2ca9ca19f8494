source flow/settings.tcl
source flow/eco_round.tcl
source flow/crossing_hold.tcl
set ::clock_tree_built 1
load_stage 5_3_fill $timing_corners
set_propagated_clock [all_clocks]
set_dont_use $dont_use
file mkdir $build_dir/reports

# FUNCTIONAL SLACK
# The crossing repair below places its cells by the functional setup slack of the routed wires.
set domains [functional_domains]
extract_for_timing 5_4_shift $timing_corners
set free_pins [functional_free_pins [expr {$crossing_cell_cost + $crossing_setup_keep}]]
read_mode_constraints shift constraints/kdir_shift.sdc
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/5_4_shift.spef
}

# SHIFT MODE
# Shift-mode hold is repaired first, in a session of its own, to shift_eco_hold_margin. Its
# hold cells are then held, so that the functional rounds of the next stage time them and cannot
# take them out again. A hold cell on a path that both modes share can cost functional setup, which
# that stage then repairs.
report_slacks $timing_corners scan_clk
set shift_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set shift_rules [design_rule_violations shift]
puts [format "eco: shift hold %.1f ps, %d design-rule violations" $shift_hold $shift_rules]
if {$shift_hold < $shift_eco_hold_margin || $shift_rules > 0} {
  set added [eco_round 5_4_shift "shift round" {
    if {$shift_rules > 0} { repair_test_nets shift 0 }
    repair_crossing_hold $domains $free_pins $shift_eco_hold_margin $crossing_hold_cell 6
    repair_shift_hold $shift_eco_hold_margin
  }]
  foreach inst $added { $inst setDoNotTouch 1 }
  puts "eco: [llength $added] shift-mode hold cells held"
  report_slacks $timing_corners scan_clk
  puts [format "eco: shift hold %.1f ps, %d design-rule violations after the round" \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [design_rule_violations shift]]
} else {
  puts "eco: shift mode passes, the routed design passes through"
}

save_stage 5_4_shift
