# CLOCKS
# The functional clock ports stay silent in shift mode, because every clock mux selects scan_clk.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# MODE
# Shift mode: scan_mode high makes every clock mux select scan_clk and holds the reset synchronizers released.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: scan_en high puts every scan flop on its SI input and makes every clock gate transparent.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] kdir_common.sdc]
source /opt/signoff/sdc.tcl

# TESTER PORTS
set_input_delay {*}[at_mean_arrival scan_clk] -max 3000 [all_inputs -no_clocks]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 [all_inputs -no_clocks]
set_output_delay {*}[at_mean_arrival scan_clk] -max 3000 [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [all_outputs]
