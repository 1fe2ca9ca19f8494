# CLOCKS
create_clock -name core_clk -period 952 [get_ports core_clk]
create_clock -name host_clk -period 833 [get_ports host_clk]
create_clock -name fab_clk -period 800 [get_ports fab_clk]

# MODE
# Functional mode: scan_mode low makes every clock mux pass its functional clock.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan_en low puts every scan flop on its D input and lets clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The tester clock is idle in functional mode.
set_case_analysis 0 [get_ports scan_clk]

source [file join [file dirname [info script]] kdir_common.sdc]
source /opt/signoff/sdc.tcl

# HOST LINK
set host_inputs [get_ports {host_rx_valid host_rx_flit[*] host_tx_ready}]
set host_outputs [get_ports {host_rx_ready host_tx_valid host_tx_flit[*]}]
set_input_delay {*}[at_mean_arrival host_clk] -max 330 $host_inputs
set_input_delay {*}[at_mean_arrival host_clk] -min 0 $host_inputs
set_output_delay {*}[at_mean_arrival host_clk] -max 330 $host_outputs
set_output_delay {*}[at_mean_arrival host_clk] -min 0 $host_outputs

# FABRIC LINK
set fabric_inputs [get_ports {fab_rx_valid fab_rx_vc[*] fab_rx_flit[*] fab_tx_credit[*]}]
set fabric_outputs [get_ports {fab_rx_credit[*] fab_tx_valid fab_tx_vc[*] fab_tx_flit[*]}]
set_input_delay {*}[at_mean_arrival fab_clk] -max 280 $fabric_inputs
set_input_delay {*}[at_mean_arrival fab_clk] -min 0 $fabric_inputs
set_output_delay {*}[at_mean_arrival fab_clk] -max 280 $fabric_outputs
set_output_delay {*}[at_mean_arrival fab_clk] -min 0 $fabric_outputs

# MEMORY PORT
set memory_inputs [get_ports {mem_req_ready mem_rsp_valid mem_rsp_tag[*] mem_rsp_rdata[*]}]
set memory_outputs [get_ports {mem_req_valid mem_req_write mem_req_addr[*] mem_req_tag[*] mem_req_wdata[*] mem_req_wmask[*] mem_rsp_ready}]
set_input_delay {*}[at_mean_arrival core_clk] -max 450 $memory_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $memory_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 450 $memory_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $memory_outputs

# SCAN PORTS
# scan_en deselects every SI input in functional mode, so the scan ports carry no data. Each port is
# timed on the clock of its chain (the stitch gives ports 0 and 1 to host_clk, 2 to 13 to core_clk
# and 14 and 15 to fab_clk), with the memory port's budget, because they share the south edge with it.
foreach {clock first last} {host_clk 0 1 core_clk 2 13 fab_clk 14 15} {
  set bits {}
  for {set index $first} {$index <= $last} {incr index} { lappend bits $index }
  set scan_inputs [get_ports [lmap index $bits {format {scan_in[%d]} $index}]]
  set scan_outputs [get_ports [lmap index $bits {format {scan_out[%d]} $index}]]
  set_input_delay {*}[at_mean_arrival $clock] -max 450 $scan_inputs
  set_input_delay {*}[at_mean_arrival $clock] -min 0 $scan_inputs
  set_output_delay {*}[at_mean_arrival $clock] -max 450 $scan_outputs
  set_output_delay {*}[at_mean_arrival $clock] -min 0 $scan_outputs
}

# RESETS
# The resets are asserted asynchronously. Assertion must reach the reset synchronizers and the
# ready and credit gates within one period of the fastest clock (fab_clk).
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n fab_rst_n}]
# Release is taken up by the reset synchronizers, so a hold check on the raw reset means nothing.
set_false_path -hold -from [get_ports {core_rst_n host_rst_n fab_rst_n}]

# CROSSINGS
# Gray pointers, synchronized levels and the FIFO words that they qualify cross between core_clk
# and host_clk. Bounding them to one host_clk period keeps the pointer bits within one sample of each other.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
# The same between core_clk and fab_clk, bounded to one fab_clk period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a crossing has no hold relation. The two-flop synchronizers
# take up any arrival.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {host_clk fab_clk}]
set_false_path -hold -from [get_clocks {host_clk fab_clk}] -to [get_clocks core_clk]
