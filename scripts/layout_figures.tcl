source flow/settings.tcl

proc limit {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# LIMITS
# Percentages. The utilization limit leaves eight points above the floorplan's start for the clock
# trees, hold buffers and sizing that come after placement.
set hold_limit [limit FIGURES_HOLD_LIMIT 7.0]
set slvt_limit [limit FIGURES_SLVT_LIMIT 32.0]
set utilization_limit [limit FIGURES_UTILIZATION_LIMIT 70.0]
set start_utilization 62.0

# DESIGN
if {![info exists ::env(FIGURES_DEF)] || ![file isfile $::env(FIGURES_DEF)]} {
  error "FIGURES_DEF does not name a DEF file"
}
read_libraries
read_def $::env(FIGURES_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc area {box} {
  expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($::dbu * $::dbu)}
}

# CORE OUTLINE
# The core is the die outline moved in by the core margin. For an L the notch is the rectangle
# between the inner corner and the one corner of the bounding box that the outline lacks.
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend corners [list [$point getX] [$point getY]]
}
# The outline comes back closed, with its first corner repeated.
set corners [lsort -unique $corners]
set xs [lsort -integer -unique [lmap corner $corners { lindex $corner 0 }]]
set ys [lsort -integer -unique [lmap corner $corners { lindex $corner 1 }]]
lassign [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]] left bottom right top
set margin [expr {round($core_margin * $dbu)}]
set core [list [expr {$left + $margin}] [expr {$bottom + $margin}] [expr {$right - $margin}] [expr {$top - $margin}]]
set notch {}
if {[llength $corners] == 6} {
  set inner [lsearch -inline -not -regexp $corners "^($left|$right) |^\\d+ ($bottom|$top)\$"]
  foreach x [list $left $right] {
    foreach y [list $bottom $top] {
      if {[list $x $y] ni $corners} { set missing [list $x $y] }
    }
  }
  lassign $inner inner_x inner_y
  lassign $missing missing_x missing_y
  set notch [list \
    [expr {min($inner_x, $missing_x) - $margin}] [expr {min($inner_y, $missing_y) - $margin}] \
    [expr {max($inner_x, $missing_x) + $margin}] [expr {max($inner_y, $missing_y) + $margin}]]
} elseif {[llength $corners] != 4} {
  error "the die outline has [llength $corners] corners, and only a rectangle or an L is measured"
}
lassign $core core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) / ($dbu * $dbu)}]
if {$notch ne ""} {
  lassign $notch notch_left notch_bottom notch_right notch_top
  set core_area [expr {$core_area - (min($notch_right, $core_right) - max($notch_left, $core_left)) \
    * (min($notch_top, $core_top) - max($notch_bottom, $core_bottom)) / ($dbu * $dbu)}]
}

proc outside_core {box} {
  lassign $::core left bottom right top
  if {[$box xMin] < $left || [$box yMin] < $bottom || [$box xMax] > $right || [$box yMax] > $top} { return 1 }
  if {$::notch eq ""} { return 0 }
  lassign $::notch left bottom right top
  expr {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top}
}

# CELL CENSUS
# Standard cells are the logic cells (LEF class CORE, ties included). Taps, fill and decap cells
# are counted apart. Hold buffers are the cells that the timing repair names hold<N>, and the
# shift-mode crossing hold cells named crossing_hold<N>.
set cell_count 0
set cell_area 0.0
set slvt_count 0
set hold_count 0
set hold_area 0.0
set tap_area 0.0
set macro_area 0.0
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set box [$inst getBBox]
  if {[outside_core $box]} { lappend outside [$inst getName] }
  if {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr cell_count
    set cell_area [expr {$cell_area + [area $box]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_count }
    if {[regexp {^(crossing_)?hold\d+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + [area $box]}]
    }
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [area $box]}]
  } elseif {[string match BLOCK* $type]} {
    set macro_area [expr {$macro_area + [area $box]}]
  }
}
if {$cell_count == 0} {
  error "$::env(FIGURES_DEF) holds no standard cells"
}

# FIGURES
set failed 0
proc figure {name value limit text {misplaced 0}} {
  set verdict [expr {$value <= $limit && !$misplaced ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr ::failed }
  puts [format "figure %s: %.2f%%, limit %.1f%%, %s (%s)" $name $value $limit $verdict $text]
}

figure hold_buffer_area [expr {100.0 * $hold_area / $cell_area}] $hold_limit \
  [format "%d hold buffers, %.1f of %.1f um2 of standard cells" $hold_count $hold_area $cell_area]
figure slvt_share [expr {100.0 * $slvt_count / $cell_count}] $slvt_limit \
  [format "%d of %d standard cells" $slvt_count $cell_count]
set used [expr {$cell_area + $tap_area + $macro_area}]
figure l_utilization [expr {100.0 * $used / $core_area}] $utilization_limit \
  [format "%.1f um2 of cells, taps and macros in %.1f um2 of core, floorplan start %.0f%%, %d instances outside the core" \
    $used $core_area $start_utilization [llength $outside]] [llength $outside]
if {[llength $outside]} {
  puts "outside the core: [lrange $outside 0 9]"
}

if {$failed} {
  exit 1
}
