source flow/settings.tcl
load_stage 3_2_stitch

set_dont_use $dont_use
estimate_parasitics -placement
set block [ord::get_db_block]

# SCAN ENABLE DISTRIBUTION
# The global placement buffers scan_en as it goes. That tree is taken down, every scan-enable pin
# goes back on the port's net, and the loads are split into square tiles of the die. Each tile gets
# a buffer at the centre of its loads, and the design-rule repair below builds the trunk from the
# port buffer to the tiles and the branches inside each tile.
set enable_net [$block findNet scan_en]
set tree_cells {}
set enable_pins {}
set queue [list [list $enable_net 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      if {$inverted} { error "scan enable reaches [$inst getName] inverted" }
      lappend enable_pins $iterm
      continue
    }
    lappend tree_cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend queue [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
      }
    }
  }
}

set tree_nets {}
foreach inst $tree_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend tree_nets [$iterm getNet] }
  }
}
foreach iterm $enable_pins {
  if {[$iterm getNet] ne $enable_net} {
    $iterm disconnect
    $iterm connect $enable_net
  }
}
foreach inst $tree_cells { odb::dbInst_destroy $inst }
foreach net $tree_nets { odb::dbNet_destroy $net }
puts "scan enable: removed [llength $tree_cells] placement buffers, [llength $enable_pins] pins"

set dbu [$block getDbUnitsPerMicron]
set tile [expr {round($scan_enable_tile * $dbu)}]
set tiles {}
foreach iterm $enable_pins {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend tiles "[expr {$x / $tile}],[expr {$y / $tile}]" [list $iterm $x $y]
}
dict for {key members} $tiles {
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach member $members {
    lassign $member iterm x y
    incr sum_x $x
    incr sum_y $y
    lappend pins [timer_pin $iterm]
  }
  set count [llength $members]
  set location [list [expr {$sum_x / double($count) / $dbu}] [expr {$sum_y / double($count) / $dbu}]]
  insert_buffer -buffer_cell $scan_enable_buffer -load_pins $pins -location $location \
    -buffer_name scan_en_tile -net_name scan_en_tile
}
puts "scan enable: [dict size $tiles] tiles of $scan_enable_tile um"

# PORT BUFFERS
# Every port that switches gets a buffer of its own. The buffering step leaves out ports under case
# analysis (scan_en, scan_mode, scan_clk) and ports that global placement had already buffered more
# than once, so those get theirs here. The scan_clk buffer is the root of the shift clock, ahead of
# the three clock muxes. The functional clock ports get the roots of their trees. The port nets are
# then held, because timing repair would otherwise hang logic on them again (it did on fab_rx_vc[1]).
buffer_ports
foreach port [unbuffered_ports] {
  if {$port in $functional_clocks} continue
  set cell [expr {$port eq "scan_clk" ? $scan_clock_buffer : $port_buffer}]
  insert_buffer -net $port -buffer_cell $cell -buffer_name port_buffer -net_name port_net
  puts "port buffers: $port buffered"
}
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in $functional_clocks} continue
  $net setDoNotTouch 1
  incr held
}
puts "port buffers: $held port nets held"

# DESIGN RULES
repair_design_rules
repair_test_nets func $design_rule_slew_margin

# TIMING REPAIR
# Pin swaps and rebuilt cones are allowed, because keeping the logic as synthesized costs about 80 ps here.
repair_timing -setup

# LEGALIZATION
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
puts "design rules: [design_rule_violations func] violations with the test ports free"
source flow/report.tcl

save_stage 3_3_place
