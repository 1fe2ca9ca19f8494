source flow/settings.tcl
set ::clock_tree_built 1
load_stage 5_3_fill $timing_corners
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set block [ord::get_db_block]

# Nets whose pins change or move lose their wires below. Each net is known by its pins and their places.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# FUNCTIONAL MODE
extract_for_timing 5_4_eco $timing_corners
report_slacks $timing_corners
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "eco: functional setup %.1f ps, hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

# The round opens for the first repair that is needed. Both modes repair inside it, then the
# changed nets are routed once.
set repaired 0
proc open_round {} {
  if {$::repaired} return
  remove_fillers
  set ::before [net_signatures]
  global_route -start_incremental
  set ::repaired 1
}

if {$setup < 0 || $hold < 0} {
  open_round
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
}

# SHIFT MODE
# The shift constraints replace the functional ones from here on.
read_mode_constraints shift constraints/kdir_shift.sdc
set_propagated_clock [all_clocks]
report_slacks $timing_corners scan_clk
set shift_hold [sta::worst_slack_cmd min]
puts [format "eco: shift hold %.1f ps" [expr {$shift_hold * 1e12}]]
if {$shift_hold < 0} {
  open_round
  repair_shift_hold $shift_hold_margin
}

if {!$repaired} {
  puts "eco: nothing fails, the routed design passes through"
} else {
  detailed_placement
  set touched 0
  set after [net_signatures]
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "eco: $touched routed nets changed"
  global_route -end_incremental

  # ROUTE AND FILL
  detailed_route \
    -output_drc $build_dir/reports/5_4_eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -verbose 1
  report_route_results $build_dir/reports/5_4_eco_drc.rpt
  filler_placement $fill_cells
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement

  extract_for_timing 5_4_eco $timing_corners
  report_slacks $timing_corners scan_clk
  puts [format "eco: shift hold %.1f ps after the round" [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

save_stage 5_4_eco
