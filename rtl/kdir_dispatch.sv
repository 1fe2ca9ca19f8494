// Request dispatch: decode, bank hash, per-source windows, bank conflict arbitration, admission and the reset sweep.
module kdir_dispatch
  import kdir_pkg::*;
#(
  parameter int FWD_ENTRIES   = 8,
  parameter int ENTRY_RESERVE = 8,            // general entries kept for fabric requests
  parameter int SLOT_RESERVE  = 4,            // staging slots kept for fabric requests
  parameter int BUFFER_DEPTH  = 2,            // tag bank write-back buffer entries
  parameter int FORWARD_RUN   = 3             // lane-1 forward grants before a waiting request's turn
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [NODE_BITS-1:0]     node_id,
  input  logic                     home_ready,

  // SWEEP
  output logic                     sweep_valid,
  output logic [7:0]               sweep_set,
  output logic                     core_ready,

  // REQUEST SOURCES
  input  logic                     host_req_valid,
  output logic                     host_req_ready,
  input  logic [FLIT_BITS-1:0]     host_req_header,
  input  logic [511:0]             host_req_data,
  input  logic                     fab_req_valid,
  output logic                     fab_req_ready,
  input  logic [FLIT_BITS-1:0]     fab_req_header,
  input  logic                     fab_fwd_valid,
  output logic                     fab_fwd_ready,
  input  logic [FLIT_BITS-1:0]     fab_fwd_header,
  input  logic                     host_link_reset,
  input  logic                     fab_link_reset,

  // F_DONE MATCH REQUEST
  input  logic                     done_valid,
  input  logic [LINE_BITS-1:0]     done_line,
  input  logic [NODE_BITS-1:0]     done_src,
  input  logic [7:0]               done_txn,
  input  logic [1:0]               done_state,
  input  logic [NODE_BITS-1:0]     done_ptr,
  input  logic                     done_last,
  output logic                     done_issued,

  // REPLAY CANDIDATE (lane 0)
  input  logic                     rep_valid,
  input  logic [5:0]               rep_entry,
  input  logic [LINE_BITS-1:0]     rep_line,
  input  logic [3:0]               rep_target,
  input  logic [3:0]               rep_kind,
  input  logic                     rep_corrected,
  input  logic [1:0]               rep_way,
  input  logic [1:0]               rep_snooped,
  input  logic                     rep_socket,
  input  logic [4:0]               rep_opcode,
  input  logic [5:0]               rep_ptr,
  input  logic                     rep_last,
  input  logic [1:0]               rep_state,
  input  logic [10:0]              rep_value,
  output logic                     rep_taken,

  // ADMISSION
  input  logic [6:0]               gen_free,
  input  logic [6:0]               fwd_free,
  input  logic [6:0]               fwd_bound_free,
  input  logic                     fwd_spec_ok,
  input  logic [1:0]               fwd_spec_busy,
  input  logic [5:0]               slot_free,
  input  logic [6:0]               gen_fab_held,
  input  logic [5:0]               slot_fab_held,
  input  logic [8:0][2:0]          bank_occupancy,
  input  logic [7:0]               bank_drainable,

  // S2 FEEDBACK FOR H_WB DATA
  input  logic [5:0]               s2_alloc_entry,
  input  logic [4:0]               s2_alloc_slot,
  output logic                     wb_wr_req,
  output logic [6:0]               wb_wr_row,
  output logic [127:0]             wb_wr_data,
  input  logic                     wb_wr_grant,
  output logic                     wb_done_valid,
  output logic [5:0]               wb_done_entry,
  output logic                     wb_done_abort,
  output logic                     wb_open,
  output logic [5:0]               wb_open_entry,

  // S2 STAGE
  output logic [1:0]               s2_valid,
  output logic [1:0]               s2_replay,
  output logic [1:0][5:0]          s2_entry,
  output logic [1:0][1:0]          s2_class,
  output logic [1:0][4:0]          s2_opcode,
  output logic [1:0][LINE_BITS-1:0] s2_line,
  output logic [1:0]               s2_socket,
  output logic [1:0][NODE_BITS-1:0] s2_src,
  output logic [1:0][7:0]          s2_txn,
  output logic [1:0][NODE_BITS-1:0] s2_ptr,
  output logic [1:0]               s2_last,
  output logic [1:0][1:0]          s2_state,
  output logic [1:0][3:0]          s2_target,
  output logic [1:0][3:0]          s2_kind,
  output logic [1:0]               s2_corrected,
  output logic [1:0][1:0]          s2_way,
  output logic [1:0][1:0]          s2_snooped,
  output logic [1:0][10:0]         s2_value,
  output logic [1:0]               s2_need_slot,
  output logic [1:0]               s2_fwd_pool,     // pool of lane 1
  output logic [1:0]               s2_refused
);

  // CLASSES, TARGETS AND POOLS
  localparam logic [1:0] CLS_HOST = 2'd0;
  localparam logic [1:0] CLS_REQ  = 2'd1;
  localparam logic [1:0] CLS_FWD  = 2'd2;
  localparam logic [1:0] CLS_DONE = 2'd3;

  localparam logic [3:0] TARGET_HOME = 4'd8;
  localparam logic [3:0] TARGET_NONE = 4'd15;

  localparam logic [1:0] POOL_NONE  = 2'd0;
  localparam logic [1:0] POOL_GEN   = 2'd1;
  localparam logic [1:0] POOL_BOUND = 2'd2;
  localparam logic [1:0] POOL_FWD   = 2'd3;

  localparam logic [3:0] TOP_NEW   = 4'd0;
  localparam logic [3:0] HOP_READ  = 4'd0;
  localparam logic [3:0] HOP_EVICT = 4'd1;


  // SWEEP AFTER RESET
  logic [8:0] sweep_count;

  assign sweep_valid = !sweep_count[8];
  assign sweep_set   = sweep_count[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= 9'd0;
      core_ready  <= 1'b0;
    end else begin
      if (!sweep_count[8]) begin
        sweep_count <= sweep_count + 9'd1;
      end
      core_ready <= sweep_count[8];
    end
  end

  // CANDIDATES
  typedef struct packed {
    logic                  valid;
    logic                  replay;
    logic [5:0]            entry;
    logic [1:0]            cls;
    logic [4:0]            opcode;
    logic [LINE_BITS-1:0]  line;
    logic                  socket;
    logic [NODE_BITS-1:0]  src;
    logic [7:0]            txn;
    logic [NODE_BITS-1:0]  ptr;
    logic                  last;
    logic [1:0]            state;
    logic [3:0]            target;
    logic [3:0]            kind;
    logic                  corrected;
    logic [1:0]            way;
    logic [1:0]            snooped;
    logic [10:0]           value;
    logic                  need_slot;
    logic [1:0]            pool;
    logic                  refused;
  } candidate_t;

  // What a window keeps of a request: the header fields and the decode
  typedef struct packed {
    logic [4:0]            opcode;
    logic [LINE_BITS-1:0]  line;
    logic                  socket;
    logic [NODE_BITS-1:0]  src;
    logic [7:0]            txn;
    logic [NODE_BITS-1:0]  ptr;
    logic                  last;
    logic [1:0]            state;
    logic [3:0]            target;
    logic                  evict;
    logic                  need_slot;
    logic [1:0]            pool;
    logic                  refused;
  } held_t;

  localparam int WIDTH = $bits(held_t);

  function automatic held_t hold(input candidate_t cand);
    held_t held;
    held.opcode    = cand.opcode;
    held.line      = cand.line;
    held.socket    = cand.socket;
    held.src       = cand.src;
    held.txn       = cand.txn;
    held.ptr       = cand.ptr;
    held.last      = cand.last;
    held.state     = cand.state;
    held.target    = cand.target;
    held.evict     = cand.kind == HOP_EVICT;
    held.need_slot = cand.need_slot;
    held.pool      = cand.pool;
    held.refused   = cand.refused;
    return held;
  endfunction

  function automatic candidate_t unhold(input logic [WIDTH-1:0] bits, input logic valid, input logic [1:0] cls);
    held_t      held;
    candidate_t cand;
    held           = held_t'(bits);
    cand           = '0;
    cand.valid     = valid;
    cand.cls       = cls;
    cand.opcode    = held.opcode;
    cand.line      = held.line;
    cand.socket    = held.socket;
    cand.src       = held.src;
    cand.txn       = held.txn;
    cand.ptr       = held.ptr;
    cand.last      = held.last;
    cand.state     = held.state;
    cand.target    = held.target;
    cand.kind      = held.evict ? HOP_EVICT : TOP_NEW;
    cand.need_slot = held.need_slot;
    cand.pool      = held.pool;
    cand.refused   = held.refused;
    return cand;
  endfunction

  // Requests are decoded once, on the way into their window
  function automatic candidate_t decode(input logic valid, input logic [1:0] cls, input logic [FLIT_BITS-1:0] flit,
                                        input logic [NODE_BITS-1:0] node, input logic ready_home);
    candidate_t result;
    header_t    header;
    logic       home;
    header           = header_t'(flit);
    result           = '0;
    result.valid     = valid;
    result.cls       = cls;
    result.line      = header.line;
    result.opcode    = header.opcode;
    result.socket    = header.socket;
    result.src       = header.src;
    result.txn       = header.txn;
    result.ptr       = header.ptr;
    result.last      = header.last;
    result.state     = header.state;
    home             = home_of(header.line) == node;
    result.kind      = TOP_NEW;
    case (cls)
      CLS_HOST: begin
        result.pool    = POOL_GEN;
        result.refused = !ready_home || !(header.opcode inside {H_RD_SHARED, H_RD_OWN, H_UPGRADE, H_WB, H_EVICT});
        if (result.refused) begin
          result.target = TARGET_NONE;
        end else if (home) begin
          result.target = TARGET_HOME;
          result.kind   = (header.opcode == H_EVICT) ? HOP_EVICT : HOP_READ;
        end else begin
          result.target = {1'b0, bank_of(header.line)};
        end
        // An eviction of a home line may have to fetch the home entry
        result.need_slot = !result.refused && (header.opcode != H_EVICT || home);
      end
      CLS_REQ: begin
        result.pool      = POOL_GEN;
        result.refused   = !ready_home || !home || !(header.opcode inside {F_RD_SHARED, F_RD_OWN, F_UNLINK});
        result.target    = result.refused ? TARGET_NONE : TARGET_HOME;
        result.kind      = HOP_READ;
        result.need_slot = !result.refused;
      end
      default: begin
        result.pool   = (header.opcode == F_NEIGHBOUR) ? POOL_FWD : POOL_BOUND;
        result.target = {1'b0, bank_of(header.line)};
        // The bank sets bwd to the new head for an insert
        if (header.opcode == F_INSERT) begin
          result.ptr = header.src;
        end
      end
    endcase
    return result;
  endfunction

  // WINDOWS
  logic       host_incoming_wb;
  logic       wb_busy;
  logic       host_hold;
  candidate_t host_incoming;
  candidate_t req_incoming;
  candidate_t fwd_incoming;

  assign host_incoming_wb = host_req_header[4:0] == H_WB;
  assign host_hold        = host_incoming_wb || wb_busy || !core_ready;
  assign host_incoming    = decode(host_req_valid && core_ready, CLS_HOST, host_req_header, node_id, home_ready);
  assign req_incoming     = decode(fab_req_valid && core_ready, CLS_REQ, fab_req_header, node_id, home_ready);
  assign fwd_incoming     = decode(fab_fwd_valid && core_ready, CLS_FWD, fab_fwd_header, node_id, home_ready);

  logic [3:0]             host_valid;
  logic [3:0][WIDTH-1:0]  host_slot;
  logic [3:0][3:0]        host_older;
  logic [3:0]             req_valid;
  logic [3:0][WIDTH-1:0]  req_slot;
  logic [3:0][3:0]        req_older;
  logic [3:0]             fwd_valid;
  logic [3:0][WIDTH-1:0]  fwd_slot;
  logic [3:0][3:0]        fwd_older;
  logic [4:0]             host_take;
  logic [4:0]             req_take;
  logic [4:0]             fwd_take;
  logic                   host_window_ready;

  kdir_window #(.WIDTH(WIDTH)) u_host_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (host_link_reset),
    .in_valid   (host_req_valid),
    .in_data    (hold(host_incoming)),
    .in_ready   (host_window_ready),
    .in_hold    (host_hold),
    .slot_valid (host_valid),
    .slot_data  (host_slot),
    .older      (host_older),
    .take       (host_take)
  );

  kdir_window #(.WIDTH(WIDTH)) u_req_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (fab_link_reset),
    .in_valid   (fab_req_valid),
    .in_data    (hold(req_incoming)),
    .in_ready   (fab_req_ready),
    .in_hold    (!core_ready),
    .slot_valid (req_valid),
    .slot_data  (req_slot),
    .older      (req_older),
    .take       (req_take)
  );

  kdir_window #(.WIDTH(WIDTH)) u_fwd_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (fab_link_reset),
    .in_valid   (fab_fwd_valid),
    .in_data    (hold(fwd_incoming)),
    .in_ready   (fab_fwd_ready),
    .in_hold    (!core_ready),
    .slot_valid (fwd_valid),
    .slot_data  (fwd_slot),
    .older      (fwd_older),
    .take       (fwd_take)
  );

  // ISSUE HISTORY FOR ADMISSION
  logic [8:0] bank_issued_1;
  logic [8:0] bank_issued_2;
  logic [8:0] bank_blocked;
  logic [1:0] gen_issued_1;
  logic [1:0] gen_issued_2;
  logic [1:0] fwd_issued_1;
  logic [1:0] fwd_issued_2;
  logic [1:0] slot_issued_1;
  logic [1:0] slot_issued_2;
  logic [1:0] lane_bubble;
  logic       host_issued_1;
  logic       req_issued_1;
  logic       fab_hold;
  logic       fab_owed;

  logic [7:0] gen_avail;
  logic [7:0] fwd_avail;
  logic [7:0] bound_avail;
  logic [7:0] spec_avail;
  logic [7:0] slot_avail;
  logic [8:0] bank_room;

  assign gen_avail   = {1'b0, gen_free} - {6'd0, gen_issued_1} - {6'd0, gen_issued_2};
  assign fwd_avail   = {1'b0, fwd_free} - {6'd0, fwd_issued_1} - {6'd0, fwd_issued_2};
  assign bound_avail = {1'b0, fwd_bound_free} - {6'd0, fwd_issued_1} - {6'd0, fwd_issued_2};
  assign spec_avail  = 8'(FWD_ENTRIES) - {6'd0, fwd_spec_busy} - {6'd0, fwd_issued_1};
  assign slot_avail  = {2'b0, slot_free} - {6'd0, slot_issued_1} - {6'd0, slot_issued_2};

  // A lookup may leave one update in its bank's buffer, which it enters
  // three cycles after the lookup leaves here. Lookups of one tag bank are
  // kept two cycles apart, and the buffer, its registered commit and the
  // lookup in S3 must leave room for one more. The home cache commits at the
  // end of S3 and counts its lookups in S2 and S3.
  always_comb begin
    // With no lookup of the bank in S2, a buffered write drains in this
    // cycle for certain and is not counted.
    for (int bank = 0; bank < 8; bank++) begin
      bank_room[bank] = !bank_blocked[bank]
                     && ({1'b0, bank_occupancy[bank]} + {3'd0, bank_issued_1[bank]} + {3'd0, bank_issued_2[bank]})
                        < 4'(BUFFER_DEPTH) + 4'(!bank_issued_1[bank] && bank_drainable[bank]);
    end
    bank_room[8] = !bank_blocked[8]
                && ({1'b0, bank_occupancy[8]} + {3'd0, bank_issued_1[8]} + {3'd0, bank_issued_2[8]}) < 4'd2;
  end

  // ELIGIBILITY
  logic gen_ok_host;
  logic gen_ok_fab;
  logic slot_ok_host;
  logic slot_ok_fab;
  logic fwd_ok;
  logic bound_ok;

  // The counts go below zero while entries taken ahead of a release are
  // not yet seen as taken, so each test looks at the sign first
  assign gen_ok_host  = !gen_avail[7] && gen_avail >= 8'(2 + ENTRY_RESERVE);
  assign slot_ok_host = !slot_avail[7] && slot_avail >= 8'(2 + SLOT_RESERVE);
  // Fabric requests leave two general entries for neighbour updates that
  // miss their forward entry (at most two before the pool is counted again)
  assign gen_ok_fab   = !gen_avail[7] && gen_avail >= 8'd3 && !fab_hold;
  assign slot_ok_fab  = !slot_avail[7] && slot_avail >= 8'd1;
  assign fwd_ok       = (!fwd_avail[7] && fwd_avail >= 8'd1) || (fwd_spec_ok && spec_avail >= 8'd1);
  assign bound_ok     = !bound_avail[7] && bound_avail >= 8'd1;

  // SOCKET TURN
  // A socket request short of general entries or staging slots holds fabric
  // requests back from the next cycle, while they hold more than the
  // ENTRY_RESERVE + 1 entries kept for them and would leave enough once their
  // edits end. Those edits need no admission here, so the hold cannot close a
  // loop between two nodes. It ends in the cycle after a socket request
  // issues and starts again only after a waiting fabric request has issued.
  logic       socket_short;
  logic       fab_room;
  logic       req_waiting;
  logic       hold_next;
  logic [7:0] gen_after;
  logic [7:0] slot_after;

  assign gen_after    = gen_avail + {1'b0, gen_fab_held};
  assign slot_after   = slot_avail + {2'b0, slot_fab_held};
  assign fab_room     = gen_fab_held >= 7'(2 + ENTRY_RESERVE)
                     && !gen_after[7] && gen_after >= 8'(2 + ENTRY_RESERVE)
                     && !slot_after[7] && slot_after >= 8'(2 + SLOT_RESERVE);
  assign socket_short = (host_valid != 4'd0 || host_incoming.valid) && !(gen_ok_host && slot_ok_host);
  assign req_waiting  = req_valid != 4'd0 || req_incoming.valid;
  assign hold_next    = socket_short && fab_room && !host_issued_1 && (fab_hold || !fab_owed);

  function automatic logic admit(input candidate_t cand, input logic [8:0] room, input logic bubble,
                                 input logic gen_host, input logic slot_host, input logic gen_fab,
                                 input logic slot_fab, input logic fwd_any, input logic fwd_bound);
    logic ok;
    ok = cand.valid && !bubble && (cand.target == TARGET_NONE || room[cand.target]);
    if (!cand.replay) begin
      case (cand.pool)
        POOL_GEN: begin
          if (cand.cls == CLS_HOST) begin
            ok = ok && gen_host && (!cand.need_slot || slot_host);
          end else begin
            ok = ok && gen_fab && (!cand.need_slot || slot_fab);
          end
        end
        POOL_BOUND: ok = ok && fwd_bound;
        POOL_FWD:   ok = ok && fwd_any;
        default:    ok = ok;
      endcase
    end
    return ok;
  endfunction

  // A window's candidates: four slots and the incoming message, which is the
  // youngest. A request waits behind an older one of its window for the same
  // bank, which keeps the order of requests for one line.
  function automatic logic [4:0] window_ok(input logic [3:0] valid, input logic [3:0][WIDTH-1:0] slots,
                                           input logic [3:0][3:0] age, input candidate_t incoming,
                                           input logic [4:0] admitted);
    logic [4:0]  ok;
    candidate_t  cand_i;
    candidate_t  cand_j;
    ok = admitted;
    for (int slot = 0; slot < 4; slot++) begin
      cand_i = unhold(slots[slot], 1'b1, 2'd0);
      for (int other = 0; other < 4; other++) begin
        cand_j = unhold(slots[other], 1'b1, 2'd0);
        if (valid[other] && age[slot][other] && cand_j.target == cand_i.target && cand_i.target != TARGET_NONE) begin
          ok[slot] = 1'b0;
        end
      end
    end
    for (int other = 0; other < 4; other++) begin
      cand_j = unhold(slots[other], 1'b1, 2'd0);
      if (valid[other] && cand_j.target == incoming.target && incoming.target != TARGET_NONE) begin
        ok[4] = 1'b0;
      end
    end
    return ok;
  endfunction

  // Oldest of the given candidates, one-hot
  function automatic logic [4:0] oldest(input logic [4:0] ok, input logic [3:0][3:0] age);
    logic [4:0] first;
    first = '0;
    for (int slot = 0; slot < 4; slot++) begin
      first[slot] = ok[slot];
      for (int other = 0; other < 4; other++) begin
        if (ok[other] && age[slot][other]) begin
          first[slot] = 1'b0;
        end
      end
    end
    first[4] = ok[4] && (ok[3:0] == 4'd0);
    return first;
  endfunction

  candidate_t  replay_cand;
  candidate_t  done_cand;
  candidate_t  host_cand  [5];
  candidate_t  req_cand   [5];
  candidate_t  fwd_cand   [5];
  logic [4:0]  host_admit;
  logic [4:0]  req_admit;
  logic [4:0]  fwd_admit;
  logic [4:0]  host_ok;
  logic [4:0]  req_ok;
  logic [4:0]  fwd_ok_vector;
  logic        replay_ok;
  logic        done_ok;

  always_comb begin
    replay_cand           = '0;
    replay_cand.valid     = rep_valid;
    replay_cand.replay    = 1'b1;
    replay_cand.entry     = rep_entry;
    replay_cand.line      = rep_line;
    replay_cand.target    = rep_target;
    replay_cand.kind      = rep_kind;
    replay_cand.corrected = rep_corrected;
    replay_cand.way       = rep_way;
    replay_cand.snooped   = rep_snooped;
    replay_cand.socket    = rep_socket;
    replay_cand.opcode    = rep_opcode;
    replay_cand.ptr       = rep_ptr;
    replay_cand.last      = rep_last;
    replay_cand.state     = rep_state;
    replay_cand.value     = rep_value;

    done_cand          = '0;
    done_cand.valid    = done_valid;
    done_cand.replay   = 1'b1;
    done_cand.cls      = CLS_DONE;
    done_cand.opcode   = F_DONE;
    done_cand.line     = done_line;
    done_cand.src      = done_src;
    done_cand.txn      = done_txn;
    done_cand.state    = done_state;
    done_cand.ptr      = done_ptr;
    done_cand.last     = done_last;
    done_cand.target   = TARGET_NONE;

    for (int slot = 0; slot < 4; slot++) begin
      host_cand[slot] = unhold(host_slot[slot], host_valid[slot], CLS_HOST);
      req_cand[slot]  = unhold(req_slot[slot], req_valid[slot], CLS_REQ);
      fwd_cand[slot]  = unhold(fwd_slot[slot], fwd_valid[slot], CLS_FWD);
    end
    host_cand[4]       = host_incoming;
    host_cand[4].valid = host_incoming.valid && !wb_busy && (!host_incoming_wb || host_valid == 4'd0);
    req_cand[4]        = req_incoming;
    fwd_cand[4]        = fwd_incoming;

    replay_ok = admit(replay_cand, bank_room, lane_bubble[0], gen_ok_host, slot_ok_host, gen_ok_fab, slot_ok_fab,
                      fwd_ok, bound_ok);
    done_ok   = admit(done_cand, bank_room, lane_bubble[1], gen_ok_host, slot_ok_host, gen_ok_fab, slot_ok_fab,
                      fwd_ok, bound_ok);
    for (int index = 0; index < 5; index++) begin
      host_admit[index] = admit(host_cand[index], bank_room, lane_bubble[0], gen_ok_host, slot_ok_host, gen_ok_fab,
                                slot_ok_fab, fwd_ok, bound_ok);
      req_admit[index]  = admit(req_cand[index], bank_room, lane_bubble[1], gen_ok_host, slot_ok_host, gen_ok_fab,
                                slot_ok_fab, fwd_ok, bound_ok);
      fwd_admit[index]  = admit(fwd_cand[index], bank_room, lane_bubble[1], gen_ok_host, slot_ok_host, gen_ok_fab,
                                slot_ok_fab, fwd_ok, bound_ok);
    end
    host_ok       = window_ok(host_valid, host_slot, host_older, host_incoming, host_admit);
    req_ok        = window_ok(req_valid, req_slot, req_older, req_incoming, req_admit);
    fwd_ok_vector = window_ok(fwd_valid, fwd_slot, fwd_older, fwd_incoming, fwd_admit);
  end

  // REQUEST TURN
  // After FORWARD_RUN forward grants on lane 1 while a fabric request waits,
  // the turn goes to the request window and stays until a request issues.
  // While the turn is up and a request is admissible, lane 1 offers no
  // forward as its first or second choice and keeps its request on a bank
  // conflict. F_DONE keeps first place and is not counted.
  logic        req_turn;
  logic [1:0]  fwd_run;
  logic        req_first;
  logic [4:0]  fwd_offer;

  assign req_first = req_turn && req_ok != 5'd0;
  assign fwd_offer = fwd_ok_vector & ~{5{req_first}};

  // SELECTION
  // Each lane takes its first choice, replays and F_DONE first, forwards
  // before requests, and keeps a second choice on another bank.
  logic [5:0]  pick0;          // replay, host window
  logic [10:0] pick1;          // F_DONE, forward window, request window
  logic [3:0]  pick0_target;
  logic [3:0]  pick1_target;
  logic [5:0]  alt0;
  logic [10:0] alt1;
  logic [5:1]  other0_ok;
  logic [10:1] other1_ok;


  always_comb begin
    pick0 = '0;
    if (replay_ok) begin
      pick0[0] = 1'b1;
    end else begin
      pick0[5:1] = oldest(host_ok, host_older);
    end
    pick1 = '0;
    if (done_ok) begin
      pick1[0] = 1'b1;
    end else if (fwd_offer != 5'd0) begin
      pick1[5:1] = oldest(fwd_offer, fwd_older);
    end else begin
      pick1[10:6] = oldest(req_ok, req_older);
    end

    pick0_target = '0;
    if (pick0[0]) begin
      pick0_target = replay_cand.target;
    end
    for (int index = 0; index < 5; index++) begin
      if (pick0[1 + index]) begin
        pick0_target = pick0_target | host_cand[index].target;
      end
    end
    pick1_target = '0;
    for (int index = 0; index < 5; index++) begin
      if (pick1[1 + index]) begin
        pick1_target = pick1_target | fwd_cand[index].target;
      end
      if (pick1[6 + index]) begin
        pick1_target = pick1_target | req_cand[index].target;
      end
    end
    if (pick1[0]) begin
      pick1_target = TARGET_NONE;
    end

    // Second choices: the first choice rules taken out by bank
    for (int index = 0; index < 5; index++) begin
      other0_ok[1 + index] = host_ok[index] && (host_cand[index].target == TARGET_NONE
                                                || host_cand[index].target != pick0_target);
    end
    alt0 = '0;
    if (!pick0[0] || replay_ok) begin
      alt0[5:1] = oldest(other0_ok[5:1], host_older);
    end
    for (int index = 0; index < 5; index++) begin
      other1_ok[1 + index] = fwd_offer[index] && (fwd_cand[index].target == TARGET_NONE
                                                      || fwd_cand[index].target != pick1_target);
      other1_ok[6 + index] = req_ok[index] && (req_cand[index].target == TARGET_NONE
                                               || req_cand[index].target != pick1_target);
    end
    alt1 = '0;
    if (other1_ok[5:1] != 5'd0) begin
      alt1[5:1] = oldest(other1_ok[5:1], fwd_older);
    end else begin
      alt1[10:6] = oldest(other1_ok[10:6], req_older);
    end
  end

  // The lanes alternate priority when their first choices meet on one bank,
  // but a lane that has a second choice on another bank gives way
  logic        priority1;
  logic        conflict;
  logic        alt0_any;
  logic        alt1_any;
  logic        lane0_yields;
  logic [5:0]  issue0_onehot;
  logic [10:0] issue1_onehot;
  logic        issue0;
  logic        issue1;

  assign alt0_any     = alt0 != '0;
  assign alt1_any     = alt1 != '0;
  assign conflict     = (pick0 != '0) && (pick1 != '0) && pick0_target != TARGET_NONE && pick0_target == pick1_target;
  assign lane0_yields = req_first || (priority1 ? (alt0_any || !alt1_any) : (alt0_any && !alt1_any));

  always_comb begin
    issue0_onehot = pick0;
    issue1_onehot = pick1;
    if (conflict) begin
      if (lane0_yields) begin
        issue0_onehot = alt0;
      end else begin
        issue1_onehot = alt1;
      end
    end
  end

  assign issue0 = issue0_onehot != '0;
  assign issue1 = issue1_onehot != '0;

  candidate_t chosen0;
  candidate_t chosen1;

  always_comb begin
    chosen0 = '0;
    if (issue0_onehot[0]) begin
      chosen0 = chosen0 | replay_cand;
    end
    for (int index = 0; index < 5; index++) begin
      if (issue0_onehot[1 + index]) begin
        chosen0 = chosen0 | host_cand[index];
      end
    end
    chosen1 = '0;
    if (issue1_onehot[0]) begin
      chosen1 = chosen1 | done_cand;
    end
    for (int index = 0; index < 5; index++) begin
      if (issue1_onehot[1 + index]) begin
        chosen1 = chosen1 | fwd_cand[index];
      end
      if (issue1_onehot[6 + index]) begin
        chosen1 = chosen1 | req_cand[index];
      end
    end
  end

  // TAKE SIGNALS
  logic wb_start;

  assign wb_start     = issue0_onehot[5] && host_incoming_wb;
  assign host_take    = wb_start ? 5'd0 : issue0_onehot[5:1];
  assign fwd_take     = issue1_onehot[5:1];
  assign req_take     = issue1_onehot[10:6];
  assign rep_taken    = issue0_onehot[0];
  assign done_issued  = issue1_onehot[0];

  // H_WB DATA INTO ITS SLOT
  // A refused H_WB has no slot, so its data is taken from the adapter and
  // dropped. The reply of an H_WB is held until its data has left the
  // adapter, because the socket may send its next H_WB as soon as it has
  // the reply and the adapter holds only two lines.
  logic       wb_at_s2;
  logic       wb_have_slot;
  logic       wb_discard;
  logic [4:0] wb_slot;
  logic [5:0] wb_entry;
  logic [1:0] wb_row;
  logic       wb_finish;

  assign wb_wr_req     = wb_busy && wb_have_slot && !wb_discard;
  assign wb_wr_row     = {wb_slot, wb_row};
  assign wb_wr_data    = host_req_data[128 * wb_row +: 128];
  assign wb_finish     = (wb_wr_req && wb_wr_grant && wb_row == 2'd3) || (wb_busy && wb_have_slot && wb_discard);
  assign wb_open       = wb_busy && !wb_at_s2;
  assign wb_open_entry = wb_entry;

  assign host_req_ready = (host_window_ready && !host_hold) || wb_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_busy       <= 1'b0;
      wb_at_s2      <= 1'b0;
      wb_have_slot  <= 1'b0;
      wb_discard    <= 1'b0;
      wb_slot       <= '0;
      wb_entry      <= '0;
      wb_row        <= 2'd0;
      wb_done_valid <= 1'b0;
      wb_done_entry <= '0;
      wb_done_abort <= 1'b0;
    end else begin
      wb_at_s2      <= wb_start;
      wb_done_valid <= 1'b0;
      wb_done_abort <= 1'b0;
      if (wb_start) begin
        wb_busy      <= 1'b1;
        wb_have_slot <= 1'b0;
        wb_row       <= 2'd0;
      end
      if (wb_at_s2) begin
        wb_have_slot <= 1'b1;
        wb_discard   <= !s2_need_slot[0];
        wb_slot      <= s2_alloc_slot;
        wb_entry     <= s2_alloc_entry;
      end
      if (wb_wr_req && wb_wr_grant) begin
        wb_row <= wb_row + 2'd1;
      end
      if (wb_finish) begin
        wb_busy       <= 1'b0;
        wb_done_valid <= 1'b1;
        wb_done_entry <= wb_entry;
      end
      if (host_link_reset && wb_busy && !wb_at_s2) begin
        wb_busy       <= 1'b0;
        wb_done_valid <= 1'b1;
        wb_done_entry <= wb_entry;
        wb_done_abort <= 1'b1;
      end
    end
  end

  // ISSUE HISTORY
  logic [8:0] bank_issue_now;

  always_comb begin
    bank_issue_now = '0;
    if (issue0 && chosen0.target != TARGET_NONE) begin
      bank_issue_now[chosen0.target] = 1'b1;
    end
    if (issue1 && chosen1.target != TARGET_NONE) begin
      bank_issue_now[chosen1.target] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_issued_1 <= '0;
      bank_issued_2 <= '0;
      bank_blocked  <= '0;
      gen_issued_1  <= '0;
      gen_issued_2  <= '0;
      fwd_issued_1  <= '0;
      fwd_issued_2  <= '0;
      slot_issued_1 <= '0;
      slot_issued_2 <= '0;
      lane_bubble   <= '0;
      priority1     <= 1'b0;
      fwd_run       <= '0;
      req_turn      <= 1'b0;
      host_issued_1 <= 1'b0;
      req_issued_1  <= 1'b0;
      fab_hold      <= 1'b0;
      fab_owed      <= 1'b0;
    end else begin
      // The second cycle of a corrected lookup counts as another lookup
      bank_issued_1 <= bank_issue_now | bank_blocked;
      bank_issued_2 <= bank_issued_1;
      bank_blocked  <= '0;
      if (issue0 && chosen0.corrected && chosen0.target != TARGET_NONE) begin
        bank_blocked[chosen0.target] <= 1'b1;
      end
      if (issue1 && chosen1.corrected && chosen1.target != TARGET_NONE) begin
        bank_blocked[chosen1.target] <= 1'b1;
      end
      lane_bubble[0] <= issue0 && chosen0.corrected;
      lane_bubble[1] <= issue1 && chosen1.corrected;
      gen_issued_1  <= {1'b0, issue0 && !chosen0.replay && chosen0.pool == POOL_GEN}
                     + {1'b0, issue1 && !chosen1.replay && chosen1.pool == POOL_GEN};
      gen_issued_2  <= gen_issued_1;
      fwd_issued_1  <= {1'b0, issue1 && !chosen1.replay && (chosen1.pool == POOL_BOUND || chosen1.pool == POOL_FWD)};
      fwd_issued_2  <= fwd_issued_1;
      slot_issued_1 <= {1'b0, issue0 && !chosen0.replay && chosen0.need_slot}
                     + {1'b0, issue1 && !chosen1.replay && chosen1.need_slot};
      slot_issued_2 <= slot_issued_1;
      host_issued_1 <= issue0_onehot[5:1] != 5'd0;
      req_issued_1  <= issue1_onehot[10:6] != 5'd0;
      fab_hold      <= hold_next;
      fab_owed      <= req_waiting && !req_issued_1 && (fab_owed || fab_hold);
      if (conflict) begin
        priority1 <= !priority1;
      end
      // Forward grants count only while a fabric request waits
      if (issue1_onehot[10:6] != 5'd0) begin
        fwd_run  <= '0;
        req_turn <= 1'b0;
      end else if (issue1_onehot[5:1] != 5'd0 && (req_valid != 4'd0 || req_incoming.valid) && !req_turn) begin
        fwd_run  <= (fwd_run == 2'(FORWARD_RUN - 1)) ? '0 : fwd_run + 2'd1;
        req_turn <= fwd_run == 2'(FORWARD_RUN - 1);
      end
    end
  end

  // S2 REGISTERS
  // Only the valid bits are reset; the table reads the rest under them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= '0;
    end else begin
      s2_valid <= {issue1, issue0};
    end
  end

  always_ff @(posedge clk) begin
    s2_replay[0]    <= chosen0.replay;
    s2_entry[0]     <= chosen0.entry;
    s2_class[0]     <= chosen0.cls;
    s2_opcode[0]    <= chosen0.opcode;
    s2_line[0]      <= chosen0.line;
    s2_socket[0]    <= chosen0.socket;
    s2_src[0]       <= chosen0.src;
    s2_txn[0]       <= chosen0.txn;
    s2_ptr[0]       <= chosen0.ptr;
    s2_last[0]      <= chosen0.last;
    s2_state[0]     <= chosen0.state;
    s2_target[0]    <= chosen0.target;
    s2_kind[0]      <= chosen0.kind;
    s2_corrected[0] <= chosen0.corrected;
    s2_way[0]       <= chosen0.way;
    s2_snooped[0]   <= chosen0.snooped;
    s2_value[0]     <= chosen0.value;
    s2_need_slot[0] <= chosen0.need_slot;
    s2_refused[0]   <= chosen0.refused;

    s2_replay[1]    <= chosen1.replay;
    s2_entry[1]     <= chosen1.entry;
    s2_class[1]     <= chosen1.cls;
    s2_opcode[1]    <= chosen1.opcode;
    s2_line[1]      <= chosen1.line;
    s2_socket[1]    <= chosen1.socket;
    s2_src[1]       <= chosen1.src;
    s2_txn[1]       <= chosen1.txn;
    s2_ptr[1]       <= chosen1.ptr;
    s2_last[1]      <= chosen1.last;
    s2_state[1]     <= chosen1.state;
    s2_target[1]    <= chosen1.target;
    s2_kind[1]      <= chosen1.kind;
    s2_corrected[1] <= chosen1.corrected;
    s2_way[1]       <= chosen1.way;
    s2_snooped[1]   <= chosen1.snooped;
    s2_value[1]     <= chosen1.value;
    s2_need_slot[1] <= chosen1.need_slot;
    s2_fwd_pool     <= chosen1.pool;
    s2_refused[1]   <= chosen1.refused;
  end

  // An uncontended request leaves the window stage in the cycle it arrives
  logic direct_case;

  assign direct_case = core_ready && host_req_valid && host_valid == 4'd0 && !rep_valid && !lane_bubble[0]
                    && !wb_busy && !host_incoming_wb && host_ok[4] && !conflict;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!direct_case || issue0_onehot[5]);
    end
  end

endmodule
