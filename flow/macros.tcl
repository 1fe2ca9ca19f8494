set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {round($value * $::dbu)} }

# Macro origins sit on a multiple of the M4 pitch, so that every macro pin lies on an M4 track.
proc on_m4_grid {value} { expr {($value / [um 0.048]) * [um 0.048]} }

proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# MACRO INSTANCES
# Tag banks hold bank N in its two macros, found by the bank number in the path. Inside a bank, the
# macro whose name sorts first goes west.
set banks {}
set home_ways {}
set staging {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {![regexp {bank\D*(\d+)} $name -> bank]} {
        error "macro $name carries no bank number"
      }
      dict lappend banks $bank $inst
    }
    fakeram_256x64 { lappend home_ways $inst }
    fakeregfile_128x64 { lappend staging $inst }
  }
}

proc by_name {insts} { lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts }

if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected tag banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}
dict for {bank insts} $banks {
  if {[llength $insts] != 2} { error "bank $bank has [llength $insts] macros, expected 2" }
  dict set banks $bank [by_name $insts]
}
if {[llength $home_ways] != 2 || [llength $staging] != 2} {
  error "expected 2 home cache and 2 staging macros, found [llength $home_ways] and [llength $staging]"
}
set home_ways [by_name $home_ways]
set staging [by_name $staging]

# SIZES
set core [$block getCoreArea]
set bank_master [[lindex [dict get $banks 0] 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set bank_pitch [expr {2 * $bank_width + [um $bank_channel]}]
set row_width [expr {4 * $bank_pitch}]
set core_notch_x [expr {[um [expr {$notch_x - $core_margin}]]}]
if {[$core xMin] + $row_width > $core_notch_x} {
  error "the north bank row ([expr {$row_width / double($dbu)}] um) does not fit beside the notch"
}

# NORTH BANK ROW
# Banks 0 to 3, flush with the west and north core edges.
set north_y [on_m4_grid [expr {[$core yMax] - $bank_height}]]
for {set bank 0} {$bank < 4} {incr bank} {
  lassign [dict get $banks $bank] west east
  set x [expr {[$core xMin] + $bank * $bank_pitch}]
  place_macro_at $west $x $north_y MY
  place_macro_at $east [expr {$x + $bank_width + [um $bank_channel]}] $north_y R0
}

# SOUTH BANK ROW
# Banks 4 to 7, flush with the east core edge above the south band. Banks 6 and 7 lie in the east leg.
set south_y [on_m4_grid [expr {[$core yMin] + [um $south_band]}]]
set south_x [expr {[$core xMax] - $row_width}]
for {set bank 4} {$bank < 8} {incr bank} {
  lassign [dict get $banks $bank] west east
  set x [expr {$south_x + ($bank - 4) * $bank_pitch}]
  place_macro_at $west $x $south_y MY
  place_macro_at $east [expr {$x + $bank_width + [um $bank_channel]}] $south_y R0
}

# MEMORY ROW
# Home cache ways face each other at the west core edge. The staging macros face each other and
# abut bank 4 back to back.
lassign $home_ways west east
set home_width [[$west getMaster] getWidth]
place_macro_at $west [$core xMin] $south_y MY
place_macro_at $east [expr {[$core xMin] + $home_width + [um $memory_channel]}] $south_y R0
set home_east [expr {[$core xMin] + 2 * $home_width + [um $memory_channel]}]

lassign $staging west east
set staging_width [[$west getMaster] getWidth]
set staging_x [expr {$south_x - 2 * $staging_width - [um $memory_channel]}]
set east_x [expr {$staging_x + $staging_width + [um $memory_channel]}]
# The mirrored macro's pin edge must lie 20 nm inside an M5 track (offset 12 nm, pitch 48 nm), or
# the router's access to its pins breaks end-of-line spacing on the free M4 strip of its LEF.
set pin_edge [expr {((($staging_x + $staging_width + [um 0.008]) / [um 0.048]) * [um 0.048]) - [um 0.008]}]
set staging_x [expr {$pin_edge - $staging_width}]
place_macro_at $west $staging_x $south_y MY
place_macro_at $east $east_x $south_y R0
if {$staging_x - $home_east < [um $memory_channel]} {
  error "the memory row leaves [expr {($staging_x - $home_east) / double($dbu)}] um between home cache and staging"
}
