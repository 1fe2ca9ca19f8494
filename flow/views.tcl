source flow/settings.tcl
source flow/handoff_common.tcl

set view $::env(VIEWS_VIEW)
if {$view ni {abstract SS TT FF}} {
  error "VIEWS_VIEW is $view, not abstract, SS, TT or FF"
}
set def_file $::env(VIEWS_DEF)
set view_dir $::env(VIEWS_DIR)
file mkdir $view_dir

# LIBRARIES
# One corner a session. With several corners loaded, the fast view takes the slow clock-to-output,
# which hides hold misses in the parent.
read_cell_lefs
if {$view ne "abstract"} {
  read_corner_liberty $view
}
read_def $def_file

set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
  error "$def_file holds no instances"
}

# ABSTRACT
# The tool's abstract covers the bounding box, notch included. Its obstructions are redrawn as the
# L on the block's own layers, so the parent can place and route in the notch and above the block.
# They stop short of the notch edges by the pins' inset, where the parent's wires reach the pins.
if {$view eq "abstract"} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set lower_top [expr {$notch_y - $notch_pin_inset}]
  set upper_right [expr {$notch_x - $notch_pin_inset}]
  set outline [format "     RECT  0 0 %g %g ;\n     RECT  0 %g %g %g ;" [expr {[$die xMax] / double($dbu)}] \
    $lower_top $lower_top $upper_right [expr {[$die yMax] / double($dbu)}]]
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]

  set box_file $view_dir/kdir_box.lef
  write_abstract_lef -bloat_occupied_layers $box_file
  set input [open $box_file]
  set text [read $input]
  close $input
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\nEND kdir" $text]
  if {$start < 0 || $end < 0} {
    error "$box_file has no obstruction section"
  }
  set obstructions "\n  OBS"
  foreach {- layer} [regexp -all -inline {LAYER (\S+) ;} [string range $text $start $end]] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} continue
    append obstructions "\n    LAYER $layer ;\n$outline"
  }
  set output [open $view_dir/kdir.lef w]
  puts -nonewline $output "[string range $text 0 $start-1]$obstructions[string range $text $end end]"
  close $output
  file delete $box_file
  puts "views: wrote $view_dir/kdir.lef"
  exit
}

# CONSTRAINTS
# The view follows the hand-off constraints of its corner, less every set_driving_cell. The timing
# model counts a port's driving cell into the arcs of that port (25 ps on a clock port), and the
# parent then adds its own driver a second time.
set sdc_file $::env(VIEWS_SDC)
set work_dir [expr {[info exists ::env(VIEWS_WORK)] ? $::env(VIEWS_WORK) : "$view_dir/work"}]/$view
file mkdir $work_dir
set input [open $sdc_file]
regsub -all {\\\n\s*} [read $input] " " text
close $input
set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}]
set output [open $work_dir/kdir_func.sdc w]
puts $output [join $kept "\n"]
close $output
read_sdc $work_dir/kdir_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The routed database takes the extraction of its corner. A placed one, read before routing exists,
# is estimated from the platform's layer values.
source $platform_dir/setRC.tcl
set spef_file [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : ""}]
if {$spef_file ne ""} {
  read_spef $spef_file
  report_parasitic_annotation
} else {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      error "$def_file is routed, and VIEWS_SPEF names no extraction"
    }
  }
  estimate_parasitics -placement
}

# TIMING MODEL
write_timing_model -library_name kdir_$view -cell_name kdir $view_dir/kdir_$view.lib.new
file rename -force $view_dir/kdir_$view.lib.new $view_dir/kdir_$view.lib
puts "views: wrote $view_dir/kdir_$view.lib ([expr {$spef_file ne "" ? "extracted" : "placement estimate"}])"
