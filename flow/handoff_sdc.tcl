source flow/settings.tcl
source flow/handoff_common.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
if {$mode ni {func shift}} { error "HANDOFF_MODE is $mode, not func or shift" }
set def_file $::env(HANDOFF_DEF)
set spef_file $::env(HANDOFF_SPEF)
set sdc_file $::env(HANDOFF_SDC)
set arrival_file [expr {[info exists ::env(HANDOFF_ARRIVALS)] ? $::env(HANDOFF_ARRIVALS) : ""}]
set work_dir $::env(HANDOFF_WORK)
set stamp $::env(HANDOFF_STAMP)
file mkdir $work_dir
if {$sdc_file eq "" && $arrival_file eq ""} { error "HANDOFF_SDC and HANDOFF_ARRIVALS are both empty" }
if {$arrival_file ne "" && ![file readable $spef_file]} { error "HANDOFF_SPEF $spef_file cannot be read" }

# ROUTED DESIGN
read_cell_lefs
read_corner_liberty $corner
read_def $def_file
set ::clock_tree_built 1
read_sdc constraints/kdir_$mode.sdc
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# MEAN ARRIVALS
# The constraints give each port delay against the mean clock arrival at the clock's registers. The
# numbers come from the procedure of the sign-off command that the constraints source, on this
# corner's extraction.
set means {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set means $name [mean_clock_arrival $name]
  puts [format "handoff: %s %s mean arrival of %s %.1f ps" $mode $corner $name [dict get $means $name]]
}

# A session on another extraction, such as sign-off's, only measures the arrivals.
if {$arrival_file ne ""} {
  file mkdir [file dirname $arrival_file]
  set output [open $arrival_file.new w]
  puts $output "# $mode $corner mean clock arrival at the registers in ps, on $spef_file"
  dict for {name mean} $means {
    puts $output [format "%s %.4f" $name $mean]
  }
  close $output
  file rename -force $arrival_file.new $arrival_file
  puts "handoff: wrote $arrival_file"
}
if {$sdc_file eq ""} exit
file mkdir [file dirname $sdc_file]

# PLAIN DELAYS
# An input delay against a reference pin becomes the budget plus the mean arrival, and an output
# delay the budget less it, because the clock at an output port is taken at its source edge.
set raw_file $work_dir/kdir_${mode}_$corner.raw.sdc
write_sdc -digits 4 $raw_file
set input [open $raw_file]
set lines [split [read $input] "\n"]
close $input

set delay_pattern {^(set_input_delay|set_output_delay) ([-0-9.e]+) -clock \[get_clocks \{([^\}]+)\}\] (.*?) ?-reference_pin \[get_pins \{[^\}]+\}\] (.*)$}
set port_pattern {^(set_input_delay|set_output_delay|set_load|set_driving_cell) (.*) \[get_ports \{([^\}]+)\}\]$}
set body {}
set groups {}
set port_items 0
set resolved 0
foreach line $lines {
  if {[string match "#*" $line] || $line eq ""} continue
  if {[regexp $delay_pattern $line -> command value clock before after]} {
    if {![dict exists $means $clock]} { error "$raw_file: no mean arrival for $clock in: $line" }
    set shift [dict get $means $clock]
    set value [expr {$command eq "set_input_delay" ? $value + $shift : $value - $shift}]
    set line [string trimright [format "%s %.4f -clock \[get_clocks {%s}\] %s %s" $command $value $clock $before $after]]
    regsub -all {  +} $line " " line
    incr resolved
  }
  if {[string first "-reference_pin" $line] >= 0} { error "$raw_file: reference pin left in: $line" }
  if {[regexp {^(source|at_mean_arrival|mean_clock_arrival)} $line]} { error "$raw_file: $line" }
  if {[regexp $port_pattern $line -> command options port]} {
    set key "$command $options"
    if {![dict exists $groups $key]} { lappend body [list group $key] }
    dict lappend groups $key $port
    incr port_items
    continue
  }
  lappend body [list line $line]
}
if {$resolved == 0} { error "$raw_file has no port delay against a reference pin" }

# The port settings of equal options are joined into one command each.
set output [open $sdc_file.new w]
puts $output "# kdir $mode mode at $corner, the routed clock arrivals resolved to plain port delays."
puts $output "# Written by make handoff from constraints/kdir_$mode.sdc and constraints/kdir_common.sdc ($stamp)."
puts $output "# It reads alone."
if {$mode eq "func"} {
  puts $output "# The skew schedule of the functional clocks is kdir_skew_schedule.sdc, for timing with ideal clocks."
}
dict for {name mean} $means {
  puts $output [format "# Mean arrival of %s at its registers: %.4f ps." $name $mean]
}
set written 0
foreach item $body {
  lassign $item kind text
  if {$kind eq "line"} {
    puts $output $text
    continue
  }
  set ports [dict get $groups $text]
  incr written [llength $ports]
  puts -nonewline $output "$text \[get_ports {"
  set count 0
  foreach port $ports {
    if {$count > 0 && $count % 8 == 0} { puts -nonewline $output "\\\n    " } elseif {$count > 0} { puts -nonewline $output " " }
    puts -nonewline $output $port
    incr count
  }
  puts $output "}\]"
}
close $output
if {$written != $port_items} { error "wrote $written of $port_items port settings" }
file rename -force $sdc_file.new $sdc_file
puts "handoff: wrote $sdc_file ($resolved port delays resolved, $port_items port settings in [dict size $groups] commands)"

# SKEW SCHEDULE
# The scheduled offsets become clock latencies on the macro clock pins, as the tree builder was given
# them. With propagated clocks the routed tree carries them and the timer ignores these lines.
if {$mode ne "func"} exit
source flow/skew_schedule.tcl
set block [ord::get_db_block]
set schedule_lines {}
set routed_lines {}
foreach {pattern offset reason} $skew_schedule {
  lappend schedule_lines "" "# [string map {"\n" "\n#"} [regsub -all {\n\s+} $reason "\n "]]"
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set pin [timer_pin $iterm]
      if {$pin eq "NULL" || [get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
      set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
      if {[llength $clocks] != 1} { error "[get_full_name $pin] is reached by clocks {$clocks}, not one" }
      set clock [lindex $clocks 0]
      lappend schedule_lines [format "set_clock_latency -clock \[get_clocks {%s}\] %s \[get_pins {%s}\]" \
        $clock $offset [get_full_name $pin]]
      set times [clock_arrival $pin]
      if {[llength $times] == 0} { error "no rise arrival at [get_full_name $pin]" }
      lassign $times - middle late
      lappend routed_lines [format "%s %s %s %s %.1f" $corner [get_full_name $pin] $clock $offset \
        [expr {$middle - [dict get $means $clock]}]]
      incr count
    }
  }
  if {$count == 0} { error "skew schedule pattern $pattern matches no clock pin" }
}

set output [open $work_dir/skew_routed_$corner.txt w]
puts $output "# corner pin clock intended_ps routed_ps"
puts $output [join $routed_lines "\n"]
close $output
puts "handoff: [llength $routed_lines] scheduled clock pins at $corner"

if {[info exists ::env(HANDOFF_SKEW_SDC)] && $::env(HANDOFF_SKEW_SDC) ne ""} {
  set skew_file $::env(HANDOFF_SKEW_SDC)
  set output [open $skew_file.new w]
  puts $output "# kdir skew schedule, offsets in ps against the mean arrival at the unscheduled registers of each clock."
  puts $output "# Written by make handoff from flow/skew_schedule.tcl ($stamp)."
  puts $output "# Read it after a mode's constraints where clocks stay ideal. Propagated clocks take the routed tree, which carries the offsets."
  puts $output [join $schedule_lines "\n"]
  close $output
  file rename -force $skew_file.new $skew_file
  puts "handoff: wrote $skew_file"
}
