# SCHEDULE LIMITS
set offset_limit 120.0
set routed_offset_tolerance 25.0

# SCHEDULE
proc read_skew_schedule {file} {
  uplevel #0 [list source $file]
  if {![info exists ::skew_schedule] || [llength $::skew_schedule] % 3 != 0} {
    error "$file sets no skew_schedule of pattern, offset and reason"
  }
  return $::skew_schedule
}

# Index of the first entry whose pattern matches the instance, or an empty string.
proc schedule_entry {schedule cell} {
  set index 0
  foreach {pattern offset reason} $schedule {
    if {[string match $pattern $cell]} { return $index }
    incr index
  }
  return ""
}

# DESIGN
# Estimates follow the extraction rules. Routed wires are extracted as the flow's routed stages do
# (flow/extract.tcl) and reach the timer through a SPEF.
proc load_clock_layout {layout parasitics spef} {
  global platform_dir
  read_libraries
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_def $layout
  }
  set ::clock_tree_built 1
  read_sdc constraints/kdir_func.sdc
  source $platform_dir/setRC.tcl
  set_propagated_clock [all_clocks]

  if {$parasitics ne "extract"} {
    set_extraction_rules $platform_dir/rcx_patterns.rules
  }
  switch $parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extract {
      set ::env(EXTRACT_DEF) [file rootname $spef].def
      set ::env(EXTRACT_SPEF) $spef
      write_def $::env(EXTRACT_DEF)
      exec {*}$::extraction_run flow/extract.tcl >& [file rootname $spef].extract.log
      file delete $::env(EXTRACT_DEF)
      read_spef $spef
    }
  }
}

# ARRIVALS
# A macro clock pin that only captures (wclk of the register file) is no register clock pin, so the
# clock inputs of every scheduled instance are added to those of the registers.
proc scheduled_clock_pins {schedule} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[schedule_entry $schedule [$inst getName]] eq ""} continue
    foreach iterm [$inst getITerms] {
      set pin [timer_pin $iterm]
      if {$pin ne "NULL" && [get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Arrivals at the edge-triggered clock pins of one clock, by the midpoint between early and late,
# which leaves out the derates. The mean and the skew are those of the unscheduled pins. Scheduled
# pins are listed by schedule entry as {pin midpoint}.
proc domain_arrivals {clock schedule scheduled_pins} {
  set unscheduled {}
  set scheduled {}
  set latest 0.0
  set latest_late 0.0
  set seen {}
  foreach pin [concat [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] $scheduled_pins] {
    set pin_name [get_full_name $pin]
    if {[dict exists $seen $pin_name]} continue
    dict set seen $pin_name 1
    set cell [get_full_name [$pin instance]]
    set times [clock_arrival $pin]
    if {[llength $times] == 0} { error "no rise arrival at $pin_name" }
    lassign $times pin_clock middle late
    if {$pin_clock ne $clock} continue
    set latest [expr {max($latest, $middle)}]
    set latest_late [expr {max($latest_late, $late)}]
    set entry [schedule_entry $schedule $cell]
    if {$entry eq ""} {
      lappend unscheduled $middle
    } else {
      dict lappend scheduled $entry [list $pin_name $middle]
    }
  }
  if {[llength $unscheduled] == 0} { error "no unscheduled clock pins on $clock" }

  set mean [expr {[tcl::mathop::+ {*}$unscheduled] / [llength $unscheduled]}]
  set skew [expr {[tcl::mathfunc::max {*}$unscheduled] - [tcl::mathfunc::min {*}$unscheduled]}]
  dict create pins [llength $unscheduled] latest $latest latest_late $latest_late \
    mean $mean skew $skew scheduled $scheduled
}

# One {pin entry intended offset deviation} for each scheduled pin of the clock, in ps.
proc scheduled_offsets {arrivals schedule} {
  set rows {}
  set mean [dict get $arrivals mean]
  dict for {entry cells} [dict get $arrivals scheduled] {
    set intended [lindex $schedule [expr {3 * $entry + 1}]]
    foreach item $cells {
      lassign $item pin middle
      set offset [expr {$middle - $mean}]
      lappend rows [list $pin $entry $intended $offset [expr {$offset - $intended}]]
    }
  }
  return $rows
}
