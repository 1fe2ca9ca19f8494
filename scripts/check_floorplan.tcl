source flow/settings.tcl

set placed_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/3_3_place.def"}]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

# TARGETS
set target_channel 16.5
set target_row_width 14.0
set target_chains 16
set target_balance 0.10
set target_pin_spacing 0.45
set target_top_layer M7
set target_utilization_max 0.70
set target_slvt_share 0.32
set lower_edge_layers {M5 M7}
set side_edge_layers {M4 M6}

# SETTINGS
if {$max_routing_layer ne $target_top_layer} { fail "top routing layer is $max_routing_layer, not $target_top_layer" }
if {$min_routing_layer ni {M1 M2}} { fail "lowest routing layer is $min_routing_layer" }
if {$bank_channel < $target_channel || $memory_channel < $target_channel} {
  fail "macro channels of $bank_channel and $memory_channel um, under $target_channel"
}
if {$scan_chains != $target_chains} { fail "$scan_chains scan chains, not $target_chains" }
if {$pin_spacing < $target_pin_spacing} { fail "pin spacing set to $pin_spacing um, under $target_pin_spacing" }
if {$macro_halo <= 0} { fail "no macro halo" }

# DESIGN
if {![file exists $placed_def]} {
  puts "FAIL no placed design at $placed_def"
  exit 1
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $placed_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }
proc microns {value} { expr {$value / double($::dbu)} }

# OUTLINE
# The die must be the L of the settings, with a notch of about a third of the width and half the height.
set expected [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[list [$point getX] [$point getY]] ni $outline} { lappend outline [list [$point getX] [$point getY]] }
}
set corners {}
foreach {x y} $expected { lappend corners [list [um $x] [um $y]] }
if {[lsort $outline] ne [lsort $corners]} {
  fail "die outline [lmap p $outline {lmap v $p {microns $v}}] is not the L of the settings"
} else {
  pass "die is the L [format %.2f $die_width] x [format %.2f $die_height] um with the notch above ($notch_x, $notch_y)"
}
set notch_width_share [expr {($die_width - $notch_x) / $die_width}]
set notch_height_share [expr {($die_height - $notch_y) / $die_height}]
if {$notch_width_share < 0.28 || $notch_width_share > 0.38 || $notch_height_share < 0.45 || $notch_height_share > 0.55} {
  fail [format "notch takes %.2f of the width and %.2f of the height" $notch_width_share $notch_height_share]
}

proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc inside_l {box} {
  lassign $box x_low y_low x_max y_max
  set margin [um $::core_margin]
  set x_high [expr {[um $::die_width] - $margin}]
  set notch_x [expr {[um $::notch_x] - $margin}]
  set notch_y [expr {[um $::notch_y] - $margin}]
  set y_high [expr {[um $::die_height] - $margin}]
  if {$x_low < $margin - 1 || $y_low < $margin - 1} { return 0 }
  if {$x_max > $x_high + 1} { return 0 }
  if {$y_max > $y_high + 1} { return 0 }
  if {$x_max > $notch_x + 1 && $y_max > $notch_y + 1} { return 0 }
  return 1
}

# MACROS
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
if {[llength $macros] != 20} { fail "[llength $macros] macros, expected 20" }

# The pin side of a macro is the side of its signal pins, found from their placed shapes.
proc pin_side {inst} {
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr count
  }
  lassign [box_of $inst] x_low y_low x_high y_high
  expr {$sum / $count < ($x_low + $x_high) / 2 ? "west" : "east"}
}

proc overlaps {a b} {
  lassign $a a_x_low a_y_low a_x_high a_y_high
  lassign $b b_x_low b_y_low b_x_high b_y_high
  expr {$a_x_low < $b_x_high && $b_x_low < $a_x_high && $a_y_low < $b_y_high && $b_y_low < $a_y_high}
}

set macro_faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [box_of $inst]
  lassign $box x_low y_low x_high y_high
  if {![inside_l $box]} { fail "macro $name lies outside the core"; incr macro_faults }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed"; incr macro_faults }
  set side [pin_side $inst]
  set expected_orient [expr {$side eq "east" ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected_orient} {
    fail "macro $name has orientation [$inst getOrient] with pins on its $side side"
    incr macro_faults
  }

  # Facing a channel: the strip in front of the pins holds no macro and stays inside the core.
  set reach [um $target_channel]
  if {$side eq "east"} {
    set front [list $x_high $y_low [expr {$x_high + $reach}] $y_high]
    set back_edge $x_low
  } else {
    set front [list [expr {$x_low - $reach}] $y_low $x_low $y_high]
    set back_edge $x_high
  }
  if {![inside_l $front]} { fail "macro $name has its pins within $target_channel um of the core edge"; incr macro_faults }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [box_of $other]
    lassign $other_box other_x_low other_y_low other_x_high other_y_high
    if {[overlaps $box $other_box]} { fail "macros $name and [$other getName] overlap"; incr macro_faults }
    if {[overlaps $front $other_box]} {
      fail "macro [$other getName] stands within $target_channel um of the pins of $name"
      incr macro_faults
    }

    # Back to back: the side without pins abuts a macro or leaves a full channel.
    if {$other_y_low < $y_high && $y_low < $other_y_high} {
      set gap [expr {$side eq "east" ? $back_edge - $other_x_high : $other_x_low - $back_edge}]
      if {$gap > 0 && $gap < $reach} {
        fail "macro $name leaves [microns $gap] um behind it to [$other getName]"
        incr macro_faults
      }
    }
  }

  if {[regexp {bank\D*(\d+)} $name -> bank]} {
    set north [expr {$y_low > [um $notch_y]}]
    set east_leg [expr {$x_low >= [um $notch_x] - [um $core_margin]}]
    if {($bank < 4) != $north} { fail "bank $bank macro $name is not on its row"; incr macro_faults }
    if {$bank >= 6 && !$east_leg} { fail "bank $bank macro $name is not in the east leg"; incr macro_faults }
  }
}
if {!$macro_faults} { pass "20 macros fixed inside the core, pins facing channels of $target_channel um, backs abutted" }

# KEEP-OUTS AND UTILIZATION
set halo [um $macro_halo]
set keepout_faults 0
set cell_area 0
set outside 0
set macro_boxes [lmap macro $macros {box_of $macro}]
foreach inst $cells {
  set box [box_of $inst]
  lassign $box x_low y_low x_high y_high
  set master [$inst getMaster]
  if {![inside_l $box]} { incr outside }
  if {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  foreach macro $macros macro_box $macro_boxes {
    lassign $macro_box macro_x_low macro_y_low macro_x_high macro_y_high
    if {$x_low < $macro_x_high + $halo && $macro_x_low - $halo < $x_high &&
        $y_low < $macro_y_high + $halo && $macro_y_low - $halo < $y_high} {
      if {$keepout_faults < 10} { fail "[$inst getName] lies in the keep-out of [$macro getName]" }
      incr keepout_faults
      break
    }
  }
}
if {$outside} { fail "$outside cells lie outside the L" }
if {!$keepout_faults && !$outside} { pass "no cell in the notch or in a macro keep-out of $macro_halo um" }

set macro_area 0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
}
set margin [um $core_margin]
set core_area [expr {double([um $die_width] - 2 * $margin) * ([um $notch_y] - 2 * $margin) +
  double([um $notch_x] - 2 * $margin) * ([um $die_height] - [um $notch_y])}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "     utilization of the L: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2, %d cells)" \
  [expr {100 * $utilization}] [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
  [expr {$core_area / $dbu / $dbu}] [llength $cells]]
if {$utilization > $target_utilization_max} {
  fail [format "utilization %.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization_max}]]
}

# THRESHOLD MIX
set slvt 0
set flavored 0
foreach inst $cells {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavor]} {
    incr flavored
    if {$flavor eq "SL"} { incr slvt }
  }
}
set slvt_share [expr {$flavored ? double($slvt) / $flavored : 0}]
if {$slvt_share > $target_slvt_share} {
  fail [format "SLVT takes %.1f%% of the cells, over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $target_slvt_share}]]
} else {
  pass [format "SLVT takes %.1f%% of the cells" [expr {100 * $slvt_share}]]
}

# ROWS AND TAPS
set row_faults 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [microns [expr {[$box xMax] - [$box xMin]}]]
  if {$width < $target_row_width} {
    if {$row_faults < 10} { fail "row [$row getName] is [format %.2f $width] um wide" }
    incr row_faults
  }
}
if {!$row_faults} { pass "every row segment is at least $target_row_width um wide" }

# PINS
# Host link on the west edge, fabric on the notch's inner edges, all else on the south edge.
proc pin_edge {box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == 0} { return west }
  if {[$box yMin] == 0} { return south }
  set inset [um $::notch_pin_inset]
  if {[$box xMax] == [um $::notch_x] - $inset && $y >= [um $::notch_y]} { return notch_west }
  if {[$box yMax] == [um $::notch_y] - $inset && $x >= [um $::notch_x]} { return notch_south }
  return none
}

set pin_faults 0
set by_edge {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $target_top_layer} {
          fail "supply pin $name on [[$box getTechLayer] getName]"
          incr pin_faults
        }
      }
    }
    continue
  }
  if {[llength $pins] != 1} { fail "port $name has [llength $pins] pins"; incr pin_faults; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set edge [pin_edge $box]
  switch -glob $name {
    host_clk - host_rst_n - fab_clk - fab_rst_n { set wanted {south} }
    host_* { set wanted {west} }
    fab_* { set wanted {notch_west notch_south} }
    default { set wanted {south} }
  }
  if {$edge ni $wanted} { fail "port $name is on the $edge edge, not $wanted"; incr pin_faults; continue }
  set layers [expr {$edge in {west notch_west} ? $side_edge_layers : $lower_edge_layers}]
  if {$layer ni $layers} { fail "port $name is on $layer"; incr pin_faults }
  set along [expr {$edge in {west notch_west} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  dict lappend by_edge $edge [list $along $layer $name]
}
dict for {edge pins} $by_edge {
  set pins [lsort -integer -index 0 $pins]
  set span [microns [expr {[lindex $pins end 0] - [lindex $pins 0 0]}]]
  set per_pin [expr {$span / max(1, [llength $pins] - 1)}]
  if {$per_pin < $target_pin_spacing - 0.001} {
    fail [format "%s edge: %d pins at %.3f um a pin" $edge [llength $pins] $per_pin]
    incr pin_faults
  }
  set last {}
  foreach pin $pins {
    lassign $pin along layer name
    if {[dict exists $last $layer] && [microns [expr {$along - [dict get $last $layer]}]] < $target_pin_spacing - 0.001} {
      fail "port $name stands [microns [expr {$along - [dict get $last $layer]}]] um from the last pin on $layer"
      incr pin_faults
    }
    dict set last $layer $along
  }
  puts [format "     %s edge: %d pins at %.3f um a pin" $edge [llength $pins] $per_pin]
}
if {!$pin_faults} { pass "every port on its edge and layers, at least $target_pin_spacing um a pin" }

# LAYERS AND GRID
set layer_faults 0
set strap_layers {}
set top_level [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        if {$via eq "NULL"} continue
        set layer [$via getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        if {$layer_faults < 5} { fail "supply wire of [$net getName] on [$layer getName]" }
        incr layer_faults
      }
      dict set strap_layers [$layer getName] 1
    }
  }
}
foreach layer {M1 M2 M5 M6 M7} {
  if {![dict exists $strap_layers $layer]} { fail "the power grid has no $layer"; incr layer_faults }
}
if {!$layer_faults} { pass "power grid on M1, M2, M5, M6 and M7, nothing above $target_top_layer" }

# SCAN CHAINS
# Chains are traced through the netlist from each scan_in port over SI pins, buffers and inverters
# to a scan_out port.
proc is_scan {inst} { string match SDFH* [[$inst getMaster] getName] }
proc is_buffer {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }

proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach iterm_out [$inst getITerms] {
        if {[$iterm_out isOutputSignal] && [$iterm_out getNet] ne "NULL"} {
          lappend found {*}[loads_through_buffers [$iterm_out getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] { lappend found $bterm }
  return $found
}

# The clock domain of a flop is the functional clock port that its CLK reaches, through buffers,
# inverters, clock gates (CLK pin only) and the clock muxes.
proc clock_domain {inst} {
  set start [[$inst findITerm CLK] getNet]
  if {[dict exists $::domain_of_net $start]} { return [dict get $::domain_of_net $start] }
  set seen {}
  set queue [list $start]
  set reached {}
  set steps 0
  while {[llength $queue] && $steps < 200} {
    set queue [lassign $queue net]
    incr steps
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::functional_clocks} { dict set reached [$bterm getName] 1 }
    }
    set driver_term [$net getFirstOutput]
    if {$driver_term eq "NULL"} continue
    set driver [$driver_term getInst]
    set master [[$driver getMaster] getName]
    if {[[$driver getMaster] isSequential] && ![string match ICG* $master]} continue
    foreach input [$driver getITerms] {
      if {![$input isInputSignal]} continue
      if {[string match ICG* $master] && [[$input getMTerm] getName] ne "CLK"} continue
      lappend queue [$input getNet]
    }
  }
  dict set ::domain_of_net $start [dict keys $reached]
  return [dict keys $reached]
}
set domain_of_net {}

set chain_faults 0
set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[is_scan $inst]} {
    lappend scan_flops $inst
  } elseif {[regexp {^DFFHQN} [$master getName]]} {
    if {![string match $synchronizer_pattern [$inst getName]] && ![string match $synchronizer_out_pattern [$inst getName]]} {
      lappend plain_flops [$inst getName]
    }
  }
}
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] plain flops outside the synchronizers, such as [lindex $plain_flops 0]"
  incr chain_faults
}

set in_chain {}
set lengths {}
for {set index 0} {$index < $target_chains} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} { fail "no port scan_in\[$index\]"; incr chain_faults; continue }
  set net [$port getNet]
  set flops {}
  set ended ""
  while {1} {
    set next ""
    foreach load [loads_through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        if {[string match "scan_out*" [$load getName]]} { set ended [$load getName] }
        continue
      }
      if {[[$load getMTerm] getName] eq "SI"} {
        if {$next ne ""} { fail "chain $index forks after [llength $flops] flops"; incr chain_faults }
        set next [$load getInst]
      }
    }
    if {$next eq "" || $ended ne ""} break
    if {[dict exists $in_chain [$next getName]]} { fail "chain $index loops at [$next getName]"; incr chain_faults; break }
    dict set in_chain [$next getName] $index
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  if {$ended ne "scan_out\[$index\]"} {
    fail "chain $index from scan_in\[$index\] ends at '$ended' after [llength $flops] flops"
    incr chain_faults
    continue
  }
  set tail [lindex $flops end]
  if {[string match $synchronizer_pattern [$tail getName]]} {
    fail "chain $index ends on the synchronizer stage [$tail getName]"
    incr chain_faults
  }
  set domains {}
  foreach inst $flops {
    foreach domain [clock_domain $inst] { dict incr domains $domain }
  }
  if {[dict size $domains] != 1} {
    fail "chain $index spans the clock domains [dict keys $domains]"
    incr chain_faults
    continue
  }
  dict lappend lengths [lindex [dict keys $domains] 0] [llength $flops]
}
if {[dict size $in_chain] != [llength $scan_flops]} {
  fail "[llength $scan_flops] scan flops, [dict size $in_chain] of them in chains"
  incr chain_faults
}

# Balance: within a domain the chains differ by at most the target. Across domains no other split
# of the chains over the domains' flop counts would do better.
set all_lengths {}
dict for {domain counts} $lengths {
  set ratio [expr {double([tcl::mathfunc::max {*}$counts]) / [tcl::mathfunc::min {*}$counts]}]
  if {$ratio > 1 + $target_balance} {
    fail [format "chains of %s differ by %.1f%%" $domain [expr {100 * ($ratio - 1)}]]
    incr chain_faults
  }
  lappend all_lengths {*}$counts
  puts "     $domain: [llength $counts] chains of [lsort -integer $counts] flops"
}
if {[llength $all_lengths]} {
  set ratio [expr {double([tcl::mathfunc::max {*}$all_lengths]) / [tcl::mathfunc::min {*}$all_lengths]}]
  set sizes [dict map {domain counts} $lengths { tcl::mathop::+ {*}$counts }]
  set best inf
  proc splits {count total} {
    if {$count == 1} { return [list [list $total]] }
    set found {}
    for {set first 1} {$first <= $total - $count + 1} {incr first} {
      foreach rest [splits [expr {$count - 1}] [expr {$total - $first}]] { lappend found [concat $first $rest] }
    }
    return $found
  }
  foreach split [splits [dict size $sizes] $target_chains] {
    set longest 0
    set shortest inf
    foreach size [dict values $sizes] count $split {
      set longest [expr {max($longest, ($size + $count - 1) / $count)}]
      set shortest [expr {min($shortest, $size / $count)}]
    }
    set best [expr {min($best, $longest / double(max($shortest, 1)))}]
  }
  if {$ratio > max(1 + $target_balance, $best) + 0.001} {
    fail [format "longest chain over shortest is %.3f, where %.3f was possible" $ratio $best]
    incr chain_faults
  }
}
if {!$chain_faults} {
  pass "$target_chains chains over [llength $scan_flops] scan flops, each in one clock domain and balanced"
}

# VERDICT
if {$failures} {
  puts "check_floorplan: $failures failures in $placed_def"
  exit 1
}
puts "check_floorplan: passed on $placed_def"
exit 0
