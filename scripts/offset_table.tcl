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

# INPUTS
foreach name {OFFSET_LAYOUT OFFSET_TABLE REPORT_GENERATOR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set layout $::env(OFFSET_LAYOUT)
set output $::env(OFFSET_TABLE)
set schedule_file [expr {[info exists ::env(SKEW_SCHEDULE)] ? $::env(SKEW_SCHEDULE) : "flow/skew_schedule.tcl"}]
set spef [expr {[info exists ::env(OFFSET_SPEF)] ? $::env(OFFSET_SPEF) : "[file rootname $layout].offset_table.spef"}]
foreach file [list $layout $schedule_file] {
  if {![file isfile $file] || ![file readable $file]} { stop "cannot read $file" }
}
if {[catch {read_skew_schedule $schedule_file} skew_schedule]} { stop $skew_schedule }
if {[llength $skew_schedule] == 0} { stop "$schedule_file schedules no offset" }

# DESIGN
# The extraction is read once and then removed, because only this session uses it.
load_clock_layout $layout extract $spef
file delete $spef
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed_nets }
}
if {$routed_nets == 0} { stop "$layout holds no routed signal wires" }
puts "layout $layout, $routed_nets routed nets, parasitics extracted"

# OFFSETS
set scheduled_pins [scheduled_clock_pins $skew_schedule]
set domains {}
set rows {}
set matched {}
foreach clock $functional_clocks {
  if {[catch {domain_arrivals $clock $skew_schedule $scheduled_pins} arrivals]} { stop $arrivals }
  lappend domains [list $clock [dict get $arrivals pins] [dict get $arrivals mean] [dict get $arrivals skew]]
  foreach row [scheduled_offsets $arrivals $skew_schedule] {
    lassign $row pin entry intended offset deviation
    dict incr matched $entry
    set verdict pass
    if {abs($deviation) > $routed_offset_tolerance} {
      fail [format "%s routed offset %.1f ps, %.1f ps off its intended %s ps" $pin $offset $deviation $intended]
      set verdict FAIL
    }
    if {abs($offset) > $offset_limit} {
      fail [format "%s offset %.1f ps beyond %.0f ps" $pin $offset $offset_limit]
      set verdict FAIL
    }
    lappend rows [list $entry $pin $clock $intended $offset $deviation $verdict]
    puts [format "offset %-50s %-8s intended %5.0f ps  routed %7.1f ps  difference %6.1f ps  %s" \
      $pin $clock $intended $offset $deviation $verdict]
  }
}

set index 0
foreach {pattern offset reason} $skew_schedule {
  if {![dict exists $matched $index]} { fail "schedule pattern $pattern matches no clock pin" }
  incr index
}

# TABLE
proc wrap {text width} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > $width} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  if {$line ne ""} { lappend lines $line }
  return $lines
}

# Numbers are set flush right.
proc cell_line {cells widths} {
  set text "|"
  foreach cell $cells width $widths {
    set align [expr {[string is double -strict $cell] ? "" : "-"}]
    append text " [format %${align}${width}s $cell] |"
  }
  return $text
}

proc rule {widths {fill -}} {
  set text "+"
  foreach width $widths {
    append text "[string repeat $fill [expr {$width + 2}]]+"
  }
  return $text
}

# The reason spans the rows of its schedule entry. Its lines fill the rows and the rules between
# them, and the last row of the entry grows when the reason needs more lines.
set header {{Clock pin} Clock {Intended (ps)} {Routed (ps)} {Difference (ps)} Check Reason}
set reason_width 60
set groups {}
foreach row [lsort -index 0 -integer [lsort -index 1 -dictionary $rows]] {
  lassign $row entry pin clock intended offset deviation verdict
  dict lappend groups $entry [list $pin $clock [format %.0f $intended] [format %.1f $offset] [format %.1f $deviation] $verdict]
}
set widths [lmap title [lrange $header 0 end-1] { string length $title }]
dict for {entry cells} $groups {
  foreach cells_of_row $cells {
    set widths [lmap width $widths cell $cells_of_row { expr {max($width, [string length $cell])} }]
  }
}
set all_widths [concat $widths $reason_width]

set table [list [rule $all_widths] [cell_line $header $all_widths] [rule $all_widths =]]
dict for {entry cells} $groups {
  set reason [wrap [lindex $skew_schedule [expr {3 * $entry + 2}]] $reason_width]
  set count [llength $cells]
  set room [expr {2 * $count - 1}]
  set extra [expr {max(0, [llength $reason] - $room)}]
  while {[llength $reason] < $room} { lappend reason "" }
  set next 0
  set blank [lrepeat [llength $widths] ""]
  for {set row 0} {$row < $count} {incr row} {
    lappend table [cell_line [concat [lindex $cells $row] [list [lindex $reason $next]]] $all_widths]
    incr next
    if {$row == $count - 1} {
      for {set line 0} {$line < $extra} {incr line} {
        lappend table [cell_line [concat $blank [list [lindex $reason $next]]] $all_widths]
        incr next
      }
    } else {
      lappend table "[rule $widths] [format %-${reason_width}s [lindex $reason $next]] |"
      incr next
    }
  }
  lappend table [rule $all_widths]
}

set domain_table [list \
  "========  ======================  =================  =====================" \
  "Clock     Unscheduled clock pins  Mean arrival (ps)  Unscheduled skew (ps)" \
  "========  ======================  =================  ====================="]
foreach domain $domains {
  lassign $domain clock pins mean skew
  lappend domain_table [format "%-8s  %22d  %17.1f  %21.1f" $clock $pins $mean $skew]
}
lappend domain_table [lindex $domain_table 0]

# DOCUMENT
set text [list ".. $::env(REPORT_GENERATOR)" "" "Clock offsets" "=============" ""]
lappend text {*}[wrap "Every clock pin that the skew schedule moves is listed below with its\
  offset on the final routed layout. The offset is the clock arrival at the pin at SS, midway\
  between early and late, less the mean of the same arrival over the unscheduled register clock\
  pins of its clock, on wires extracted from the layout. The clock report (make clocks_routed)\
  uses the same definition. The difference is the routed offset less the intended one, and a\
  negative offset clocks the pin early." 100]
lappend text "" {*}[wrap "A pin fails when its difference exceeds\
  [format %.0f $routed_offset_tolerance] ps or its offset exceeds [format %.0f $offset_limit] ps\
  in magnitude. The table also fails when a schedule pattern matches no clock pin." 100]
lappend text "" {*}$table "" "The mean arrivals are taken over these pins." "" {*}$domain_table ""
lappend text "Result" "------" ""
if {[llength $failures]} {
  lappend text "The table fails:" ""
  foreach message $failures { lappend text "- $message" }
} else {
  set worst [tcl::mathfunc::max {*}[lmap row $rows { expr {abs([lindex $row 5])} }]]
  lappend text {*}[wrap [format "All %d scheduled clock pins pass. The largest difference from intent is %.1f ps." \
    [llength $rows] $worst] 100]
}

set file [open $output.new w]
puts $file [join $text "\n"]
close $file
file rename -force $output.new $output
puts "offset table: $output"

# RESULT
if {[llength $failures]} {
  puts "offset table: [llength $failures] failures"
  exit 1
}
puts "offset table: pass"
exit 0
