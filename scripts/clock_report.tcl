source flow/settings.tcl
source scripts/clock_offsets.tcl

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

if {[catch {read_skew_schedule $schedule_file} skew_schedule]} { stop $skew_schedule }

# DESIGN
load_clock_layout $layout $parasitics [file rootname $layout].clock_report.spef
puts "layout $layout, parasitics: $parasitics"

# ARRIVALS
set scheduled_pins [scheduled_clock_pins $skew_schedule]
set matched {}
foreach clock $functional_clocks {
  if {[catch {domain_arrivals $clock $skew_schedule $scheduled_pins} arrivals]} { stop $arrivals }
  dict with arrivals {
    puts [format "%-9s %6d pins  insertion max %6.1f ps (late %6.1f)  mean %6.1f ps  unscheduled skew %5.1f ps" \
      $clock $pins $latest $latest_late $mean $skew]
    if {$latest > $insertion_limit} { fail "$clock insertion delay $latest ps over $insertion_limit ps" }
    if {$skew > $skew_limit} { fail "$clock unscheduled skew $skew ps over $skew_limit ps" }
  }

  # SCHEDULED OFFSETS
  foreach row [scheduled_offsets $arrivals $skew_schedule] {
    lassign $row cell entry intended offset deviation
    dict incr matched $entry
    puts [format "  %-60s offset %7.1f ps  intended %5.0f ps  off by %6.1f ps" $cell $offset $intended $deviation]
    if {abs($offset) > $offset_limit} { fail "$cell offset $offset ps beyond $offset_limit ps" }
    if {$routed && abs($deviation) > $routed_offset_tolerance} {
      fail "$cell routed offset $offset ps, $deviation ps off its intended $intended ps"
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
