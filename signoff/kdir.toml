include = "signoff/kdir.limits.toml"
design = "design.json"
# Each check of this size runs several times longer than on a small block. The functional timing
# audit at SS took 110 minutes on the layout of 3446539 and was stopped at 120 on that of 85ffc95.
patience = 3

# The crossing check reads the netlist of the layout, so a placed DEF can stand in for the routed one
# before routing (-D layout=build/flow/3_3_place.def). A release run reads the build of make signoff
# and writes to a folder of its own (--out build/signoff_release).
[vars]
flow = "build/flow"
layout = "build/flow/6_final.def"

[files]
synth = "$flow/synth/kdir.v"
def = "$layout"
gds = "$flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kdir_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kdir_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched by placement"

# PORTS
# The scan ports carry no data in functional mode and share the south edge with the memory port,
# so they take its budget there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# CROSSINGS
# Shift mode runs every flop on scan_clk, with scan_mode holding the reset synchronizers released.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "host_rst_n", "fab_rst_n"]
reason = "in shift mode scan_mode holds every reset synchronizer released and the tester keeps the reset pins high, so no reset reaches a flop"

# Raw reset pins that gate link and memory handshakes
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["host_rst_n"]
to = ["u_host_link.rx_ready_q", "u_host_link.message_response", "u_host_link.message_keep", "u_host_link.data_left", "u_host_link.u_request_header_fifo.write_binary", "u_host_link.u_request_header_fifo.write_gray", "u_host_link.u_request_line_fifo.write_binary", "u_host_link.u_request_line_fifo.write_gray", "u_host_link.u_response_header_fifo.write_binary", "u_host_link.u_response_header_fifo.write_gray", "u_host_link.u_response_line_fifo.write_binary", "u_host_link.u_response_line_fifo.write_gray"]
reason = "host_rst_n forces host_rx_ready low at once and takes part in the accept, so the receive framing, rx_ready_q and the pushes into the host receive queues see the pin. A pin edge inside the setup window can leave one of these registers wrong or metastable. host_rst_n clears the framing and rx_ready_q by the fourth host_clk edge and the queue pointers with the link clear that follows, a push moves one bit of a Gray pointer, so the core side sees the old or the new pointer until it stops, and the socket link layer is reset with the same pin. A value taken in the edge's cycle therefore does not outlive the reset."

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["fab_rst_n"]
to = ["u_fab_link.in_use", "u_fab_link.credit_q"]
reason = "fab_rst_n forces fab_rx_credit low at once, and in_use counts as sent only the credits that leave the block, so the fabric credit counters see the pin. A pin edge inside the setup window can leave a counter wrong or metastable. fab_rst_n sets in_use to the full depth and clears credit_q by the fourth fab_clk edge, and the neighbour's credits are reset with the same pin, so a count taken in the edge's cycle does not outlive the reset."

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_mem_port.rsp_data", "u_mem_port.rsp_tag", "u_mem_port.rsp_count"]
reason = "the raw core reset forces mem_rsp_ready low at once, because the synchronized reset lags the pin by up to three edges, so the response capture registers see the pin through their load enable. A pin edge inside the setup window can leave rsp_count or a captured word wrong or metastable. core_rst_n clears rsp_count by the fourth core_clk edge, rsp_tag and rsp_data are read only in entries that rsp_count holds, and the memory controller is reset with the same pin, so a response taken in the edge's cycle does not outlive the reset."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "host_rst_n", "fab_rst_n"]
reason = "each reset pin enters every clock domain that uses it through a two-flop kdir_reset_sync"

# Synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_host_link.u_*_fifo.write_gray", "u_host_link.u_*_fifo.read_gray", "u_fab_link.u_*_fifo.write_gray", "u_fab_link.u_*_fifo.read_gray"]
gated_by = ["*u_host_link_reset*", "*u_core_link_reset*", "*u_fab_link_reset*", "u_host_link.clear_pending", "u_host_link.beat"]
reason = "Gray-coded FIFO pointers into two-flop kdir_sync stages, which the link clear holds at zero (send_read_clear for the host send queue)"

[[crossing]]
scheme = "synchroniser"
from = ["u_fab_link.received_gray", "u_fab_link.sent_gray"]
reason = "Gray-coded credit counts into two-flop kdir_sync stages that are never cleared"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_link.core_up_q", "u_fab_link.core_up_q", "u_host_link.send_hold_q"]
reason = "levels that change once per reset, into two-flop kdir_sync stages"

# Queue words
[[crossing]]
scheme = "qualified"
from = ["u_host_link.u_request_header_fifo.g_slot*", "u_host_link.u_request_line_fifo.g_slot*", "u_host_link.u_response_header_fifo.g_slot*", "u_host_link.u_response_line_fifo.g_slot*", "u_fab_link.u_request_fifo.g_slot*", "u_fab_link.u_forward_fifo.g_slot*", "u_fab_link.u_response_fifo.g_slot*"]
reason = "receive queue words are written in the link clock and read in core_clk only in slots that the synchronized write pointer shows as filled"

[[crossing]]
scheme = "qualified"
from = ["u_host_link.u_send_fifo.g_slot*", "u_fab_link.u_send_fifo.g_slot*"]
reason = "send queue words are written in core_clk and read in the link clock only in slots that the synchronized write pointer shows as filled"

# GOALS
# Fabric requests under a full forward channel, from the bench's fabric share case at TXN_DEPTH 16
# (interface specification, "Fabric requests under a full forward channel": at most 280 core_clk
# cycles, at least 1.4 fabric answers per 100 forwards answered). The share figure is a whole
# percent rounded down, so its goal asks for 2, the least such figure that shows 1.4 met.
[[goal]]
figure = "bench_fabric_request_share_pct"
min = 2

[[goal]]
figure = "bench_fabric_request_wait_max"
max = 280

# Socket requests under fabric requests (interface specification, "Socket requests under fabric
# requests": at most 500 core_clk cycles at TXN_DEPTH 16), from the bench's socket wait case.
[[goal]]
figure = "bench_socket_wait_max"
max = 500
