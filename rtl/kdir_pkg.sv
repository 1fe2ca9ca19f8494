// Shared widths, message formats and opcodes of the directory engine.
package kdir_pkg;

  // SIZES
  localparam int NODE_BITS = 6;
  localparam int LINE_BITS = 40;               // physical address bits 45:6
  localparam int FLIT_BITS = 128;
  localparam int BANKS = 8;
  localparam int BANK_BITS = 3;
  localparam int SETS = 256;
  localparam int SET_BITS = 8;
  localparam int WAYS = 4;
  localparam int TAG_BITS = 29;                // line address bits 39:11
  localparam int HOME_SETS = 256;
  localparam int HOME_TAG_BITS = 26;           // line address bits 33:8
  localparam int STAGE_SLOTS = 32;
  localparam int MEM_ADDR_BITS = 41;           // 32-byte beat address in node DRAM
  localparam int MEM_DATA_BITS = 256;
  localparam int MEM_TAG_BITS = 6;
  localparam int DATA_FLITS = 4;               // a 64-byte line is four data flits
  localparam int REG_ADDR_BITS = 8;
  localparam int REG_DATA_BITS = 32;

  // VIRTUAL CHANNELS
  localparam logic [1:0] VC_REQ = 2'd0;
  localparam logic [1:0] VC_FWD = 2'd1;
  localparam logic [1:0] VC_RSP = 2'd2;

  // HOST LINK OPCODES
  localparam logic [4:0] H_RD_SHARED = 5'h01;
  localparam logic [4:0] H_RD_OWN    = 5'h02;
  localparam logic [4:0] H_UPGRADE   = 5'h03;
  localparam logic [4:0] H_WB        = 5'h04;
  localparam logic [4:0] H_EVICT     = 5'h05;
  localparam logic [4:0] H_SNP_RSP   = 5'h06;
  localparam logic [4:0] H_DATA      = 5'h11;
  localparam logic [4:0] H_ACK       = 5'h12;
  localparam logic [4:0] H_ERR       = 5'h13;
  localparam logic [4:0] H_SNP_INV   = 5'h14;

  // FABRIC OPCODES
  localparam logic [4:0] F_RD_SHARED = 5'h01;  // request channel, to the home
  localparam logic [4:0] F_RD_OWN    = 5'h02;
  localparam logic [4:0] F_UNLINK    = 5'h03;
  localparam logic [4:0] F_INSERT    = 5'h08;  // forward channel, node to node
  localparam logic [4:0] F_PURGE     = 5'h09;
  localparam logic [4:0] F_NEIGHBOUR = 5'h0a;
  localparam logic [4:0] F_RECALL    = 5'h0b;
  localparam logic [4:0] F_HEAD      = 5'h10;  // response channel
  localparam logic [4:0] F_DATA      = 5'h11;
  localparam logic [4:0] F_ACK       = 5'h12;
  localparam logic [4:0] F_DONE      = 5'h13;
  localparam logic [4:0] F_ERR       = 5'h14;
  localparam logic [4:0] F_CFG_WR    = 5'h1e;
  localparam logic [4:0] F_CFG_ACK   = 5'h1f;

  // LINE STATES
  localparam logic [1:0] ST_I = 2'd0;
  localparam logic [1:0] ST_S = 2'd1;
  localparam logic [1:0] ST_E = 2'd2;
  localparam logic [1:0] ST_M = 2'd3;

  // HOME STATES
  localparam logic [1:0] HOME_UNCACHED = 2'd0;
  localparam logic [1:0] HOME_FRESH    = 2'd1;
  localparam logic [1:0] HOME_GONE     = 2'd2;

  // STATUS
  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_ECC     = 2'd1;
  localparam logic [1:0] STATUS_TIMEOUT = 2'd2;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  // HEADER FLIT
  typedef struct packed {
    logic [49:0]           spare;      // 127:78, zero but for configuration data
    logic                  has_data;   // 77: four data flits follow
    logic [1:0]            status;     // 76:75
    logic                  socket;     // 74: local socket on the host link
    logic [1:0]            state;      // 73:72: granted, reported or home state
    logic                  last;       // 71: pointer is null (end of list or empty list)
    logic [NODE_BITS-1:0]  ptr;        // 70:65: node pointer carried by the message
    logic [LINE_BITS-1:0]  line;       // 64:25: physical address bits 45:6
    logic [7:0]            txn;        // 24:17: requester's transaction tag
    logic [NODE_BITS-1:0]  dst;        // 16:11
    logic [NODE_BITS-1:0]  src;        // 10:5
    logic [4:0]            opcode;     // 4:0
  } header_t;

  // Configuration packets reuse the header: register address in line[7:0]
  // (flit bits 32:25) and write data in flit bits 127:96.

  // LINE ADDRESS FIELDS
  function automatic logic [NODE_BITS-1:0] home_of(input logic [LINE_BITS-1:0] line);
    return line[39:34];
  endfunction

  function automatic logic [BANK_BITS-1:0] bank_of(input logic [LINE_BITS-1:0] line);
    return line[2:0] ^ line[13:11];
  endfunction

  function automatic logic [SET_BITS-1:0] set_of(input logic [LINE_BITS-1:0] line);
    return line[10:3];
  endfunction

  function automatic logic [TAG_BITS-1:0] tag_of(input logic [LINE_BITS-1:0] line);
    return line[39:11];
  endfunction

endpackage
