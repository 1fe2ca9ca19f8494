# SLACK BY CLOCK
foreach clock $functional_clocks {
  set worst [[lindex [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] 0] slack]
  set total 0.0
  set endpoints 0
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [$path slack]}]
    incr endpoints
  }
  puts [format "slack %s: worst %.1f ps, tns %.1f ps, %d failing endpoints" $clock \
    [expr {$worst * 1e12}] [expr {$total * 1e12}] $endpoints]
}

# THRESHOLD MIX
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavor]} { dict incr counts $flavor }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavor count} $counts {
  puts [format "cells %sVT: %d (%.1f%%)" $flavor $count [expr {100.0 * $count / $total}]]
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_design_area
report_cell_usage
