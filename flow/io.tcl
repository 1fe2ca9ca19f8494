source flow/settings.tcl
load_stage 2_2_pdn

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {round($value * $::dbu)} }

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# TRACKS AND OBSTACLES
# A pin on M6 or M7 must not sit in line with a supply strap, and a pin on M4 must not run
# straight into a macro, which blocks M1 to M4.
proc track_list {layer_name} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  if {[[$::tech findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

set blocked {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni {M4 M5 M6 M7}} continue
      set margin [expr {2 * [$layer getPitch]}]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        dict lappend blocked [$layer getName] [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
      } else {
        dict lappend blocked [$layer getName] [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
      }
    }
  }
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [um $macro_halo]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc beside_macro {edge_x y} {
  set reach [um 5]
  foreach box $::macro_boxes {
    lassign $box x_low y_low x_high y_high
    if {$x_low <= $edge_x + $reach && $x_high >= $edge_x - $reach && $y >= $y_low && $y <= $y_high} {
      return 1
    }
  }
  return 0
}

proc is_free {layer position} {
  if {[dict exists $::blocked $layer]} {
    foreach span [dict get $::blocked $layer] {
      if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} { return 0 }
    }
  }
  return 1
}

# EDGE PLACEMENT
# Pin i aims at start + i * step along the edge, and the pins alternate between the two layers of
# the edge. Each takes the nearest free track of its layer that keeps pin_layer_spacing to the
# other pins of that layer on the edge, or of the other layer if that is nearer.
proc place_edge {ports edge fixed start step} {
  global pin_length
  if {$edge in {west notch_west}} {
    set layers {M4 M6}
  } else {
    set layers {M5 M7}
  }
  set tracks {}
  foreach layer $layers { dict set tracks $layer [lsort -integer [track_list $layer]] }
  set index 0
  foreach port $ports {
    set target [expr {[um $start] + $index * [um $step]}]
    set window [expr {4 * abs([um $step])}]
    set best ""
    foreach attempt {0 1} {
      set layer [lindex $layers [expr {($index + $attempt) % 2}]]
      foreach track [dict get $tracks $layer] {
        if {abs($track - $target) > $window} continue
        if {![is_free $layer $track]} continue
        if {$layer eq "M4" && [beside_macro [um $fixed] $track]} continue
        if {[too_close $edge,$layer $track]} continue
        set distance [expr {abs($track - $target) + $attempt * [um 0.1]}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $layer $track] }
      }
    }
    if {$best eq ""} { error "no free track for $port on the $edge edge" }
    lassign $best distance layer placed
    dict lappend ::placed_along $edge,$layer $placed
    set width [expr {[[$::tech findLayer $layer] getWidth] / double($::dbu)}]
    set along [expr {$placed / double($::dbu)}]
    if {$edge in {west south}} {
      set inward [expr {$fixed + 0.5 * $pin_length}]
    } else {
      set inward [expr {$fixed - $::notch_pin_inset - 0.5 * $pin_length}]
    }
    if {$edge in {west notch_west}} {
      place_pin -pin_name $port -layer $layer -location [list $inward $along] -pin_size [list $pin_length $width]
    } else {
      place_pin -pin_name $port -layer $layer -location [list $along $inward] -pin_size [list $width $pin_length]
    }
    incr index
  }
}
set placed_along {}

proc too_close {key position} {
  if {![dict exists $::placed_along $key]} { return 0 }
  foreach other [dict get $::placed_along $key] {
    if {abs($other - $position) < [um $::pin_layer_spacing]} { return 1 }
  }
  return 0
}

# HOST LINK, WEST EDGE
# The host adapter sits in the west strip between the memory row and the north bank row. Its pins
# are centred on the strip, and those beyond it use M6 over the macros.
set host_ports [concat \
  host_rx_valid host_rx_ready [bus host_rx_flit 128] \
  host_tx_valid host_tx_ready [bus host_tx_flit 128]]
set strip_low 0
set strip_high $die_height
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] > [um [expr {$core_margin + 1}]]} continue
  if {[$box yMin] < [um [expr {$die_height / 2}]]} {
    set strip_low [expr {max($strip_low, [$box yMax] / double($dbu))}]
  } else {
    set strip_high [expr {min($strip_high, [$box yMin] / double($dbu))}]
  }
}
set host_span [expr {[llength $host_ports] * $pin_spacing}]
set host_start [expr {($strip_low + $strip_high - $host_span) / 2}]
place_edge $host_ports west 0 $host_start $pin_spacing

# FABRIC LINK, NOTCH EDGES
# The fabric pins fill the notch's horizontal edge from the east, then go up its vertical edge.
set fabric_ports [concat \
  fab_rx_valid [bus fab_rx_vc 2] [bus fab_rx_flit 128] [bus fab_rx_credit 3] \
  fab_tx_valid [bus fab_tx_vc 2] [bus fab_tx_flit 128] [bus fab_tx_credit 3]]
set horizontal_slots [expr {int(($die_width - $notch_x - 2 * $pin_corner_keepout) / $pin_spacing)}]
set on_horizontal [lrange $fabric_ports 0 [expr {$horizontal_slots - 1}]]
set on_vertical [lrange $fabric_ports $horizontal_slots end]
place_edge $on_horizontal notch_south $notch_y [expr {$die_width - $pin_corner_keepout}] -$pin_spacing
place_edge $on_vertical notch_west $notch_x [expr {$notch_y + $pin_corner_keepout}] $pin_spacing

# SOUTH EDGE
# Clocks and resets sit near their domains: host at the west end, core in the middle, fabric at
# the east end. Memory data bits of the request and the response alternate, because line staging
# both sends and receives them.
set memory_control [concat \
  mem_req_valid mem_req_ready mem_req_write [bus mem_req_addr 41] [bus mem_req_tag 6] \
  [bus mem_req_wmask 32] mem_rsp_valid mem_rsp_ready [bus mem_rsp_tag 6]]
set memory_data {}
for {set i 0} {$i < 256} {incr i} {
  lappend memory_data "mem_req_wdata\[$i\]" "mem_rsp_rdata\[$i\]"
}
set half [expr {[llength $memory_data] / 2}]
set south_ports [concat \
  host_clk host_rst_n [bus scan_in 16] \
  $memory_control [lrange $memory_data 0 [expr {$half - 1}]] \
  core_clk core_rst_n scan_clk scan_mode scan_en \
  [lrange $memory_data $half end] \
  [bus scan_out 16] fab_clk fab_rst_n]
set south_step [expr {($die_width - 2 * $pin_corner_keepout) / [llength $south_ports]}]
if {$south_step < $pin_spacing} {
  error "[llength $south_ports] pins do not fit on the south edge at $pin_spacing um"
}
place_edge $south_ports south 0 $pin_corner_keepout $south_step

# CHECK
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

save_stage 2_3_io
