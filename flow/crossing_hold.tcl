# CROSSING HOLD IN SHIFT MODE
# Shift mode drives all three trees from scan_clk, so the paths that cross between functional
# domains get hold checks there, as the words of the host queues on their way into the staging
# macros do. A hold cell at such an endpoint would sit on wire that a core_clk read path shares and
# cost it setup. These cells go right after the launching register instead, on the pin of the first
# gate, which only the crossing uses and which functional mode bounds by a whole period.

set crossing_hold_cell BUFx2_ASAP7_75t_R

# Functional clock of every register and macro, read while the functional constraints are loaded.
proc functional_domains {} {
  set domains {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin [timer_pin $iterm]
      if {$pin eq "NULL" || [get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
      set clocks [get_property $pin clocks]
      if {[llength $clocks]} {
        dict set domains [string map {\\ {}} [$inst getName]] [get_property [lindex $clocks 0] name]
      }
      break
    }
  }
  return $domains
}

# Delays the first gate of each shift-mode hold miss under the margin that crosses between
# functional domains, one cell a pass, until none is left or the passes run out.
proc repair_crossing_hold {domains margin cell passes} {
  set inserted 0
  set used 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $margin] {
      set points [get_property $end points]
      if {[llength $points] < 2} continue
      set start [string map {\\ {}} [get_full_name [get_property [get_property [lindex $points 0] pin] instance]]]
      set finish [string map {\\ {}} [get_full_name [get_property [get_property [lindex $points end] pin] instance]]]
      if {![dict exists $domains $start] || ![dict exists $domains $finish]} continue
      if {[dict get $domains $start] eq [dict get $domains $finish]} continue
      set pin [get_property [lindex $points 1] pin]
      dict set pins [get_full_name $pin] $pin
    }
    if {[dict size $pins] == 0} break
    set used $pass
    dict for {name pin} $pins {
      insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name crossing_hold -net_name crossing_hold
      incr inserted
    }
  }
  puts "crossing hold: $inserted cells in $used passes"
}
