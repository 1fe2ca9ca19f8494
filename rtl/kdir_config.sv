// Configuration registers written by F_CFG_WR packets.
module kdir_config
  import kdir_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // WRITES
  input  logic                     cfg_valid,
  output logic                     cfg_ready,
  input  logic [REG_ADDR_BITS-1:0] cfg_addr,
  input  logic [REG_DATA_BITS-1:0] cfg_wdata,
  input  logic [NODE_BITS-1:0]     cfg_src,
  input  logic [7:0]               cfg_txn,

  // ACKNOWLEDGEMENT
  output logic                     cfg_ack_valid,
  input  logic                     cfg_ack_ready,
  output logic [FLIT_BITS-1:0]     cfg_ack_header,

  // REGISTERS
  output logic [NODE_BITS-1:0]     node_id,
  output logic [BANKS-1:0]         bank_enable,
  output logic [15:0]              edit_timeout,
  output logic [NODE_BITS-1:0]     mgmt_node,
  output logic [27:0]              rc_base,
  output logic [27:0]              dir_base,
  output logic                     home_ready,
  output logic                     ecc_inject_arm,
  output logic [BANK_BITS-1:0]     ecc_inject_bank,
  output logic                     ecc_inject_double,
  output logic [5:0]               ecc_inject_bit,
  input  logic                     inject_done
);

  // REGISTER ADDRESSES
  localparam logic [REG_ADDR_BITS-1:0] ADDR_NODE_ID      = 8'h00;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_BANK_ENABLE  = 8'h01;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_EDIT_TIMEOUT = 8'h02;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_MGMT_NODE    = 8'h03;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_RC_BASE      = 8'h04;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_DIR_BASE     = 8'h05;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_ECC_INJECT   = 8'h06;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_HOME_READY   = 8'h07;

  logic                     write;
  logic [REG_DATA_BITS-1:0] write_mask;
  logic [REG_DATA_BITS-1:0] new_value;

  assign cfg_ready = !cfg_ack_valid;
  assign write = cfg_valid && cfg_ready;

  always_comb begin
    case (cfg_addr)
      ADDR_NODE_ID:      write_mask = 32'h0000_003f;
      ADDR_BANK_ENABLE:  write_mask = 32'h0000_00ff;
      ADDR_EDIT_TIMEOUT: write_mask = 32'h0000_ffff;
      ADDR_MGMT_NODE:    write_mask = 32'h0000_003f;
      ADDR_RC_BASE:      write_mask = 32'h0fff_ffff;
      ADDR_DIR_BASE:     write_mask = 32'h0fff_ffff;
      ADDR_ECC_INJECT:   write_mask = 32'h8000_077f;
      ADDR_HOME_READY:   write_mask = 32'h0000_0001;
      default:           write_mask = 32'h0000_0000;
    endcase
  end

  assign new_value = cfg_wdata & write_mask;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_id <= '0;
      bank_enable <= '1;
      edit_timeout <= 16'h0100;
      mgmt_node <= '0;
      rc_base <= '0;
      dir_base <= '0;
      ecc_inject_arm <= 1'b0;
      ecc_inject_bank <= '0;
      ecc_inject_double <= 1'b0;
      ecc_inject_bit <= '0;
      home_ready <= 1'b0;
    end else begin
      if (inject_done) begin
        ecc_inject_arm <= 1'b0;
      end
      if (write) begin
        case (cfg_addr)
          ADDR_NODE_ID:      node_id <= new_value[NODE_BITS-1:0];
          ADDR_BANK_ENABLE:  bank_enable <= new_value[BANKS-1:0];
          ADDR_EDIT_TIMEOUT: edit_timeout <= new_value[15:0];
          ADDR_MGMT_NODE:    mgmt_node <= new_value[NODE_BITS-1:0];
          ADDR_RC_BASE:      rc_base <= new_value[27:0];
          ADDR_DIR_BASE:     dir_base <= new_value[27:0];
          ADDR_ECC_INJECT: begin
            ecc_inject_arm <= new_value[31];
            ecc_inject_bank <= new_value[10:8];
            ecc_inject_double <= new_value[6];
            ecc_inject_bit <= new_value[5:0];
          end
          ADDR_HOME_READY:   home_ready <= new_value[0];
          default: ;
        endcase
      end
    end
  end

  // ACKNOWLEDGEMENT
  logic                     ack_valid_q;
  logic [REG_ADDR_BITS-1:0] ack_addr;
  logic [REG_DATA_BITS-1:0] ack_value;
  logic [NODE_BITS-1:0]     ack_dst;
  logic [7:0]               ack_txn;
  header_t                  ack_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
    end else if (write) begin
      ack_valid_q <= 1'b1;
    end else if (cfg_ack_ready) begin
      ack_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      ack_addr <= cfg_addr;
      ack_value <= new_value;
      ack_dst <= cfg_src;
      ack_txn <= cfg_txn;
    end
  end

  always_comb begin
    ack_header = '0;
    ack_header.spare = {ack_value, 18'd0};
    ack_header.line = LINE_BITS'(ack_addr);
    ack_header.txn = ack_txn;
    ack_header.dst = ack_dst;
    ack_header.src = node_id;
    ack_header.opcode = F_CFG_ACK;
  end

  assign cfg_ack_valid = ack_valid_q;
  assign cfg_ack_header = ack_header;

endmodule
