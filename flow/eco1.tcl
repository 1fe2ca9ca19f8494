source flow/settings.tcl
source flow/eco_round.tcl
set ::clock_tree_built 1
# The setup aim of the release, 20 ps at SS, and the repair's margin past it
set eco_setup_margin 25
set start_db $::env(ECO_START)
set start_chains $::env(ECO_START_CHAINS)
set edits $::env(ECO_EDITS)

read_libraries $timing_corners
read_db $start_db
read_sdc constraints/kdir_func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# START CELLS
# Every cell of the start stays where it is, with its size, through the whole stage.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
set fill_removed 0
foreach inst [$block getInsts] {
  foreach pattern $physical_cells {
    if {[string match $pattern [[$inst getMaster] getName]] && ![string match TAPCELL_* [[$inst getMaster] getName]]} {
      incr fill_removed
      break
    }
  }
}
remove_fillers
set before [net_signatures]
global_route -start_incremental
estimate_parasitics -placement
set start_slacks [dict create]

# EDITS
# The edit file comes from the netlist comparison. Each new register is a scan flop, clocked from
# the leaf net of its nearest sibling register and stitched into that sibling's chain.
array set scan_twin $scan_swap
set new_cells {}
set new_registers {}
set swept {}
set endpoints {}
set clock_siblings [dict create]

proc endpoint_pin {inst_name pin} {
  return "[string map {\\ \\\\} $inst_name]/$pin"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

proc new_inst {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} { error "eco: cell $name not created" }
  return $inst
}

proc eco_net {name} {
  if {[odb::dbNet_create [ord::get_db_block] $name] eq "NULL"} { error "eco: net $name not created" }
}

proc eco_cell {name master} {
  lappend ::new_cells [new_inst $name $master]
}

proc eco_register {name master siblings} {
  regsub {_ASAP7_75t_.*$} $master {} base
  regexp {_ASAP7_75t_.*$} $master suffix
  if {![info exists ::scan_twin($base)]} { error "eco: no scan twin for $master" }
  set inst [new_inst $name $::scan_twin($base)$suffix]
  lappend ::new_cells $inst
  lappend ::new_registers $inst
  dict set ::clock_siblings $name $siblings
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $inst_name/$pin" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect [find_net $net_name]
}

proc eco_endpoint {inst_name pin} {
  lappend ::endpoints [list $inst_name $pin]
}

proc eco_sweep {inst_name} {
  set inst [find_inst $inst_name]
  lappend ::swept $inst_name
  set ::new_cells [lsearch -all -inline -not -exact $::new_cells $inst]
  odb::dbInst_destroy $inst
}

# The changed endpoints, and their setup at SS in the start on placement estimates
set edit_file [open $edits]
foreach line [split [read $edit_file] "\n"] {
  if {[string match "eco_endpoint *" $line]} {
    set fields [lrange $line 1 end]
    set pins [get_pins -quiet [endpoint_pin {*}$fields]]
    if {![llength $pins]} continue
    set paths [find_timing_paths -scenes ss -path_delay max -to $pins]
    if {[llength $paths]} {
      dict set start_slacks [join $fields /] [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
    }
  }
}
close $edit_file

source $edits

# Nets that the sweep left without pins
set dead_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dead_nets
  }
}
puts "eco: [llength $new_cells] cells added ([llength $new_registers] registers), [llength $swept] swept, $dead_nets nets removed"

# PLACEMENT
# A new cell starts at the mean of the start pins on its nets, and new cells that only meet each
# other follow in later passes.
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed {}
for {set pass 0} {$pass < 8} {incr pass} {
  # High-fanout nets count only for cells that nothing else places
  set fanout_limit [expr {$pass < 6 ? 40 : 1000000}]
  foreach inst $new_cells {
    if {$pass >= 6 && [dict exists $placed [$inst getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] > $fanout_limit} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set name [$other_inst getName]
        if {![dict exists $start_cells $name] && ![dict exists $placed $name]} continue
        lassign [pin_centre $other] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} { error "eco: [$inst getName] meets no placed cell" }
}

# CLOCK AND SCAN OF NEW REGISTERS
# The nearest sibling gives the clock leaf and scan enable, and the new flop goes into the chain
# just ahead of it. Each scan flop inverts, so the chain's expected values come from the netlist.
proc distance {a b} {
  set ax [[$a getBBox] xMin]
  set ay [[$a getBBox] yMin]
  set bx [[$b getBBox] xMin]
  set by [[$b getBBox] yMin]
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set stitched {}
foreach inst $new_registers {
  set best ""
  set best_distance 0
  foreach name [dict get $clock_siblings [$inst getName]] {
    set sibling [$block findInst $name]
    if {$sibling eq "NULL" || [[$sibling findITerm SI] getNet] eq "NULL"} continue
    set d [distance $inst $sibling]
    if {$best eq "" || $d < $best_distance} {
      set best $sibling
      set best_distance $d
    }
  }
  if {$best eq ""} { error "eco: no scan sibling for [$inst getName]" }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set chain_in [[$best findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm QN] connect $output
  }
  [$best findITerm SI] disconnect
  [$inst findITerm SI] connect $chain_in
  [$best findITerm SI] connect $output
  lappend stitched [list [$inst getName] [$best getName]]
  puts "eco: [$inst getName] clocked from [[[$best findITerm CLK] getNet] getName], ahead of [$best getName] in its chain"
}

# LEGALIZATION
# Start cells are locked, so only new cells move.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} { $inst setPlacementStatus [dict get $start_cells $name] }
}
check_placement

# DONT TOUCH
# The repair rounds may size and buffer only what the ECO added.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}

# PLACED REPAIR
# Design rules and setup of the new cells on placement estimates, then legalization of the
# repair's buffers with the start cells locked again.
proc locked_placement {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} { $inst setPlacementStatus [dict get $::start_cells $name] }
  }
}

estimate_parasitics -placement
repair_design -slew_margin $design_rule_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
locked_placement
check_placement
estimate_parasitics -placement

# PLACED TRIAL
# Setup of every changed endpoint at SS on placement estimates, beside the same figure of the
# start read the same way.
set trial_file [open $build_dir/reports/eco1_placed_trial.tsv w]
puts $trial_file "endpoint\tpin\tstart_setup_ss_ps\tsetup_ss_ps"
set trial_worst ""
foreach endpoint $endpoints {
  lassign $endpoint inst_name pin
  set slack ""
  set paths [find_timing_paths -scenes ss -path_delay max -to [get_pins [endpoint_pin $inst_name $pin]]]
  if {[llength $paths]} { set slack [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]] }
  set before_slack [expr {[dict exists $start_slacks $inst_name/$pin] ? [dict get $start_slacks $inst_name/$pin] : ""}]
  puts $trial_file [join [list $inst_name $pin $before_slack $slack] "\t"]
  if {$slack ne "" && ($trial_worst eq "" || $slack < $trial_worst)} { set trial_worst $slack }
}
close $trial_file
puts "eco: placed trial, [llength $endpoints] changed endpoints, worst setup $trial_worst ps at SS"
report_slacks ss

# ROUTING
set changed 0
dict for {net_name pins} [net_signatures] {
  if {[dict exists $before $net_name] && [dict get $before $net_name] eq $pins} continue
  incr changed
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: $changed nets rerouted"
global_route -end_incremental
detailed_route \
  -output_drc $build_dir/reports/5_5_eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -verbose 1
report_route_results $build_dir/reports/5_5_eco_drc.rpt
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
extract_for_timing 5_5_eco $timing_corners
report_slacks $timing_corners

# ROUTED REPAIR
# Rounds as in the frozen flow's last stage, with the start cells locked around legalization.
proc eco1_round {name repairs} {
  global build_dir min_routing_layer max_routing_layer fill_cells timing_corners
  set block [ord::get_db_block]
  remove_fillers
  set before [net_signatures]
  set cells_before {}
  foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }
  global_route -start_incremental
  uplevel 1 $repairs
  locked_placement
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
  puts "eco: $name, [llength $added] cells added, $changed nets rerouted"
  global_route -end_incremental
  detailed_route \
    -output_drc $build_dir/reports/5_5_eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -verbose 1
  report_route_results $build_dir/reports/5_5_eco_drc.rpt
  filler_placement $fill_cells
  global_connect
  check_placement
  extract_for_timing 5_5_eco $timing_corners
  return $added
}

proc timing_state {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set rules [design_rule_violations func]
  puts [format "eco: %s setup %.1f ps, hold %.1f ps, %d design-rule violations" $label $setup $hold $rules]
  return [list $setup $hold $rules]
}

# The setup target is the aim of 20 ps plus the 1 ps by which the router's timer can differ from
# sign-off's on the same SPEF, as in the frozen flow.
set eco_setup_target 21
lassign [timing_state functional] setup hold rules
for {set round 1} {$round <= 4} {incr round} {
  if {$setup >= $eco_setup_target && $hold >= $routed_hold_margin && $rules == 0} break
  eco1_round "functional round $round" {
    if {$rules > 0} { repair_test_nets func 0 }
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $routed_hold_margin
  }
  report_slacks $timing_corners
  set last [list $setup $hold $rules]
  lassign [timing_state functional] setup hold rules
  lassign $last last_setup last_hold last_rules
  if {$setup <= $last_setup + 0.5 && $hold <= $last_hold + 0.5 && $rules >= $last_rules} {
    puts "eco: round $round gained nothing, stopping"
    break
  }
}

# SHIFT MODE
# The new flops' scan paths, and any other, to the routed hold margin at FF.
read_mode_constraints shift constraints/kdir_shift.sdc
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/5_5_eco.spef
}
report_slacks $timing_corners scan_clk
lassign [timing_state "both modes"] setup hold rules
if {$hold < $routed_hold_margin || [design_rule_violations shift] > 0} {
  eco1_round "shift round" {
    if {[design_rule_violations shift] > 0} { repair_test_nets shift 0 }
    repair_shift_hold $routed_hold_margin
  }
  report_slacks $timing_corners scan_clk
  timing_state "both modes"
}

# SCAN CHAINS
# The chain list of the start, with one more flop in each chain that took a new register.
proc chain_of {inst} {
  set block [ord::get_db_block]
  set seen 0
  while {1} {
    set net [[$inst findITerm QN] getNet]
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $seen] }
    set next ""
    set queue [list $net]
    while {[llength $queue] && $next eq ""} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach bterm [$net getBTerms] { return [list [$bterm getName] $seen] }
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst]; break }
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^(BUF|HB|INV)} [$master getName]]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
          }
        }
      }
    }
    if {$next eq ""} { error "eco: chain from [$inst getName] ends at no scan port" }
    set inst $next
    incr seen
    if {$seen > 100000} { error "eco: chain from [$inst getName] loops" }
  }
}

set chain_file [open $start_chains]
set chain_lines [split [string trim [read $chain_file]] "\n"]
close $chain_file
set grown {}
foreach pair $stitched {
  lassign $pair name sibling
  lassign [chain_of [find_inst $name]] port
  regexp {\[(\d+)\]} $port -> chain
  dict incr grown $chain
}
set heads {}
foreach pair $stitched {
  lassign $pair name sibling
  dict set heads $sibling $name
}
set out [open $build_dir/scan_chains.txt w]
puts $out [lindex $chain_lines 0]
foreach line [lrange $chain_lines 1 end] {
  set fields [split $line "\t"]
  set chain [lindex $fields 0]
  if {[dict exists $grown $chain]} {
    lset fields 2 [expr {[lindex $fields 2] + [dict get $grown $chain]}]
  }
  while {[dict exists $heads [lindex $fields 3]]} {
    lset fields 3 [dict get $heads [lindex $fields 3]]
  }
  puts $out [join $fields "\t"]
}
close $out

save_stage 5_5_eco
