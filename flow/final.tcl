source flow/settings.tcl
set ::clock_tree_built 1
load_stage 5_4_eco $timing_corners
set_propagated_clock [all_clocks]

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
# The extraction of the ECO stage, in both modes.
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/5_4_eco.spef
}
report_slacks $timing_corners
read_mode_constraints shift constraints/kdir_shift.sdc
set_propagated_clock [all_clocks]
report_slacks $timing_corners scan_clk
