source flow/settings.tcl
read_libraries
read_db $build_dir/3_3_place.odb

# Tap cells have no logic view, so the netlist leaves them out.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build_dir/3_4_netlist.v
