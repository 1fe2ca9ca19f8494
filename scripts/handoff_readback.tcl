source flow/settings.tcl
source flow/handoff_common.tcl

set kind $::env(READBACK_KIND)
set corner $::env(READBACK_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
if {$kind ni {netlist model shift}} { error "READBACK_KIND is $kind, not netlist, model or shift" }
file mkdir $work_dir

# Each view is read between two markers. The log check fails on any warning or error between them.
proc read_view {name command} {
  puts "readback: begin $name"
  uplevel 1 $command
  puts "readback: end $name"
}

# Worst setup and hold slack of the paths through each data port, in ps. Clock ports and ports
# held by case analysis are left out.
proc write_port_slacks {file_name} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set output [open $file_name.new w]
  puts $output "# port direction setup_ps hold_ps"
  set count 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {[sta::pin_case_logic_value [sta::get_port_pin_error port $port]] in {0 1}} continue
    puts $output [format "%s %s %s %s" $name [get_property $port direction] \
      [get_property $port slack_max] [get_property $port slack_min]]
    incr count
  }
  close $output
  file rename -force $file_name.new $file_name
  puts "readback: $count port slacks in $file_name"
}

read_cell_lefs
read_corner_liberty $corner
set netlist $handoff_dir/kdir.v
set func_sdc $handoff_dir/kdir_func_$corner.sdc

# ROUTED NETLIST WITH PARASITICS
if {$kind eq "netlist"} {
  read_view netlist {
    read_verilog $netlist
    link_design kdir
  }
  read_view func_sdc { read_sdc $func_sdc }
  read_view spef { read_spef $handoff_dir/kdir_$corner.spef }

  # A driver without parasitics passes only when its pin reaches no other pin.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set loaded 0
  set unused 0
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "annotation report names $name, which is no pin or port" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      puts "readback: unannotated driver $name on net [get_full_name $net]"
      incr loaded
    } else {
      incr unused
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> found] || $found != $loaded + $unused} {
    error "annotation report unparsed: $text"
  }
  puts "readback: $corner parasitics on every loaded net but $loaded, $unused drivers without loads"
  if {$loaded > 0} { error "$loaded loaded nets have no parasitics" }

  write_port_slacks $work_dir/ports_netlist_$corner.txt
  read_view skew_schedule { read_sdc $handoff_dir/kdir_skew_schedule.sdc }
}

# LIBERTY MODEL BEHIND THE ABSTRACT
# A wrapper with the block's own ports holds one instance of the model, so the same constraints apply.
if {$kind eq "model"} {
  read_view abstract { read_lef $handoff_dir/kdir.lef }
  read_view liberty { read_liberty $handoff_dir/kdir_$corner.lib }

  set input [open $netlist]
  set header ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    append header $line "\n"
  }
  close $input
  if {![regexp {^module kdir \(([^;]*)\);} $header -> port_list]} { error "$netlist starts with no module kdir" }
  set ports [lmap port [split $port_list ","] { string trim $port }]
  set connections [join [lmap port $ports { format ".%s(%s)" $port $port }] ",\n    "]
  set wrapper $work_dir/kdir_model_$corner.v
  set output [open $wrapper w]
  puts $output [string map {"module kdir (" "module kdir_model ("} $header]
  puts $output " kdir u_kdir ($connections);\nendmodule"
  close $output
  read_view wrapper {
    read_verilog $wrapper
    link_design kdir_model
  }

  # The abstract and the model must carry the same signal pins.
  set master [[ord::get_db] findMaster kdir]
  if {$master eq "NULL"} { error "kdir.lef holds no macro kdir" }
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend lef_pins [$mterm getName]
  }
  set model_pins [lmap pin [get_pins u_kdir/*] { string range [get_full_name $pin] [string length u_kdir/] end }]
  set missing {}
  foreach pin $lef_pins {
    if {$pin ni $model_pins} { lappend missing $pin }
  }
  set extra {}
  foreach pin $model_pins {
    if {$pin ni $lef_pins} { lappend extra $pin }
  }
  if {[llength $missing] || [llength $extra]} {
    error "abstract and model differ: [llength $missing] pins only in the LEF ([lrange $missing 0 4]), [llength $extra] only in the model ([lrange $extra 0 4])"
  }
  puts "readback: abstract and $corner model agree on [llength $lef_pins] signal pins"

  # The wrapper is the top here, so the constraints are read without their current_design line.
  # The model's check arcs hold the derated paths inside the block, while its delay arcs carry no
  # derate. The constraints' derates then apply to the delay arcs, as a parent's would.
  set input [open $func_sdc]
  set text [read $input]
  close $input
  set output [open $work_dir/kdir_func_${corner}_model.sdc w]
  puts $output [join [lsearch -all -inline -not -regexp [split $text "\n"] {^current_design\s}] "\n"]
  close $output
  read_view func_sdc { read_sdc $work_dir/kdir_func_${corner}_model.sdc }
  write_port_slacks $work_dir/ports_model_$corner.txt
}

# SHIFT MODE
if {$kind eq "shift"} {
  read_view netlist {
    read_verilog $netlist
    link_design kdir
  }
  read_view shift_sdc { read_sdc $handoff_dir/kdir_shift_$corner.sdc }
  set clocks [lmap clock [all_clocks] { get_name $clock }]
  if {$clocks ne "scan_clk"} { error "shift constraints define the clocks {$clocks}, not scan_clk" }
  puts "readback: shift constraints at $corner define scan_clk"
}

puts "readback: done $kind $corner"
