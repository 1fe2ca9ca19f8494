# CROSSING HOLD IN SHIFT MODE
# Shift mode drives all three trees from scan_clk, so the paths that cross between functional
# domains get hold checks there, as the words of the host queues on their way into the staging
# macros do. A hold cell at such an endpoint would sit on wire that a core_clk path shares and cost
# it setup. These cells go where functional mode leaves the path setup to spare instead, which on
# a crossing is mostly the stretch ahead of the first gate that a same-domain path joins, because
# functional mode bounds the crossing by a whole period.

set crossing_hold_cell BUFx2_ASAP7_75t_R
# Functional setup that one cell costs at SS, and what a pin must keep after its cells, in ps.
set crossing_cell_cost 40
set crossing_setup_keep 40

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

# Functional setup slack in ps of every input pin that keeps at least the floor, read while the
# functional constraints are loaded. A pin that no functional path reaches counts as free.
proc functional_free_pins {floor} {
  set free {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "INF"} {
      dict set free [get_full_name $pin] 1e6
    } elseif {$slack >= $floor} {
      dict set free [get_full_name $pin] $slack
    }
  }
  return $free
}

# Delays each shift-mode hold miss under the margin that crosses between functional domains, one
# cell a pass, until none is left or the passes run out. Every path to an endpoint counts, not
# only its worst. The cell goes on the last pin of the path whose functional setup slack pays for
# it with the setup margin left over, so that the lanes of a queue share it where they have merged,
# and never on a segment that a functional path needs. Where no pin can pay, it goes on the first
# gate, which only the crossing uses.
proc repair_crossing_hold {domains free margin cell passes} {
  global crossing_cell_cost crossing_setup_keep
  set inserted 0
  set used 0
  set placed {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 64 \
        -slack_max $margin] {
      set points [get_property $end points]
      if {[llength $points] < 2} continue
      set start [string map {\\ {}} [get_full_name [get_property [get_property [lindex $points 0] pin] instance]]]
      set finish [string map {\\ {}} [get_full_name [get_property [get_property [lindex $points end] pin] instance]]]
      if {![dict exists $domains $start] || ![dict exists $domains $finish]} continue
      if {[dict get $domains $start] eq [dict get $domains $finish]} continue
      set pin [get_property [lindex $points 1] pin]
      foreach point [lrange $points 1 end] {
        set candidate [get_property $point pin]
        if {[get_property $candidate direction] ne "input"} continue
        set name [get_full_name $candidate]
        if {![dict exists $free $name]} continue
        set cells [expr {[dict exists $placed $name] ? [dict get $placed $name] + 1 : 1}]
        if {[dict get $free $name] - $cells * $crossing_cell_cost >= $crossing_setup_keep} {
          set pin $candidate
        }
      }
      dict set pins [get_full_name $pin] $pin
    }
    if {[dict size $pins] == 0} break
    set used $pass
    dict for {name pin} $pins {
      insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name crossing_hold -net_name crossing_hold
      dict incr placed $name
      incr inserted
    }
  }
  puts "crossing hold: $inserted cells on [dict size $placed] pins in $used passes"
}
