# Nets whose pins change or move lose their wires in a round. Each net is known by its pins, their
# cells and their places, since a resized cell has pins of another shape.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# A round opens the routing, runs the repairs that its caller gives, then routes the changed nets,
# fills and extracts again. It returns the cells that the repairs added.
proc eco_round {stage name repairs} {
  global build_dir min_routing_layer max_routing_layer fill_cells timing_corners
  set block [ord::get_db_block]
  remove_fillers
  set before [net_signatures]
  set cells_before {}
  foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }
  global_route -start_incremental
  uplevel 1 $repairs
  detailed_placement
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} { lappend added $inst }
  }
  set changed 0
  dict for {net_name pins} [net_signatures] {
    if {[dict exists $before $net_name] && [dict get $before $net_name] eq $pins} continue
    incr changed
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: $name, [llength $added] cells added, $changed nets changed"
  global_route -end_incremental

  detailed_route \
    -output_drc $build_dir/reports/${stage}_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -verbose 1
  report_route_results $build_dir/reports/${stage}_drc.rpt
  filler_placement $fill_cells
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement
  extract_for_timing $stage $timing_corners
  return $added
}
