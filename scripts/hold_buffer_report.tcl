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
# Percent of standard-cell area, from the specification. HOLD_LIMIT overrides it for a trial.
set hold_limit [expr {[info exists ::env(HOLD_LIMIT)] && $::env(HOLD_LIMIT) ne "" ? $::env(HOLD_LIMIT) : 7.0}]

# INPUTS
foreach name {HOLD_LAYOUT HOLD_REPORT HOLD_REPAIR_LOGS HOLD_STAGE_DEFS REPORT_GENERATOR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { stop "$name is not set" }
}
set layout $::env(HOLD_LAYOUT)
set output $::env(HOLD_REPORT)
set repair_logs $::env(HOLD_REPAIR_LOGS)
set stage_defs $::env(HOLD_STAGE_DEFS)
foreach file [concat [list $layout] $repair_logs $stage_defs] {
  if {![file isfile $file] || ![file readable $file]} { stop "cannot read $file" }
}

# REPAIR LOGS
# Every hold repair ends with the count of buffers it inserted, or with no violation found. Where
# no log holds either line, the logs cannot tell whether repair ran, so the report stops.
set logged 0
set outcomes 0
set log_rows {}
foreach file $repair_logs {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set inserted 0
  set repairs 0
  foreach {line count} [regexp -all -inline -line {Inserted (\d+) hold buffers} $text] {
    incr inserted $count
    incr repairs
  }
  foreach {line count} [regexp -all -inline -line {^crossing hold: (\d+) cells} $text] {
    incr inserted $count
    incr repairs
  }
  incr repairs [regexp -all -line {No hold violations found} $text]
  lappend log_rows [list [file tail $file] $repairs $inserted]
  dict set stage_repairs [file rootname [file tail $file]] $repairs
  dict set stage_logged [file rootname [file tail $file]] $inserted
  incr logged $inserted
  incr outcomes $repairs
}
if {$outcomes == 0} { stop "no hold repair outcome in [join $repair_logs {, }]" }

# STAGE DATABASES
# The repair's own count can fall short of the cells that it names (after the tree it reported
# 3,829 and named 3,840 once), so each hold buffer is also traced to the first stage database,
# in flow order, that holds it.
set first_stage {}
foreach def $stage_defs {
  set stage [file rootname [file tail $def]]
  if {[catch {exec grep -o -E {^ *- (crossing_)?hold[0-9]+ [A-Z]} $def} names]} {
    if {[string trim $names] ne "" && ![string match "child process exited abnormally*" $names]} {
      stop "cannot read the components of $def: $names"
    }
    set names {}
  }
  foreach {dash name master} $names {
    if {![dict exists $first_stage $name]} { dict set first_stage $name $stage }
  }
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
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc area {inst} {
  set box [$inst getBBox]
  expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($::dbu * $::dbu)}
}

# CELL CENSUS
# As in the layout figures, standard cells are the logic cells (LEF class CORE, ties included), and
# hold buffers are those of them that the timing repair names hold<N>, and the shift-mode crossing
# hold cells that the flow names crossing_hold<N>.
set cell_area 0.0
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  set cell_area [expr {$cell_area + [area $inst]}]
  if {[regexp {^(crossing_)?hold\d+$} [$inst getName]]} { lappend hold_buffers $inst }
}
if {$cell_area == 0.0} { stop "$layout holds no standard cells" }
set found [llength $hold_buffers]
puts "hold buffers: $found in the layout, $logged inserted by repair in $outcomes repairs"
if {$found == 0 && $logged > 0} { fail "no hold buffer in $layout, where the repair logs report $logged" }
set stage_named {}
foreach inst $hold_buffers {
  set name [$inst getName]
  if {![dict exists $first_stage $name]} {
    fail "hold buffer $name is in no stage database of [join $stage_defs {, }]"
    continue
  }
  dict incr stage_named [dict get $first_stage $name]
}
dict for {stage count} $stage_named {
  if {![dict exists $stage_repairs $stage] || [dict get $stage_repairs $stage] == 0} {
    fail "$count hold buffers first appear in $stage, whose log reports no hold repair"
  }
}

# REGISTERS
set register_clocks {}
foreach cell [all_registers -cells] {
  dict set register_clocks [get_full_name $cell] {}
}
foreach clock $functional_clocks {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict lappend register_clocks [get_full_name $cell] $clock
  }
}

# The database escapes the brackets in flattened names, and the timer does not.
proc timer_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc is_endpoint {inst} {
  expr {[dict exists $::register_clocks [timer_name $inst]] || [string match BLOCK* [[$inst getMaster] getType]]}
}

# The pins and ports where the data through a hold buffer is captured: the registers, macro inputs
# and output ports that the fewest cells separate from it. Hold repair puts a buffer next to the end
# that it delays, but later repairs may share its output with other logic, so farther ends are left
# out. A walk past max_cone cells has left the data path, and the report stops.
set max_cone 1000
proc endpoints {inst} {
  set seen [dict create [$inst getName] 1]
  set level [list $inst]
  while {[llength $level]} {
    set found {}
    set next {}
    foreach driver $level {
      foreach output [$driver getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $bterm] }
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set cell [$load getInst]
          if {[is_endpoint $cell]} {
            lappend found [list pin [timer_name $cell] $load]
          } elseif {![dict exists $seen [$cell getName]]} {
            dict set seen [$cell getName] 1
            lappend next $cell
          }
        }
      }
    }
    if {[llength $found]} { return $found }
    if {[dict size $seen] > $::max_cone} { stop "the data after [$inst getName] meets no register within $::max_cone cells" }
    set level $next
  }
  return {}
}

proc lookup {table key default} {
  if {[dict exists $table $key]} { return [dict get $table $key] }
  return $default
}

proc clock_names {objects} {
  lsort -unique [lmap clock $objects { get_name $clock }]
}

# CLASSIFICATION
# The first location in this order that fits one of the buffer's ends decides.
set locations {macro_inputs crossings scan_paths other}
set location_titles {macro_inputs {Macro inputs} crossings Crossings scan_paths {Scan paths} other Other}
set tally {}
set types {}
set type_area {}
set hold_area 0.0
foreach inst $hold_buffers {
  set size [area $inst]
  set hold_area [expr {$hold_area + $size}]
  set master [[$inst getMaster] getName]
  dict incr types $master
  dict set type_area $master [expr {[lookup $type_area $master 0.0] + $size}]

  set kinds {}
  set clocks {}
  set ends [endpoints $inst]
  foreach end $ends {
    lassign $end kind name object
    if {$kind eq "port"} {
      if {[string match scan_out* $name]} { lappend kinds scan_paths }
      lappend clocks {*}[clock_names [get_property [get_ports $name] clock_domains]]
      continue
    }
    set cell [$object getInst]
    set capture [lookup $register_clocks $name {}]
    lappend clocks {*}$capture
    if {[string match BLOCK* [[$cell getMaster] getType]]} {
      lappend kinds macro_inputs
    } elseif {[[$object getMTerm] getName] eq "SI"} {
      lappend kinds scan_paths
    } else {
      set arriving [clock_names [get_property [timer_pin $object] clock_domains]]
      foreach clock $arriving {
        if {$clock in $functional_clocks && $clock ni $capture} { lappend kinds crossings }
      }
    }
  }
  set location other
  foreach candidate [lrange $locations 0 end-1] {
    if {$candidate in $kinds} {
      set location $candidate
      break
    }
  }
  set clocks [lsort -unique $clocks]
  set domain [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : ([llength $clocks] ? "several" : "none")}]
  dict update tally [list $domain $location] entry {
    if {![info exists entry]} { set entry {0 0.0} }
    set entry [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + $size}]]
  }
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffer area: %.1f of %.1f um2 of standard cells, %.2f%%, limit %.1f%%" \
  $hold_area $cell_area $share $hold_limit]
if {$share > $hold_limit} { fail [format "hold buffers take %.2f%% of standard-cell area, over %.1f%%" $share $hold_limit] }

# TABLES
proc simple_table {header rows} {
  set widths [lmap title $header { string length $title }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] $rows] {
    set cells {}
    foreach cell $row width $widths {
      set align [expr {[string is double -strict [lindex [split $cell " "] 0]] ? "" : "-"}]
      lappend cells [format %${align}${width}s $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {[llength $lines] == 2} { lappend lines $rule }
  }
  lappend lines $rule
  return $lines
}

proc figure {count size} {
  format "%d (%.1f)" $count $size
}

set domains [concat $functional_clocks several none]
set domain_rows {}
set column_totals {}
foreach domain $domains {
  set row [list $domain]
  set count 0
  set size 0.0
  foreach location $locations {
    lassign [lookup $tally [list $domain $location] {0 0.0}] cells cells_area
    lappend row [figure $cells $cells_area]
    incr count $cells
    set size [expr {$size + $cells_area}]
    dict update column_totals $location total {
      if {![info exists total]} { set total {0 0.0} }
      set total [list [expr {[lindex $total 0] + $cells}] [expr {[lindex $total 1] + $cells_area}]]
    }
  }
  if {$count == 0 && $domain in {several none}} continue
  lappend row [figure $count $size] [format %.2f [expr {100.0 * $size / $cell_area}]]
  lappend domain_rows $row
  puts [format "hold %-9s %s" $domain [join [lrange $row 1 end] "  "]]
}
set row [list total]
foreach location $locations {
  lappend row [figure {*}[dict get $column_totals $location]]
}
lappend row [figure $found $hold_area] [format %.2f $share]
lappend domain_rows $row

set header {Domain}
foreach location $locations { lappend header [dict get $location_titles $location] }
lappend header Total {% of cells}

set type_rows {}
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $types] {
  lappend type_rows [list $master $count [format %.1f [dict get $type_area $master]]]
  puts [format "hold type %-20s %6d" $master $count]
}

set log_table {}
set named_total 0
foreach row [lsearch -all -inline -index 1 -not -exact $log_rows 0] {
  set stage [file rootname [lindex $row 0]]
  set named [expr {[dict exists $stage_named $stage] ? [dict get $stage_named $stage] : 0}]
  lappend log_table [concat $row $named]
  incr named_total $named
}
lappend log_table [list total $outcomes $logged $named_total]

# DOCUMENT
proc wrap {text {width 100}} {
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

set verdict [expr {$share > $hold_limit ? "over" : "under"}]
set text [list ".. $::env(REPORT_GENERATOR)" "" "Hold buffers" "============" ""]
lappend text {*}[wrap [format "The final layout holds %d hold buffers in %.1f um2, %.2f%% of the %.1f um2\
  of standard cells, %s the limit of %.0f%%." $found $hold_area $share $cell_area $verdict $hold_limit]]
lappend text "" {*}[wrap "Hold buffers are the standard cells that the timing repair names\
  ``hold<N>`` and the shift-mode crossing hold cells named ``crossing_hold<N>``, as in the layout figures. Standard cells are the logic cells (LEF class CORE,\
  ties included), without taps, fill, decap cells or macros. An area is that of the placed cell outline."]
lappend text "" "By clock domain and location" "----------------------------" ""
lappend text {*}[wrap "Each buffer is followed through later hold buffers and any logic to the nearest\
  registers, macro inputs and output ports that capture its data, those with the fewest cells\
  between. The buffer sits at a macro input when one of these is a macro pin, on a scan path when one\
  is a scan data input (SI) or a scan output port, and at a crossing when a register among them\
  receives data launched by another functional clock. The first of these in the order of the table's\
  columns decides, and every other buffer counts as other. The domain\
  is the functional clock of the capturing registers, or of the data at an output port. Each entry\
  gives the count and, in brackets, the area in um2."]
if {[llength [lsearch -all -index 0 -regexp $domain_rows {^(several|none)$}]]} {
  lappend text {*}[wrap "A buffer whose nearest ends lie in several clocks counts under several, and one\
    that reaches no end under none."]
}
lappend text "" {*}[simple_table $header $domain_rows] ""
lappend text "Cell types" "----------" ""
if {[llength $type_rows]} {
  lappend text {*}[simple_table {{Cell type} Count {Area (um2)}} $type_rows] ""
} else {
  lappend text "The layout holds no hold buffer." ""
}
lappend text "Repair logs" "-----------" ""
lappend text {*}[wrap [format "The repair logs report %d hold buffers inserted, and %d are in the layout.\
  Each buffer of the layout is counted at the first stage database that holds it. Later repairs may\
  remove or resize some, and the repair's own count can fall short of the cells that it names. The\
  stage logs that are not listed hold no hold repair. The check fails when the layout holds none\
  while the logs report some, or holds one that first appears in a stage without a hold repair." \
  $logged $found]]
lappend text "" {*}[simple_table {Log Repairs {Buffers inserted} {In the layout}} $log_table] ""
lappend text "Result" "------" ""
if {[llength $failures]} {
  lappend text "The check fails:" ""
  foreach message $failures { lappend text "- $message" }
} else {
  lappend text {*}[wrap [format "The check passes, with %.2f%% of standard-cell area against %.0f%%." $share $hold_limit]]
}

set file [open $output.new w]
puts $file [join $text "\n"]
close $file
file rename -force $output.new $output
puts "hold buffer report: $output"

# RESULT
if {[llength $failures]} {
  puts "hold buffer report: [llength $failures] failures"
  exit 1
}
puts "hold buffer report: pass"
exit 0
