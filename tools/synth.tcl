lassign $argv out_dir txn_depth threads
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# LIBRARIES
# Standard cells come first, because the first Liberty file sets the time unit (ps).
foreach vt {LVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Every flop must have a scan twin (DFFHQN to SDFH) for the swap after the floorplan. Scan flops
# and clock gates are not inferred, and the smallest sizes are left out as the kit's flow does.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# DESIGN RULES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top kdir -parameter TXN_DEPTH=$txn_depth {*}$rtl_files
link_design kdir

read_sdc -read_dir /opt/signoff constraints/kdir_func.sdc

# Instantiated clock gates stay as written, also one whose enable synthesis finds constant.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# SYNTHESIS
synthesize -stages $out_dir/stages
write_netlist $out_dir/kdir.v

# REPORTS
report_cell_usage
report_design_area
report_wns
report_tns
report_checks -path_count 5
