# Kedainiai-DIR directory engine, functional ECO 1 on release 1.1: the limits of the kdir level

kind = "block"
kit = "asap7"
cells = 160000                      # ceiling at twice the 80,000-instance estimate

# CORNERS
[[corner]]
name = "SS"                         # 0.63 V, 100 C: setup and hold
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"                         # 0.77 V, 0 C: hold
role = "fast"

# LIMITS
[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeregfile_128x64 = 1.4

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.952                   # 1.05 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 0.833                   # 1.2 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 0.800                   # 1.25 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                    # 100 MHz tester clock
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["host_rx_*", "host_tx_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["fab_rx_*", "fab_tx_*"]
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name = ["mem_req_*", "mem_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]               # tester at 10 ns
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["core_clk", "host_clk", "fab_clk", "scan_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# GOALS
[[goal]]
figure = "bench_requests_per_kcycle"   # both links, data-less requests spread over the banks
min = 2000

[[goal]]
figure = "die_area_um2"                # 302 x 275.4 um bounding box of the L, from 62% starting utilization at RTL freeze
max = 83171
