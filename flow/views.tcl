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

# UNCLOCKED INPUTS
# The resets are timed by set_max_delay -ignore_clock_latency from the pin, without an input delay.
# A setup arc of the model counts from the block's clock pin, so it takes the insertion delay of
# the tree off such a path. The parent, which ignores only its own latency, then read up to 274 ps
# of slack at SS that the netlist does not have. The setup arcs of these pins are taken instead
# from a second model with ideal clocks, where each arc holds the whole path from the pin and the
# setup time.
set bounded {}
set clocked {}
foreach line $kept {
  set ports {}
  foreach {- names} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] { lappend ports {*}$names }
  if {[regexp {^set_max_delay\s} $line] && [string match "*-ignore_clock_latency*" $line]
      && ![string match "*-to *" $line] && ![string match "*get_clocks*" $line]} {
    lappend bounded {*}$ports
  }
  if {[regexp {^set_input_delay\s} $line]} { lappend clocked {*}$ports }
}
set bounded [lsort -unique $bounded]
foreach port $bounded {
  if {$port in $clocked} { error "$port has an input delay and an unclocked maximum delay" }
}

# Index of the brace that closes the group opened at or after start
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set index [string first "\{" $text $start]} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $index } }
    }
  }
  error "group from $start is not closed"
}

# {first last type related} of each timing group of a pin
proc pin_timing {text port} {
  set first [string first "pin(\"$port\")" $text]
  if {$first < 0} { error "the model has no pin $port" }
  set last [group_end $text $first]
  set groups {}
  set at $first
  while {[set start [string first "timing() \{" $text $at]] >= 0 && $start < $last} {
    set end [group_end $text $start]
    set body [string range $text $start $end]
    if {![regexp {timing_type : (\w+);} $body -> type] || ![regexp {related_pin : "([^"]+)";} $body -> related]} {
      error "timing group of $port without type or related pin"
    }
    lappend groups [list $start $end $type $related]
    set at $end
  }
  return $groups
}

# IDEAL CLOCK MODEL
# Each ideal clock keeps the routed slew at the register of its worst path from these pins. At a
# zero clock slew the setup time there reads 5 ps long.
if {[llength $bounded]} {
  set transitions {}
  foreach port $bounded {
    foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      # Asking an output port's path for its clock pin crashes the open timer.
      if {[get_property [get_property $path endpoint] direction] ne "input"} continue
      set clock_pin [get_property $path endpoint_clock_pin]
      set clock [get_name [get_property $path endpoint_clock]]
      set slack [get_property $path slack]
      if {![dict exists $transitions $clock] || $slack < [lindex [dict get $transitions $clock] 0]} {
        dict set transitions $clock [list $slack [get_property $clock_pin slew_max_rise] [get_full_name $clock_pin]]
      }
    }
  }

  unset_propagated_clock [all_clocks]
  dict for {clock worst} $transitions {
    lassign $worst slack slew pin
    set_clock_transition $slew [get_clocks $clock]
    puts [format "views: ideal %s with %.1f ps clock slew, as at %s" $clock $slew $pin]
  }
  set ideal_file $work_dir/kdir_${view}_ideal.lib
  write_timing_model -library_name kdir_$view -cell_name kdir $ideal_file
  set input [open $ideal_file]
  set ideal [read $input]
  close $input

  # SETUP ARCS
  # The ideal arcs keep their tables under renamed templates. Groups are replaced from the end of
  # the pin, so that the earlier indices hold.
  set input [open $view_dir/kdir_$view.lib.new]
  set model [read $input]
  close $input
  set templates {}
  set replaced 0
  foreach port $bounded {
    set arcs {}
    foreach group [pin_timing $ideal $port] {
      lassign $group start end type related
      if {![regexp {^(setup|recovery)_} $type]} continue
      set body [string range $ideal $start $end]
      foreach {- name} [regexp -all -inline {_constraint\((\w+)\)} $body] { dict set templates $name 1 }
      dict set arcs "$type $related" [regsub -all {_constraint\((\w+)\)} $body {_constraint(unclocked_\1)}]
    }
    foreach group [lreverse [pin_timing $model $port]] {
      lassign $group start end type related
      if {![regexp {^(setup|recovery)_} $type]} continue
      if {![dict exists $arcs "$type $related"]} { error "the ideal model has no $type arc from $related at $port" }
      set model [string replace $model $start $end [dict get $arcs "$type $related"]]
      dict unset arcs "$type $related"
      incr replaced
    }
    if {[dict size $arcs]} { error "$port has arcs only in the ideal model: [dict keys $arcs]" }
  }

  set definitions {}
  foreach name [dict keys $templates] {
    set start [string first "lu_table_template($name)" $ideal]
    if {$start < 0} { error "$ideal_file does not define $name" }
    set body [string range $ideal [expr {$start + [string length "lu_table_template($name)"]}] [group_end $ideal $start]]
    append definitions "  lu_table_template(unclocked_$name)$body\n"
  }
  set cell [string first "\n  cell (" $model]
  if {$cell < 0} { error "the model has no cell group" }
  set model [string replace $model $cell $cell "\n$definitions"]
  set output [open $view_dir/kdir_$view.lib.new w]
  puts -nonewline $output $model
  close $output
  puts "views: $replaced setup arcs of [join $bounded {, }] taken with ideal clocks"
}
file rename -force $view_dir/kdir_$view.lib.new $view_dir/kdir_$view.lib
puts "views: wrote $view_dir/kdir_$view.lib ([expr {$spef_file ne "" ? "extracted" : "placement estimate"}])"
