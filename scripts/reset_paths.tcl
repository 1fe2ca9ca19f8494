source flow/settings.tcl
source flow/handoff_common.tcl

set corner $::env(RESET_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set report $::env(RESET_REPORT)
set reset_ports {core_rst_n host_rst_n fab_rst_n}

# ROUTED NETLIST WITH PARASITICS
read_cell_lefs
read_corner_liberty $corner
read_verilog $handoff_dir/kdir.v
link_design kdir
read_sdc $handoff_dir/kdir_func_$corner.sdc
read_spef $handoff_dir/kdir_$corner.spef
read_sdc $handoff_dir/kdir_skew_schedule.sdc

# WORST PATH OF EACH PIN
# The register side ends at the data pins of registers, the output side at the outputs
# that the pin forces low. Both are bounded by the reset pins' maximum delay.
proc worst_path {port endpoints} {
  set paths [find_timing_paths -from [get_ports $port] -to $endpoints -path_delay max -group_path_count 1]
  if {[llength $paths] != 1} { error "no timed path from $port at $::corner" }
  set path [lindex $paths 0]
  set end [get_full_name [get_property $path endpoint]]
  set last [lindex [get_property $path points] end]
  # Synthesis appends the register's cell type to its name (in_use[0][4]$_DFF_P_).
  set register [regsub {\$_[A-Z0-9_]+$} [regsub {/[^/]+$} $end {}] {}]
  return [list $register [get_property $last arrival] [get_property $path slack]]
}

set output [open $report.new w]
puts $output "# corner port register arrival_ps slack_ps output arrival_ps slack_ps"
foreach port $reset_ports {
  lassign [worst_path $port [all_registers -data_pins]] register register_arrival register_slack
  lassign [worst_path $port [all_outputs]] output_end output_arrival output_slack
  set line [format "%s %s %s %.1f %.1f %s %.1f %.1f" $corner $port $register $register_arrival $register_slack \
    $output_end $output_arrival $output_slack]
  puts $output $line
  puts "reset_paths: $line"
}
close $output
file rename -force $report.new $report
