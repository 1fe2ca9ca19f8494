include = ["signoff/kdir_eco1.limits.toml", "signoff/kdir_eco1_frozen.toml"]
design = "build/eco1/src/design.json"
# Each check of this size runs several times longer than on a small block.
patience = 3

# The ECO level's build (make eco eco_route eco_gds). Its start is release 1.1's routed database, which make
# rebuilds in build/flow.
[vars]
flow = "build/eco1"
layout = "build/eco1/6_final.def"

[files]
synth = "$flow/synth/kdir.v"
def = "$layout"
gds = "$flow/6_final.gds"

# FROZEN
# The routed layout of release 1.1 is the start. The ECO adds its cells in the free sites and moves
# no start cell. signoff/kdir_eco1_frozen.toml (written by scripts/eco_patch.py, make eco_frozen)
# lists the cells that the check leaves out.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the fill (FILLER_*) is taken out and placed again around the new cells; the swept gates are the dead cones of the changed registers' old logic, removed from the start; the added flops (u_dispatch.fwd_run, u_dispatch.req_turn) are new sinks of the core_clk tree, clocked from a leaf net of the nearest dispatcher flop"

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
from = ["core_rst_n", "host_rst_n"]
to = ["u_host_link.rx_ready_q", "u_host_link.message_response", "u_host_link.message_keep", "u_host_link.data_left", "u_host_link.u_request_header_fifo.write_binary", "u_host_link.u_request_header_fifo.write_gray", "u_host_link.u_request_line_fifo.write_binary", "u_host_link.u_request_line_fifo.write_gray", "u_host_link.u_response_header_fifo.write_binary", "u_host_link.u_response_header_fifo.write_gray", "u_host_link.u_response_line_fifo.write_binary", "u_host_link.u_response_line_fifo.write_gray"]
reason = "in this RTL either raw reset forces host_rx_ready low at once and takes part in the accept, so the receive framing, rx_ready_q and the pushes into the host receive queues see the pin. A pin edge inside the setup window can leave one of these registers wrong or metastable. host_rst_n clears them by the fourth host_clk edge (the queue pointers with the link clear that follows) and resets the socket link layer, so for it such a value does not outlive the reset. The framing outlives core_rst_n, so a core_rst_n edge between the socket's sample and the block's edge can leave the framing one flit off the socket. That is a fault of release 1.1's RTL, whose reset logic this ECO does not change. The main RTL no longer gates host_rx_ready with core_rst_n."

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "fab_rst_n"]
to = ["u_fab_link.in_use", "u_fab_link.credit_q"]
reason = "in this RTL either raw reset forces fab_rx_credit low at once, and in_use counts as sent only the credits that leave the block, so the fabric credit counters see the pin. A pin edge inside the setup window can leave a counter wrong or metastable. fab_rst_n resets in_use and credit_q by the fourth fab_clk edge and the neighbour's credits with them, so for it such a count does not outlive the reset. in_use outlives core_rst_n, so a core_rst_n edge between the neighbour's sample and the block's edge can leave the two counts one credit apart until the next fabric reset. That is a fault of release 1.1's RTL, whose reset logic this ECO does not change. The main RTL no longer gates fab_rx_credit with core_rst_n."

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
# The fabric requests' share and worst wait under a full forward channel, from the bench's
# fabric_share run at TXN_DEPTH 16 (interface specification, "Fabric requests under a full forward
# channel": at most 280 core_clk cycles, at least 1.4 fabric answers per 100 forwards answered).
# The share figure is a whole percent rounded down, so its goal asks for 2, the least such figure
# that shows 1.4 met.
[[goal]]
figure = "bench_fabric_request_share_pct"
min = 2

[[goal]]
figure = "bench_fabric_request_wait_max"
max = 280

# The changed endpoints are held to the release aim of +20 ps at SS through the worst setup slack
# of the whole layout, which bounds every changed endpoint too.
[[goal]]
figure = "setup_slack_ns"
min = 0.020
