source flow/settings.tcl
set ::clock_tree_built 1
load_stage 5_5_eco $timing_corners
set_propagated_clock [all_clocks]

# PORT BUFFERS
set missing [unbuffered_ports]
puts "port buffers: [llength $missing] ports without a buffer of their own"
if {[llength $missing]} { error "ports without a buffer: $missing" }

# NETLISTS
# The logic netlist leaves out every cell without a function, for the equivalence check. The
# physical one keeps them with their supply pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $physical_cells {
      if {[string match $pattern [$master getName]]} { lappend physical [$master getName] }
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_physical.v

save_stage 6_final

# ROUTED TIMING
# The extraction of the ECO stage, in both modes. The port delays count from the register that
# at_mean_arrival picks from the propagated clock arrivals, so the constraints are read again once
# the routed wires are annotated, and the wires again after them, as sign-off reads them.
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/5_5_eco.spef
}
read_sdc constraints/kdir_func.sdc
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/5_5_eco.spef
}
report_slacks $timing_corners
puts "design rules func: [design_rule_violations func] violations with the test ports free"

# WORST ENDPOINTS
# The ten worst setup endpoints of each clock at SS, for the correlation with sign-off's timing.
file mkdir $build_dir/reports
set worst_file [open $build_dir/reports/6_final_worst_setup.tsv w]
foreach clock $functional_clocks {
  foreach path [find_timing_paths -scenes ss -path_delay max -path_group [list $clock] \
      -group_path_count 10 -endpoint_path_count 1] {
    set endpoint [string map {\\ {}} [get_full_name [$path pin]]]
    puts $worst_file [format "%s\t%s\t%.1f" $clock $endpoint [expr {[$path slack] * 1e12}]]
  }
}
close $worst_file

# The ten worst hold endpoints of each mode at FF.
proc worst_hold {mode file} {
  set rows {}
  foreach path [find_timing_paths -scenes ff -path_delay min -group_path_count 10 -endpoint_path_count 1] {
    lappend rows [list [string map {\\ {}} [get_full_name [$path pin]]] [expr {[$path slack] * 1e12}]]
  }
  foreach row [lrange [lsort -real -index 1 $rows] 0 9] {
    puts $file [format "%s\t%s\t%.1f" $mode {*}$row]
  }
}
set hold_file [open $build_dir/reports/6_final_worst_hold.tsv w]
worst_hold func $hold_file
read_mode_constraints shift constraints/kdir_shift.sdc
set_propagated_clock [all_clocks]
worst_hold shift $hold_file
close $hold_file
report_slacks $timing_corners scan_clk
puts "design rules shift: [design_rule_violations shift] violations with the test ports free"
