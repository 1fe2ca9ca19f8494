source flow/settings.tcl
source flow/eco_round.tcl
set ::clock_tree_built 1
load_stage 5_4_shift $timing_corners
set_propagated_clock [all_clocks]
set_dont_use $dont_use

proc functional_state {} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set rules [design_rule_violations func]
  puts [format "eco: functional setup %.1f ps, hold %.1f ps, %d design-rule violations" $setup $hold $rules]
  return [list $setup $hold $rules]
}

# FUNCTIONAL MODE
# Rounds go on while setup or hold lies under its target, up to a bound, and stop early when a
# round gains nothing. The setup target is the sign-off aim of 20 ps plus the 1 ps by which the
# router's timer can differ from sign-off's on the same SPEF, and the repair aims 4 ps past it.
extract_for_timing 5_5_eco $timing_corners
report_slacks $timing_corners
lassign [functional_state] setup hold rules
set eco_rounds 4
set eco_setup_target 21
set eco_setup_margin 25
set rerouted 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$setup >= $eco_setup_target && $hold >= $routed_hold_margin && $rules == 0} break
  eco_round 5_5_eco "functional round $round" {
    if {$rules > 0} { repair_test_nets func 0 }
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $routed_hold_margin
  }
  set rerouted 1
  report_slacks $timing_corners
  set last [list $setup $hold $rules]
  lassign [functional_state] setup hold rules
  lassign $last last_setup last_hold last_rules
  if {$setup <= $last_setup + 0.5 && $hold <= $last_hold + 0.5 && $rules >= $last_rules} {
    puts "eco: round $round gained nothing, stopping"
    break
  }
}
if {!$rerouted} {
  puts "eco: functional mode passes, the routed design passes through"
}

save_stage 5_5_eco
