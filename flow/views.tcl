source flow/settings.tcl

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
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $threshold_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
if {$view ne "abstract"} {
  # Each corner's files are found by the SS names, because the fast SIMPLE RVT set ships in two releases.
  foreach flavor $threshold_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set slow [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib*]
      read_liberty [string map [list _SS_ _${view}_] $slow]
    }
  }
  # The macros have a typical view only, which the constraints derate.
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
}
read_def $def_file

set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
  error "$def_file holds no instances"
}

# ABSTRACT
# The tool's abstract covers the bounding box, notch included. Its obstructions are redrawn as the
# L on the block's own layers, so the parent can place and route in the notch and above the block.
if {$view eq "abstract"} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [format "     RECT  0 0 %g %g ;\n     RECT  0 %g %g %g ;" [expr {[$die xMax] / double($dbu)}] \
    $notch_y $notch_y $notch_x [expr {[$die yMax] / double($dbu)}]]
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
# write_timing_model adds the clock port's driving cell to every arc, and no command removes a
# driving cell once set. The functional constraints are therefore read from copies that leave out
# the set_driving_cell lines, so the views follow every other change in them.
set work_dir $view_dir/work/$view
file mkdir $work_dir
foreach name {kdir_func.sdc kdir_common.sdc} {
  set input [open constraints/$name]
  set lines [split [read $input] "\n"]
  close $input
  set output [open $work_dir/$name w]
  puts -nonewline $output [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
  close $output
}

read_sdc $work_dir/kdir_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The final database is extracted. A placed one, read before routing exists, is estimated.
# The technology LEF has no resistances, so the platform's layer values stand in for both.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform_dir/setRC.tcl
# The router's timer takes extracted parasitics only from a SPEF, so they pass through one.
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $work_dir/kdir.spef
  read_spef $work_dir/kdir.spef
  file delete $work_dir/kdir.spef
  report_parasitic_annotation
} else {
  estimate_parasitics -placement
}

# TIMING MODEL
write_timing_model -library_name kdir_$view -cell_name kdir $view_dir/kdir_$view.lib
puts "views: wrote $view_dir/kdir_$view.lib ([expr {$routed ? "extracted" : "placement estimate"}])"
