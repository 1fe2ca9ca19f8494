set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# AREA
# The image covers the die and a small margin, so that a point maps to a pixel by scale alone.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set margin 4.0
set left [expr {[$die xMin] / $dbu - $margin}]
set bottom [expr {[$die yMin] / $dbu - $margin}]
set right [expr {[$die xMax] / $dbu + $margin}]
set top [expr {[$die yMax] / $dbu + $margin}]
set width $::env(LAYOUT_IMAGE_WIDTH)
set scale [expr {$width / ($right - $left)}]

# VIEW
# The density view colours placement density over the macros and pins. The cell view draws every
# cell, which needs about 8 pixels per micron, so it is drawn large and scaled down afterwards.
set options {{Nets/Power false} {Nets/Ground false}}
if {[info exists ::env(LAYOUT_IMAGE_VIEW)] && $::env(LAYOUT_IMAGE_VIEW) eq "cells"} {
  lappend options {Misc/Instances/Names false} {Misc/Instances/Pins false}
} else {
  lappend options {{Heat Maps/Placement Density} true}
}
set arguments {}
foreach option $options { lappend arguments -display_option $option }
save_image -area [list $left $bottom $right $top] -width $width {*}$arguments $::env(LAYOUT_IMAGE)

# OUTLINES
# The die outline and every macro's are written as drawing commands in image pixels, because banks
# abut back to back and would otherwise read as one block.
proc pixel {x y} {
  format "%.1f,%.1f" [expr {($x / $::dbu - $::left) * $::scale}] [expr {($::top - $y / $::dbu) * $::scale}]
}

if {[info exists ::env(LAYOUT_OUTLINES)]} {
  set outlines [open $::env(LAYOUT_OUTLINES) w]
  set points [[$block getDieAreaPolygon] getPoints]
  set corners {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend corners [pixel [$point getX] [$point getY]]
  }
  puts $outlines "stroke '#b0b0b0'"
  puts $outlines "polygon [join $corners]"
  puts $outlines "stroke '#101010'"
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $outlines "rectangle [pixel [$box xMin] [$box yMax]] [pixel [$box xMax] [$box yMin]]"
  }
  close $outlines
}
