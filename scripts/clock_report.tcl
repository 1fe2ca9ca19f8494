source flow/settings.tcl

set failures {}
proc fail {message} {
  puts "FAIL $message"
  lappend ::failures $message
}

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# LIMITS
set insertion_limit 380.0
set skew_limit 60.0
set offset_limit 120.0
set routed_offset_tolerance 25.0

# INPUTS
if {![info exists ::env(CLOCK_LAYOUT)]} { stop "CLOCK_LAYOUT names no layout (.odb or .def)" }
set layout $::env(CLOCK_LAYOUT)
set schedule_file [expr {[info exists ::env(SKEW_SCHEDULE)] ? $::env(SKEW_SCHEDULE) : "flow/skew_schedule.tcl"}]
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : ($routed ? "extract" : "placement")}]
foreach file [list $layout $schedule_file] {
  if {![file readable $file]} { stop "cannot read $file" }
}
if {$parasitics ni {placement global_routing extract}} { stop "PARASITICS is $parasitics, not placement, global_routing or extract" }

source $schedule_file
if {![info exists skew_schedule] || [llength $skew_schedule] % 3 != 0} {
  stop "$schedule_file sets no skew_schedule of pattern, offset and reason"
}

# DESIGN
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

# Estimates then follow the extraction rules.
if {$parasitics ne "extract"} {
  set_extraction_rules $platform_dir/rcx_patterns.rules
}
switch $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extract {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file rootname $layout].clock_report.spef
    write_spef $spef
    read_spef $spef
  }
}
puts "layout $layout, parasitics: $parasitics"

# ARRIVALS
# Every edge-triggered clock pin of a domain, with its midpoint and late arrival. Insertion delay and
# skew go by the midpoint, which leaves out the derates. A macro clock pin
# that only captures (wclk of the register file) is no register clock pin, so the scheduled
# instances add their clock inputs themselves.
set scheduled_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  foreach {pattern offset reason} $skew_schedule {
    if {![string match $pattern $name]} continue
    foreach iterm [$inst getITerms] {
      set pin [timer_pin $iterm]
      if {$pin ne "NULL" && [get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        lappend scheduled_pins $pin
      }
    }
    break
  }
}

set matched {}
foreach clock $functional_clocks {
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
    if {[llength $times] == 0} { stop "no rise arrival at $pin_name" }
    lassign $times pin_clock middle late
    if {$pin_clock ne $clock} continue
    set latest [expr {max($latest, $middle)}]
    set latest_late [expr {max($latest_late, $late)}]
    set entry ""
    set index 0
    foreach {pattern offset reason} $skew_schedule {
      if {[string match $pattern $cell]} {
        set entry $index
        break
      }
      incr index
    }
    if {$entry eq ""} {
      lappend unscheduled $middle
    } else {
      dict lappend scheduled $entry [list $pin_name $middle]
      dict incr matched $entry
    }
  }
  if {[llength $unscheduled] == 0} { stop "no unscheduled clock pins on $clock" }

  set mean [expr {[tcl::mathop::+ {*}$unscheduled] / [llength $unscheduled]}]
  set skew [expr {[tcl::mathfunc::max {*}$unscheduled] - [tcl::mathfunc::min {*}$unscheduled]}]
  puts [format "%-9s %6d pins  insertion max %6.1f ps (late %6.1f)  mean %6.1f ps  unscheduled skew %5.1f ps" \
    $clock [llength $unscheduled] $latest $latest_late $mean $skew]
  if {$latest > $insertion_limit} { fail "$clock insertion delay $latest ps over $insertion_limit ps" }
  if {$skew > $skew_limit} { fail "$clock unscheduled skew $skew ps over $skew_limit ps" }

  # SCHEDULED OFFSETS
  dict for {entry cells} $scheduled {
    set pattern [lindex $skew_schedule [expr {3 * $entry}]]
    set intended [lindex $skew_schedule [expr {3 * $entry + 1}]]
    foreach item $cells {
      lassign $item cell middle
      set offset [expr {$middle - $mean}]
      set deviation [expr {$offset - $intended}]
      puts [format "  %-60s offset %7.1f ps  intended %5.0f ps  off by %6.1f ps" $cell $offset $intended $deviation]
      if {abs($offset) > $offset_limit} { fail "$cell offset $offset ps beyond $offset_limit ps" }
      if {$routed && abs($deviation) > $routed_offset_tolerance} {
        fail "$cell routed offset $offset ps, $deviation ps off its intended $intended ps"
      }
    }
  }
}

set index 0
foreach {pattern offset reason} $skew_schedule {
  if {![dict exists $matched $index]} { fail "schedule pattern $pattern matches no clock pin" }
  incr index
}

# RESULT
if {[llength $failures]} {
  puts "clock report: [llength $failures] failures"
  exit 1
}
puts "clock report: pass"
exit 0
