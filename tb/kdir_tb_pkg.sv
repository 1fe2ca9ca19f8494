`timescale 1ns/1ps
// Settings and shared state of the top-level testbench.
package kdir_tb_pkg;
  import kdir_pkg::*;
  import kdir_ref_pkg::*;

  // SYSTEM
  localparam node_t       THIS_NODE = 6'd9;
  localparam node_t       MGMT_NODE = 6'd7;
  localparam int          BENCH_NODE_COUNT = 4;  // nodes 1 to 4 are homes and list members
  localparam logic [27:0] RC_BASE_VALUE  = 28'h048_0000;
  localparam logic [27:0] DIR_BASE_VALUE = 28'h040_0000;
  localparam logic [MEM_ADDR_BITS-1:0] DIR_REGION = {DIR_BASE_VALUE, 13'd0};
  localparam logic [MEM_ADDR_BITS-1:0] RC_REGION  = {RC_BASE_VALUE, 13'd0};
  localparam longint unsigned DIR_REGION_BEATS = 64'h1_0000_0000;
  localparam longint unsigned RC_REGION_BEATS  = 64'd16384;

  localparam int REQUEST_WINDOW = 4;     // dispatcher window of each link

  // Receive slots of the block per VC (request, forward, response)
  function automatic int receive_depth(int vc);
    return vc == 1 ? 16 : 8;
  endfunction

  // REGISTERS
  localparam logic [7:0] REG_NODE_ID      = 8'h00;
  localparam logic [7:0] REG_BANK_ENABLE  = 8'h01;
  localparam logic [7:0] REG_EDIT_TIMEOUT = 8'h02;
  localparam logic [7:0] REG_MGMT_NODE    = 8'h03;
  localparam logic [7:0] REG_RC_BASE      = 8'h04;
  localparam logic [7:0] REG_DIR_BASE     = 8'h05;
  localparam logic [7:0] REG_ECC_INJECT   = 8'h06;
  localparam logic [7:0] REG_HOME_READY   = 8'h07;

  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      REG_NODE_ID:      return 32'h0000_003f;
      REG_BANK_ENABLE:  return 32'h0000_00ff;
      REG_EDIT_TIMEOUT: return 32'h0000_ffff;
      REG_MGMT_NODE:    return 32'h0000_003f;
      REG_RC_BASE:      return 32'h0fff_ffff;
      REG_DIR_BASE:     return 32'h0fff_ffff;
      REG_ECC_INJECT:   return 32'h8000_077f;
      REG_HOME_READY:   return 32'h0000_0001;
      default:          return 32'h0000_0000;
    endcase
  endfunction

  // SHARED STATE
  kdir_ref model = new();
  int unsigned epoch = 0;              // counts core and fabric resets, ends open exchanges
  bit          counting = 0;           // workload window open
  longint unsigned core_cycle = 0;

  // LINE ADDRESSES
  // The bank is LA[2:0] ^ LA[13:11], so a line is built from its bank, set
  // and a tag number whose low bits go to LA[13:11].
  function automatic line_t make_line(node_t home, int unsigned bank, int unsigned set, int unsigned tag_number);
    line_t line;
    line = '0;
    line[39:34] = home;
    line[33:11] = 23'(tag_number + 23'h000100);
    line[10:3] = set[7:0];
    line[2:0] = bank[2:0] ^ line[13:11];
    return line;
  endfunction

  function automatic bit is_request_opcode(logic [4:0] opcode);
    return opcode inside {H_RD_SHARED, H_RD_OWN, H_UPGRADE, H_WB, H_EVICT};
  endfunction

  function automatic header_t new_header(logic [4:0] opcode, line_t line, logic [7:0] txn, node_t source, node_t destination);
    header_t header;
    header = '0;
    header.opcode = opcode;
    header.line = line;
    header.txn = txn;
    header.src = source;
    header.dst = destination;
    return header;
  endfunction

endpackage
