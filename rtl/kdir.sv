// Linked-list coherence directory engine of the node controller.
module kdir
  import kdir_pkg::*;
#(
  parameter int TXN_DEPTH = 48
) (
  // CLOCKS AND RESETS
  input  logic                      core_clk,
  input  logic                      host_clk,
  input  logic                      fab_clk,
  input  logic                      scan_clk,
  input  logic                      core_rst_n,
  input  logic                      host_rst_n,
  input  logic                      fab_rst_n,

  // SCAN
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic [15:0]               scan_in,
  output logic [15:0]               scan_out,

  // HOST LINK
  input  logic                      host_rx_valid,
  output logic                      host_rx_ready,
  input  logic [FLIT_BITS-1:0]      host_rx_flit,
  output logic                      host_tx_valid,
  input  logic                      host_tx_ready,
  output logic [FLIT_BITS-1:0]      host_tx_flit,

  // FABRIC LINK
  input  logic                      fab_rx_valid,
  input  logic [1:0]                fab_rx_vc,
  input  logic [FLIT_BITS-1:0]      fab_rx_flit,
  output logic [2:0]                fab_rx_credit,
  output logic                      fab_tx_valid,
  output logic [1:0]                fab_tx_vc,
  output logic [FLIT_BITS-1:0]      fab_tx_flit,
  input  logic [2:0]                fab_tx_credit,

  // MEMORY PORT
  output logic                      mem_req_valid,
  input  logic                      mem_req_ready,
  output logic                      mem_req_write,
  output logic [MEM_ADDR_BITS-1:0]  mem_req_addr,
  output logic [MEM_TAG_BITS-1:0]   mem_req_tag,
  output logic [MEM_DATA_BITS-1:0]  mem_req_wdata,
  output logic [31:0]               mem_req_wmask,
  input  logic                      mem_rsp_valid,
  output logic                      mem_rsp_ready,
  input  logic [MEM_TAG_BITS-1:0]   mem_rsp_tag,
  input  logic [MEM_DATA_BITS-1:0]  mem_rsp_rdata
);

endmodule
