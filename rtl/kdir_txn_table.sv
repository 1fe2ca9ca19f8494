// Transaction table: open edits, address match and allocation, wait chains, timeouts and the edit sequencer.
module kdir_txn_table
  import kdir_pkg::*;
#(
  parameter int TXN_DEPTH   = 48,
  parameter int FWD_ENTRIES = 12,             // top entries, forwards only
  parameter int FWD_SLOTS   = 8               // forward entries with a bound staging slot
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [NODE_BITS-1:0]          node_id,
  input  logic [NODE_BITS-1:0]          mgmt_node,
  input  logic [15:0]                   edit_timeout,
  input  logic                          host_link_reset,
  input  logic                          fab_link_reset,

  // S2 FROM THE DISPATCHER
  input  logic [1:0]                    s2_valid,
  input  logic [1:0]                    s2_replay,
  input  logic [1:0][5:0]               s2_entry,
  input  logic [1:0][1:0]               s2_class,
  input  logic [1:0][4:0]               s2_opcode,
  input  logic [1:0][LINE_BITS-1:0]     s2_line,
  input  logic [1:0]                    s2_socket,
  input  logic [1:0][NODE_BITS-1:0]     s2_src,
  input  logic [1:0][7:0]               s2_txn,
  input  logic [1:0][3:0]               s2_target,
  input  logic [1:0]                    s2_corrected,
  input  logic [1:0]                    s2_need_slot,
  input  logic [1:0]                    s2_fwd_pool,     // pool of lane 1
  input  logic [1:0]                    s2_refused,
  output logic [1:0][5:0]               s2_op_entry,
  output logic [1:0]                    s3_commit_ok,
  output logic [1:0][3:0]               s3_target,

  // STAGING SLOTS
  input  logic [4:0]                    slot_low,
  input  logic [4:0]                    slot_high,
  output logic                          alloc_low,
  output logic                          alloc_high,
  output logic [31:0]                   slot_release,

  // BANK RESULTS, VISIBLE DURING S4
  input  logic [7:0][67:0]              bank_result,
  input  logic [12:0]                   home_result,

  // REPLAY CANDIDATE (lane 0)
  output logic                          rep_valid,
  output logic [5:0]                    rep_entry,
  output logic [LINE_BITS-1:0]          rep_line,
  output logic [3:0]                    rep_target,
  output logic [3:0]                    rep_kind,
  output logic                          rep_corrected,
  output logic [1:0]                    rep_way,
  output logic [1:0]                    rep_snooped,
  output logic                          rep_socket,
  output logic [4:0]                    rep_opcode,
  output logic [5:0]                    rep_ptr,
  output logic                          rep_last,
  output logic [1:0]                    rep_state,
  output logic [10:0]                   rep_value,
  input  logic                          rep_taken,

  // ADMISSION
  output logic [6:0]                    gen_free,
  output logic [6:0]                    fwd_free,
  output logic [6:0]                    fwd_bound_free,
  output logic                          fwd_spec_ok,     // forward pool holds only neighbour updates in flight
  output logic [1:0]                    fwd_spec_busy,
  output logic [6:0]                    gen_fab_held,    // general entries held by fabric requests
  output logic [5:0]                    slot_fab_held,   // staging slots held by fabric requests

  // F_DONE MATCH
  output logic                          match_valid,
  output logic                          match_found,
  output logic [5:0]                    match_entry,

  // MEMORY JOBS
  output logic                          job_valid,
  input  logic                          job_ready,
  output logic [7:0]                    job_entry,
  output logic                          job_write,
  output logic [1:0]                    job_kind,
  output logic [LINE_BITS-1:0]          job_line,
  output logic [1:0]                    job_way,
  output logic [4:0]                    job_slot,
  input  logic                          job_done_valid,
  input  logic [7:0]                    job_done_entry,
  input  logic                          read_done_valid,
  input  logic [4:0]                    read_done_slot,
  input  logic                          dir_valid,
  input  logic [4:0]                    dir_slot,
  input  logic [10:0]                   dir_value,

  // RESPONSE EVENTS
  input  logic                          fab_event_valid,
  input  logic [5:0]                    fab_event_entry,
  input  logic [4:0]                    fab_event_opcode,
  input  logic [NODE_BITS-1:0]          fab_event_ptr,
  input  logic                          fab_event_last,
  input  logic [1:0]                    fab_event_state,
  input  logic [1:0]                    fab_event_status,
  input  logic                          fab_event_data,
  input  logic                          snoop_event_valid,
  input  logic [5:0]                    snoop_event_entry,
  input  logic                          snoop_event_dirty,
  input  logic                          snoop_event_socket,
  input  logic                          wb_done_valid,
  input  logic [5:0]                    wb_done_entry,
  input  logic                          wb_done_abort,

  // ENTRY STATE FOR RESPONSES
  output logic [TXN_DEPTH-1:0]          entry_valid,
  output logic [TXN_DEPTH-1:0][1:0]     entry_gen,
  output logic [TXN_DEPTH-1:0][4:0]     entry_slot,
  output logic [TXN_DEPTH-1:0]          entry_wait_fab,
  output logic [TXN_DEPTH-1:0]          entry_wait_snoop,

  // OUTBOX
  output logic [TXN_DEPTH-1:0]          out_fab,
  output logic [TXN_DEPTH-1:0][1:0]     out_vc,
  output logic [TXN_DEPTH-1:0][32:0]    out_fields,
  output logic [TXN_DEPTH-1:0]          out_drop,
  output logic [TXN_DEPTH-1:0][LINE_BITS-1:0] entry_line,
  output logic [TXN_DEPTH-1:0][TAG_BITS-1:0]  entry_victim,
  output logic [1:0]                    host_push,
  output logic [1:0][5:0]               host_push_entry,
  input  logic                          host_sent_valid,
  input  logic [5:0]                    host_sent_entry,
  input  logic                          fab_sent_valid,
  input  logic [5:0]                    fab_sent_entry,

  // LANE 1 REPLY SENT IN S5
  output logic                          direct_valid,
  output logic [1:0]                    direct_vc,
  output logic [32:0]                   direct_fields,
  output logic [5:0]                    direct_entry,
  input  logic                          direct_sent
);

  localparam int FWD_BASE      = TXN_DEPTH - FWD_ENTRIES;
  localparam int GENERAL_SLOTS = 32 - FWD_SLOTS;
  localparam int INDEX_BITS    = $clog2(TXN_DEPTH);

  // CLASSES AND TARGETS
  localparam logic [1:0] CLS_HOST = 2'd0;
  localparam logic [1:0] CLS_REQ  = 2'd1;
  localparam logic [1:0] CLS_FWD  = 2'd2;
  localparam logic [1:0] CLS_DONE = 2'd3;

  localparam logic [3:0] TARGET_HOME = 4'd8;
  localparam logic [3:0] TARGET_NONE = 4'd15;

  localparam logic [1:0] POOL_GEN   = 2'd1;
  localparam logic [1:0] POOL_BOUND = 2'd2;

  // BANK OPERATIONS
  localparam logic [3:0] TOP_NEW      = 4'd0;
  localparam logic [3:0] TOP_READ     = 4'd1;
  localparam logic [3:0] TOP_READ_WAY = 4'd2;
  localparam logic [3:0] TOP_INSTALL  = 4'd3;
  localparam logic [3:0] TOP_RESERVE  = 4'd4;
  localparam logic [3:0] TOP_FINAL    = 4'd5;
  localparam logic [3:0] TOP_UNBUSY   = 4'd6;
  localparam logic [3:0] HOP_READ     = 4'd0;
  localparam logic [3:0] HOP_EVICT    = 4'd1;
  localparam logic [3:0] HOP_WRITE    = 4'd2;

  // Fabric requests at the home keep opcodes of their own in the table,
  // because the request opcodes overlap the host link's
  localparam logic [4:0] R_RD_SHARED = 5'h19;
  localparam logic [4:0] R_RD_OWN    = 5'h1a;
  localparam logic [4:0] R_UNLINK    = 5'h1b;

  // MEMORY JOB KINDS
  localparam logic [1:0] MEM_RC   = 2'd0;
  localparam logic [1:0] MEM_HOME = 2'd1;
  localparam logic [1:0] MEM_DIR  = 2'd2;

  // WHAT AN ENTRY DOES ONCE ITS MESSAGE IS TAKEN
  localparam logic [1:0] AFTER_WAIT_FAB   = 2'd0;
  localparam logic [1:0] AFTER_REPLAY     = 2'd1;
  localparam logic [1:0] AFTER_RELEASE    = 2'd2;
  localparam logic [1:0] AFTER_WAIT_SNOOP = 2'd3;

  // EDIT PHASES
  localparam logic [5:0] P_NEW        = 6'd0;
  localparam logic [5:0] P_SNOOP      = 6'd1;
  localparam logic [5:0] P_MEM        = 6'd2;
  localparam logic [5:0] P_FINAL      = 6'd3;
  localparam logic [5:0] P_UNLINK     = 6'd4;
  localparam logic [5:0] P_VREAD      = 6'd5;
  localparam logic [5:0] P_NEIGH_BWD  = 6'd6;
  localparam logic [5:0] P_NEIGH_FWD  = 6'd7;
  localparam logic [5:0] P_VDONE      = 6'd8;
  localparam logic [5:0] P_RESERVE    = 6'd9;
  localparam logic [5:0] P_FETCH      = 6'd10;
  localparam logic [5:0] P_FETCHED    = 6'd11;
  localparam logic [5:0] P_INSERT     = 6'd12;
  localparam logic [5:0] P_INSERTED   = 6'd13;
  localparam logic [5:0] P_PURGE      = 6'd14;
  localparam logic [5:0] P_PURGED     = 6'd15;
  localparam logic [5:0] P_INSTALL    = 6'd16;
  localparam logic [5:0] P_REPLY      = 6'd17;
  localparam logic [5:0] P_DONE_SEND  = 6'd18;
  localparam logic [5:0] P_ERROR      = 6'd19;
  localparam logic [5:0] P_REPORT     = 6'd20;
  localparam logic [5:0] P_HOME       = 6'd21;
  localparam logic [5:0] P_HOME2      = 6'd22;
  localparam logic [5:0] P_HREPLY     = 6'd23;
  localparam logic [5:0] P_HDONE      = 6'd24;
  localparam logic [5:0] P_HWRITE     = 6'd25;
  localparam logic [5:0] P_HGRANT     = 6'd26;
  localparam logic [5:0] P_RECALLED   = 6'd27;
  localparam logic [5:0] P_HPURGE     = 6'd28;
  localparam logic [5:0] P_HPURGED    = 6'd29;
  localparam logic [5:0] P_FWD_DATA   = 6'd30;
  localparam logic [5:0] P_FWD_REPLY  = 6'd31;
  localparam logic [5:0] P_HIT        = 6'd32;
  localparam logic [5:0] P_ANSWER     = 6'd33;

  // TAG ENTRY FIELDS
  localparam int F_TAG      = 0;
  localparam int F_STATE    = 29;
  localparam int F_FWD      = 31;
  localparam int F_FWD_NULL = 37;
  localparam int F_BWD      = 38;
  localparam int F_BWD_NULL = 44;
  localparam int F_BITS     = 45;
  localparam int F_BUSY     = 47;
  localparam int F_OWNER    = 51;

  // HOME ENTRY FIELDS
  localparam int H_STATE = 0;
  localparam int H_HEAD  = 2;
  localparam int H_BITS  = 8;
  localparam int H_OWN   = 10;

  // TABLE ENTRY
  typedef struct packed {
    logic                  valid;
    logic                  releasing;
    logic                  in_chain;      // takes part in its line's wait chain
    logic [1:0]            gen;
    logic [1:0]            cls;
    logic                  at_home;
    logic [4:0]            opcode;
    logic [LINE_BITS-1:0]  line;
    logic                  socket;
    logic [NODE_BITS-1:0]  src;
    logic [7:0]            txn;
    logic [5:0]            phase;
    logic [5:0]            cont;
    logic                  waiting;
    logic                  wait_way;
    logic [5:0]            wait_on;
    logic                  has_waiter;
    logic [1:0]            way;
    logic                  way_held;
    logic [TAG_BITS-1:0]   aux;           // victim tag, or the home entry in bits 10:0
    logic [1:0]            vstate;
    logic [NODE_BITS-1:0]  pa;
    logic                  pa_null;
    logic [NODE_BITS-1:0]  pb;
    logic                  pb_null;
    logic [1:0]            gstate;
    logic                  own_had;
    logic [4:0]            slot;
    logic                  slot_valid;
    logic                  data_ok;
    logic                  dirty;
    logic                  written;
    logic                  stored;        // the fetched line is in the remote cache
    logic [1:0]            snoop_todo;
    logic [1:0]            snooped;
    logic [4:0]            rsp_opcode;
    logic [NODE_BITS-1:0]  rsp_ptr;
    logic                  rsp_last;
    logic [1:0]            rsp_state;
    logic [1:0]            rsp_status;
    logic                  rsp_data;
    logic                  wait_fab;
    logic [1:0]            wait_snoop;    // sockets whose snoop response is awaited
    logic                  wait_mem;
    logic                  wait_data;
    logic                  replay;
    logic                  corrected;
    logic                  mem_pending;
    logic                  mem_write;
    logic [1:0]            mem_kind;
    logic                  out_valid;
    logic                  out_fab;
    logic [1:0]            out_vc;
    logic [32:0]           out_fields;
    logic                  out_reply;
    logic [1:0]            out_after;
    logic [1:0]            status;
    logic [1:0]            timer;
    logic                  timed_out;
    logic                  no_reply;
  } entry_t;

  entry_t table_q [TXN_DEPTH];

  // OUTBOX MESSAGE FIELDS
  function automatic entry_t emit(input entry_t r, input logic fab, input logic [1:0] vc, input logic [4:0] opcode,
                                  input logic [NODE_BITS-1:0] dst, input logic [1:0] state, input logic [1:0] status,
                                  input logic last, input logic [NODE_BITS-1:0] ptr, input logic socket,
                                  input logic [7:0] txn, input logic has_data, input logic victim, input logic reply,
                                  input logic [1:0] after);
    entry_t result;
    result            = r;
    result.out_valid  = 1'b1;
    result.out_fab    = fab;
    result.out_vc     = vc;
    result.out_fields = {victim, has_data, txn, socket, dst, ptr, last, status, state, opcode};
    result.out_reply  = reply;
    result.out_after  = after;
    return result;
  endfunction

  function automatic entry_t host_reply(input entry_t r, input logic [4:0] opcode, input logic [1:0] state,
                                        input logic has_data);
    return emit(r, 1'b0, 2'd0, opcode, '0, state, r.status, 1'b0, '0, r.socket, r.txn, has_data, 1'b0, 1'b1,
                AFTER_RELEASE);
  endfunction

  function automatic entry_t mem_job(input entry_t r, input logic write, input logic [1:0] kind,
                                     input logic [5:0] cont);
    entry_t result;
    result             = r;
    result.mem_pending = 1'b1;
    result.mem_write   = write;
    result.mem_kind    = kind;
    result.cont        = cont;
    result.phase       = P_MEM;
    return result;
  endfunction

  function automatic entry_t go(input entry_t r, input logic [5:0] phase);
    entry_t result;
    result        = r;
    result.phase  = phase;
    result.replay = 1'b1;
    return result;
  endfunction

  function automatic entry_t install_reply(input entry_t r);
    entry_t result;
    case (r.opcode)
      H_RD_SHARED: result = host_reply(r, H_DATA, r.gstate == ST_E ? ST_E : ST_S, 1'b1);
      H_RD_OWN:    result = host_reply(r, H_DATA, ST_M, 1'b1);
      default:     result = r.own_had ? host_reply(r, H_ACK, ST_M, 1'b0) : host_reply(r, H_DATA, ST_M, 1'b1);
    endcase
    result.out_after = AFTER_REPLAY;
    result.phase     = P_DONE_SEND;
    return result;
  endfunction

  function automatic entry_t fail_with(input entry_t r, input logic [1:0] status);
    entry_t result;
    result        = r;
    result.status = status;
    result.phase  = P_ERROR;
    result.replay = 1'b1;
    return result;
  endfunction

  // PASS RESULT SEEN IN S5
  typedef struct packed {
    logic         is_home;
    logic         no_bank;
    logic         hit;
    logic         busy;
    logic         alloc;
    logic         victim;
    logic         full;
    logic         refused;
    logic         commit;
    logic         ecc_retry;
    logic         ecc_double;
    logic [1:0]   way;
    logic [56:0]  word;
    logic         home_hit;
    logic [10:0]  home_value;
    logic         home_commit;
    logic         fwd_busy;       // a forward of this line is open
    logic [5:0]   fwd_entry;
    logic         owner_live;     // the entry that holds the way is still open
    logic         evict_wait;     // an older request for the line has not answered yet
    logic [1:0]   owner_gen;
    logic         owner_open;     // the edit on the forward's way still has socket data on its way
    logic         owner_victim;   // the edit evicts the forward's line and holds its dirty data
    logic [4:0]   owner_slot;
  } pass_t;

  typedef struct packed {
    entry_t       next;
    logic         release_now;
    logic         way_done;
    logic         push_host;
  } step_t;

  // The sockets' bits were cleared by the forward's pass, so its snoops are
  // queued in the same S5 step: an answer to a later request of a socket
  // never reaches it before the snoop. Both sockets go in one outbox entry.
  function automatic entry_t forward_snoop(input entry_t r, input logic [1:0] bits, input logic [7:0] tag,
                                           input logic room);
    entry_t result;
    result      = r;
    result.cont = P_FWD_DATA;
    if (bits == 2'b00) begin
      result = go(result, P_FWD_DATA);
    end else if (!room) begin
      result.snoop_todo = bits;
      result = go(result, P_SNOOP);
    end else begin
      result.snooped = bits;
      result = emit(result, 1'b0, 2'd0, H_SNP_INV, '0, 2'd0, STATUS_OK, bits == 2'b11, '0, bits == 2'b10, tag,
                    1'b0, 1'b0, 1'b0, AFTER_WAIT_SNOOP);
      result.phase = P_SNOOP;
    end
    return result;
  endfunction

  // EDIT SEQUENCER
  // One step of an edit, taken in S5 with the result of the entry's pass.
  function automatic step_t edit_step(input entry_t r, input pass_t p, input logic [5:0] index,
                                      input logic [NODE_BITS-1:0] node, input logic [NODE_BITS-1:0] mgmt,
                                      input logic snoop_room, input logic snoop_room_forward);
    step_t         s;
    entry_t        n;
    logic [7:0]    own_tag;
    logic [1:0]    own_bit;
    logic [1:0]    other_bit;
    logic [1:0]    word_state;
    logic [1:0]    word_bits;
    logic [10:0]   h;
    logic          victim_line;
    logic          victim_data;   // the victim's F_DONE carries the line
    logic          needs_data;
    logic [1:0]    grant;
    logic [NODE_BITS-1:0] victim_home;

    s           = '0;
    n           = r;
    n.replay    = 1'b0;
    own_tag     = {r.gen, index};
    own_bit     = r.socket ? 2'b10 : 2'b01;
    other_bit   = r.socket ? 2'b01 : 2'b10;
    word_state  = p.word[F_STATE +: 2];
    word_bits   = p.word[F_BITS +: 2];
    h           = r.aux[10:0];
    victim_home = r.aux[28:23];
    victim_line = (r.cont == P_UNLINK);
    victim_data = r.vstate == ST_M || (r.dirty && r.vstate[1]);
    needs_data  = 1'b0;
    grant       = ST_S;

    if (r.timed_out) begin
      n.timed_out  = 1'b0;
      n.wait_fab   = 1'b0;
      n.wait_snoop = 2'b00;
      n.wait_data  = 1'b0;
      n = fail_with(n, STATUS_TIMEOUT);
    end else if (!p.no_bank && !p.is_home && p.ecc_retry && !r.corrected) begin
      // Replay once as a two-cycle lookup on corrected words
      n.corrected = 1'b1;
      n.replay    = 1'b1;
    end else if (!p.no_bank && !p.is_home && p.ecc_double) begin
      n.corrected = 1'b0;
      n = fail_with(n, STATUS_ECC);
    end else begin
      n.corrected = 1'b0;
      case (r.phase)

        // FIRST LOOKUP
        P_NEW: begin
          if (r.cls == CLS_FWD) begin
            if (!p.hit) begin
              n = emit(n, 1'b1, VC_RSP, F_ERR, r.src, 2'd0, STATUS_REFUSED, 1'b0, '0, 1'b0, r.txn, 1'b0, 1'b0,
                       1'b1, AFTER_RELEASE);
            end else begin
              n.way     = p.way;
              n.vstate  = word_state;
              n.pa      = p.word[F_FWD +: 6];
              n.pa_null = p.word[F_FWD_NULL];
              // The edit that holds the way may still bring newer data from a socket
              n.aux[8]   = p.word[F_BUSY];
              n.aux[7:6] = p.owner_gen;
              n.aux[5:0] = p.word[F_OWNER +: 6];
              case (r.opcode)
                F_NEIGHBOUR: begin
                  n = emit(n, 1'b1, VC_RSP, F_ACK, r.src, 2'd0, STATUS_OK, 1'b0, '0, 1'b0, r.txn, 1'b0, 1'b0,
                           1'b1, AFTER_RELEASE);
                end
                F_INSERT: begin
                  if (!word_state[1]) begin
                    n = emit(n, 1'b1, VC_RSP, F_ACK, r.src, 2'd0, STATUS_OK, 1'b0, '0, 1'b0, r.txn, 1'b0, 1'b0,
                             1'b1, AFTER_RELEASE);
                  end else begin
                    n = forward_snoop(n, word_bits, own_tag, snoop_room_forward);
                    s.push_host = word_bits != 2'b00 && snoop_room_forward;
                  end
                end
                default: begin
                  n = forward_snoop(n, word_bits, own_tag, snoop_room_forward);
                  s.push_host = word_bits != 2'b00 && snoop_room_forward;
                end
              endcase
            end
          end else if (p.is_home) begin
            if (p.home_hit) begin
              n.aux[10:0] = p.home_value;
              if (r.opcode == H_EVICT && p.home_commit) begin
                n = host_reply(n, H_ACK, ST_I, 1'b0);
                s.push_host = 1'b1;
              end else begin
                n = go(n, P_HOME);
              end
            end else begin
              n = mem_job(n, 1'b0, MEM_DIR, P_HOME);
            end
          end else if (r.opcode == H_EVICT && p.evict_wait) begin
            n.waiting = 1'b1;
            n.wait_on = r.wait_on;
            n.phase   = P_ANSWER;
          end else if (p.busy || p.full) begin
            if (p.owner_live) begin
              n.waiting  = 1'b1;
              n.wait_way = 1'b1;
              n.wait_on  = p.word[F_OWNER +: 6];
            end else begin
              n.replay = 1'b1;
            end
          end else if (p.refused) begin
            n = fail_with(n, STATUS_REFUSED);
          end else if (p.hit) begin
            n.way      = p.way;
            n.vstate   = word_state;
            n.own_had  = (word_bits & own_bit) != 2'b00;
            n.way_held = p.commit && !(r.opcode == H_UPGRADE && word_state[1] && n.own_had
                                       && (word_bits & other_bit) == 2'b00)
                                  && !(r.opcode == H_WB && !(word_state[1] && n.own_had));
            case (r.opcode)
              H_EVICT: begin
                n = host_reply(n, H_ACK, ST_I, 1'b0);
                s.push_host = 1'b1;
              end
              H_WB: begin
                // A write-back that crossed a snoop finds its bit clear, and
                // one with its bit set needs a node copy in E or M
                if ((word_bits & own_bit) == 2'b00) begin
                  n = host_reply(n, H_ACK, ST_I, 1'b0);
                  s.push_host = 1'b1;
                end else if (!word_state[1]) begin
                  n = fail_with(n, STATUS_REFUSED);
                end else begin
                  n = go(n, P_HIT);
                end
              end
              H_RD_SHARED: begin
                n.snoop_todo = word_state[1] ? (word_bits & other_bit) : 2'b00;
                n.cont       = P_HIT;
                n = go(n, P_SNOOP);
              end
              default: begin
                if (r.opcode == H_UPGRADE && p.commit && !n.way_held) begin
                  n = host_reply(n, H_ACK, ST_M, 1'b0);
                  s.push_host = 1'b1;
                end else if (word_state == ST_S) begin
                  // Ownership edit on a shared copy
                  n.snoop_todo = word_bits & other_bit;
                  n.cont       = P_FETCH;
                  n = go(n, P_SNOOP);
                end else begin
                  n.snoop_todo = word_bits & other_bit;
                  n.cont       = P_HIT;
                  n = go(n, P_SNOOP);
                end
              end
            endcase
          end else begin
            if (r.opcode == H_EVICT) begin
              n = host_reply(n, H_ACK, ST_I, 1'b0);
              s.push_host = 1'b1;
            end else if (r.opcode == H_WB) begin
              n = fail_with(n, STATUS_REFUSED);
            end else if (p.alloc) begin
              n.way      = p.way;
              n.way_held = 1'b1;
              n = go(n, P_FETCH);
            end else if (p.victim) begin
              n.way        = p.way;
              n.way_held   = 1'b1;
              n.aux       = p.word[F_TAG +: TAG_BITS];
              n.vstate     = word_state;
              n.snoop_todo = word_bits;
              n.cont       = P_UNLINK;
              n = go(n, P_SNOOP);
            end
          end
        end

        // SNOOPS, ONE SOCKET AT A TIME
        P_SNOOP: begin
          if (r.snoop_todo != 2'b00) begin
            if (snoop_room) begin
              n.snoop_todo = r.snoop_todo[0] ? {r.snoop_todo[1], 1'b0} : 2'b00;
              n.snooped    = r.snooped | (r.snoop_todo[0] ? 2'b01 : 2'b10);
              n = emit(n, 1'b0, 2'd0, H_SNP_INV, '0, 2'd0, STATUS_OK, 1'b0, '0, !r.snoop_todo[0], own_tag,
                       1'b0, victim_line, 1'b0, AFTER_WAIT_SNOOP);
              s.push_host = 1'b1;
            end else begin
              n.replay = 1'b1;
            end
          end else if (r.dirty && !r.written && r.cont != P_UNLINK
                       && !(r.cls == CLS_FWD && r.opcode == F_PURGE)) begin
            n.written = 1'b1;
            n = mem_job(n, 1'b1, r.at_home ? MEM_HOME : MEM_RC, r.cont);
          end else begin
            n = go(n, r.cont);
          end
        end

        // HIT ON A REMOTE LINE
        P_HIT: begin
          // A socket snooped by an open forward may still hold newer data
          if (p.fwd_busy) begin
            n.waiting  = 1'b1;
            n.wait_way = 1'b1;
            n.wait_on  = p.fwd_entry;
          end else if (r.opcode == H_WB) begin
            if (!r.data_ok) begin
              n.wait_data = 1'b1;
            end else begin
              n = mem_job(n, 1'b1, MEM_RC, P_FINAL);
            end
          end else if (!r.data_ok && (r.opcode != H_UPGRADE || !r.own_had)) begin
            n = mem_job(n, 1'b0, MEM_RC, P_FINAL);
          end else begin
            n = go(n, P_FINAL);
          end
        end

        P_FINAL: begin
          if (!p.commit) begin
            // The entry changed since the first lookup: start again
            n.snooped    = 2'b00;
            n.snoop_todo = 2'b00;
            n.dirty      = 1'b0;
            n.written    = 1'b0;
            n.data_ok    = (r.opcode == H_WB) ? r.data_ok : 1'b0;
            n = go(n, P_NEW);
          end else begin
            n.way_held = 1'b0;
            case (r.opcode)
              H_RD_SHARED: begin
                grant = (word_state[1] && (word_bits & other_bit & ~r.snooped) == 2'b00) ? ST_E : ST_S;
                n = host_reply(n, H_DATA, grant, 1'b1);
              end
              H_RD_OWN: begin
                n = host_reply(n, H_DATA, ST_M, 1'b1);
              end
              H_UPGRADE: begin
                if (r.own_had) begin
                  n = host_reply(n, H_ACK, ST_M, 1'b0);
                end else begin
                  n = host_reply(n, H_DATA, ST_M, 1'b1);
                end
              end
              default: begin
                n = host_reply(n, H_ACK, ST_I, 1'b0);
              end
            endcase
            s.push_host = 1'b1;
          end
        end

        // VICTIM UNLINK
        P_UNLINK: begin
          n.rsp_opcode = '0;
          n = emit(n, 1'b1, VC_REQ, F_UNLINK, victim_home, 2'd0, STATUS_OK, 1'b0, '0, 1'b0, own_tag, 1'b0, 1'b1,
                   1'b0, AFTER_WAIT_FAB);
          n.phase = P_VREAD;
        end

        P_VREAD: begin
          if (r.rsp_opcode != F_ACK) begin
            n = fail_with(n, r.rsp_opcode == F_ERR ? r.rsp_status : STATUS_TIMEOUT);
          end else if (!p.hit) begin
            // Purged while the unlink waited at the home
            n = emit(n, 1'b1, VC_RSP, F_DONE, victim_home, 2'd3, STATUS_OK, 1'b0, '0, 1'b0, own_tag, 1'b0, 1'b1,
                     1'b0, AFTER_REPLAY);
            n.phase = P_RESERVE;
          end else begin
            n.pa      = p.word[F_FWD +: 6];
            n.pa_null = p.word[F_FWD_NULL];
            n.pb      = p.word[F_BWD +: 6];
            n.pb_null = p.word[F_BWD_NULL];
            n.vstate  = word_state;
            if (word_state == ST_M && !r.dirty) begin
              n = mem_job(n, 1'b0, MEM_RC, P_NEIGH_BWD);
            end else begin
              n = go(n, P_NEIGH_BWD);
            end
          end
        end

        P_NEIGH_BWD: begin
          if (!r.pb_null) begin
            n = emit(n, 1'b1, VC_FWD, F_NEIGHBOUR, r.pb, 2'd1, STATUS_OK, r.pa_null, r.pa, 1'b0, own_tag, 1'b0,
                     1'b1, 1'b0, AFTER_WAIT_FAB);
            n.phase = P_NEIGH_FWD;
          end else begin
            n.rsp_opcode = F_ACK;
            n = go(n, P_NEIGH_FWD);
          end
        end

        P_NEIGH_FWD: begin
          if (r.rsp_opcode != F_ACK) begin
            n = fail_with(n, r.rsp_opcode == F_ERR ? r.rsp_status : STATUS_TIMEOUT);
          end else if (!r.pa_null) begin
            n = emit(n, 1'b1, VC_FWD, F_NEIGHBOUR, r.pa, 2'd0, STATUS_OK, r.pb_null, r.pb, 1'b0, own_tag, 1'b0,
                     1'b1, 1'b0, AFTER_WAIT_FAB);
            n.phase = P_VDONE;
          end else begin
            n.rsp_opcode = F_ACK;
            n = go(n, P_VDONE);
          end
        end

        P_VDONE: begin
          if (r.rsp_opcode != F_ACK) begin
            n = fail_with(n, r.rsp_opcode == F_ERR ? r.rsp_status : STATUS_TIMEOUT);
          end else if (r.pb_null) begin
            n = emit(n, 1'b1, VC_RSP, F_DONE, victim_home, r.pa_null ? HOME_UNCACHED : HOME_FRESH, STATUS_OK,
                     r.pa_null, r.pa, 1'b0, own_tag, victim_data, 1'b1, 1'b0, AFTER_REPLAY);
            n.phase = P_RESERVE;
          end else begin
            n = emit(n, 1'b1, VC_RSP, F_DONE, victim_home, 2'd3, STATUS_OK, 1'b0, '0, 1'b0, own_tag,
                     victim_data, 1'b1, 1'b0, AFTER_REPLAY);
            n.phase = P_RESERVE;
          end
        end

        P_RESERVE: begin
          s.way_done = 1'b1;
          n.dirty    = 1'b0;
          n.data_ok  = 1'b0;
          n.written  = 1'b0;
          n.snooped  = 2'b00;
          n = go(n, P_FETCH);
        end

        // FETCH FROM THE HOME
        P_FETCH: begin
          n.rsp_opcode = '0;
          n = emit(n, 1'b1, VC_REQ, r.opcode == H_RD_SHARED ? F_RD_SHARED : F_RD_OWN, r.line[39:34], 2'd0,
                   STATUS_OK, 1'b0, '0, 1'b0, own_tag, 1'b0, 1'b0, 1'b0, AFTER_WAIT_FAB);
          n.phase = P_FETCHED;
        end

        P_FETCHED: begin
          if (r.rsp_opcode != F_DATA && r.rsp_opcode != F_HEAD) begin
            n = fail_with(n, r.rsp_opcode == F_ERR ? r.rsp_status : STATUS_TIMEOUT);
          end else begin
            n.data_ok = r.data_ok || (r.rsp_opcode == F_DATA);
            n.pa      = r.rsp_ptr;
            n.pa_null = (r.rsp_opcode == F_DATA) && r.rsp_last;
            if (r.opcode == H_RD_SHARED) begin
              n.gstate = (r.rsp_opcode == F_DATA) ? r.rsp_state : ST_S;
              if (r.rsp_opcode == F_DATA && r.rsp_last) begin
                n = go(n, P_INSTALL);
              end else begin
                n.gstate = ST_S;
                n = go(n, P_INSERT);
              end
            end else begin
              n.gstate = ST_M;
              n = go(n, (r.rsp_opcode == F_DATA && r.rsp_last) ? P_INSTALL : P_PURGE);
            end
          end
        end

        P_INSERT: begin
          // After an error the home can still list this node as the head
          if (r.pa == node) begin
            n = fail_with(n, STATUS_REFUSED);
          end else begin
            n.rsp_opcode = '0;
            n = emit(n, 1'b1, VC_FWD, F_INSERT, r.pa, 2'd0, STATUS_OK, 1'b0, '0, 1'b0, own_tag, 1'b0, 1'b0, 1'b0,
                     AFTER_WAIT_FAB);
            n.phase = P_INSERTED;
          end
        end

        P_INSERTED: begin
          if (r.rsp_opcode != F_DATA && r.rsp_opcode != F_ACK) begin
            n = fail_with(n, r.rsp_opcode == F_ERR ? r.rsp_status : STATUS_TIMEOUT);
          end else begin
            if (r.rsp_opcode == F_DATA) begin
              n.data_ok = 1'b1;
              n.dirty   = 1'b1;
            end
            n.gstate = ST_S;
            n = go(n, P_INSTALL);
          end
        end

        // PURGE WALK OF THE REQUESTER
        P_PURGE: begin
          if (r.pa_null) begin
            n.gstate = ST_M;
            n = go(n, P_INSTALL);
          end else if (r.pa == node) begin
            // Own entry: its forward pointer gives the next member
            n.pa      = p.word[F_FWD +: 6];
            n.pa_null = !p.hit || p.word[F_FWD_NULL];
            n = go(n, P_PURGE);
          end else begin
            n.rsp_opcode = '0;
            n = emit(n, 1'b1, VC_FWD, F_PURGE, r.pa, 2'd0, STATUS_OK, 1'b0, '0, 1'b0, own_tag, 1'b0, 1'b0, 1'b0,
                     AFTER_WAIT_FAB);
            n.phase = P_PURGED;
          end
        end

        P_PURGED: begin
          if (r.rsp_opcode != F_ACK) begin
            n = fail_with(n, r.rsp_opcode == F_ERR ? r.rsp_status : STATUS_TIMEOUT);
          end else begin
            n.data_ok = r.data_ok || r.rsp_data;
            n.pa      = r.rsp_ptr;
            n.pa_null = r.rsp_last;
            n = go(n, P_PURGE);
          end
        end

        // INSTALL AND ANSWER
        // The line goes to the remote cache before the tag is written, and
        // the reply is queued in the same step as the tag write. A snoop of a
        // later victim pass or forward on the line then follows the reply.
        P_INSTALL: begin
          if (r.data_ok && !r.stored) begin
            n.stored = 1'b1;
            n = mem_job(n, 1'b1, MEM_RC, P_INSTALL);
          end else begin
            // A forward may have snooped the socket's copy away meanwhile
            n.way_held = 1'b0;
            n.own_had  = r.own_had && (word_bits & own_bit) != 2'b00;
            if (!r.data_ok && (r.opcode != H_UPGRADE || !n.own_had)) begin
              n = mem_job(n, 1'b0, MEM_RC, P_REPLY);
            end else begin
              n = install_reply(n);
              s.push_host = 1'b1;
            end
          end
        end

        P_REPLY: begin
          n = install_reply(n);
          s.push_host = 1'b1;
        end

        P_DONE_SEND: begin
          n = emit(n, 1'b1, VC_RSP, F_DONE, r.line[39:34], r.gstate == ST_S ? HOME_FRESH : HOME_GONE,
                   STATUS_OK, 1'b0, node, 1'b0, own_tag, r.opcode == H_RD_SHARED && r.dirty, 1'b0, 1'b0,
                   AFTER_RELEASE);
        end

        // ERRORS
        P_ERROR: begin
          n.way_held = 1'b0;
          n.wait_fab = 1'b0;
          if (r.cls == CLS_HOST) begin
            n = host_reply(n, H_ERR, ST_I, 1'b0);
            s.push_host = 1'b1;
          end else begin
            n = emit(n, 1'b1, VC_RSP, F_ERR, r.src, 2'd0, r.status, 1'b0, '0, 1'b0, r.txn, 1'b0, 1'b0, 1'b1,
                     AFTER_RELEASE);
          end
          if (r.status == STATUS_ECC || r.status == STATUS_TIMEOUT) begin
            n.out_after = AFTER_REPLAY;
            n.phase     = P_REPORT;
          end
        end

        P_REPORT: begin
          n = emit(n, 1'b1, VC_RSP, F_ERR, mgmt, 2'd3, r.status, 1'b0, node, 1'b0, r.txn, 1'b0, 1'b0, 1'b0,
                   AFTER_RELEASE);
        end

        // HOME LINES
        P_HOME: begin
          n.own_had = h[H_BITS + int'(r.socket)];
          case (r.opcode)
            H_EVICT: begin
              n.aux[H_BITS + int'(r.socket)] = 1'b0;
              if ((h[H_BITS +: 2] & ~own_bit) == 2'b00) begin
                n.aux[H_OWN] = 1'b0;
              end
              n = go(n, P_HWRITE);
            end
            H_WB: begin
              if (!h[H_BITS + int'(r.socket)]) begin
                n = host_reply(n, H_ACK, ST_I, 1'b0);
                s.push_host = 1'b1;
              end else if (!r.data_ok) begin
                n.wait_data = 1'b1;
              end else begin
                n.aux[H_BITS + int'(r.socket)] = 1'b0;
                if ((h[H_BITS +: 2] & ~own_bit) == 2'b00) begin
                  n.aux[H_OWN] = 1'b0;
                end
                n = mem_job(n, 1'b1, MEM_HOME, P_HWRITE);
              end
            end
            H_RD_SHARED: begin
              n.snoop_todo = h[H_OWN] ? (h[H_BITS +: 2] & other_bit) : 2'b00;
              n.cont       = P_HOME2;
              n = go(n, P_SNOOP);
            end
            H_RD_OWN, H_UPGRADE: begin
              n.snoop_todo = h[H_BITS +: 2] & other_bit;
              n.cont       = P_HOME2;
              n = go(n, P_SNOOP);
            end
            R_RD_SHARED: begin
              n.snoop_todo = h[H_OWN] ? h[H_BITS +: 2] : 2'b00;
              n.cont       = P_HOME2;
              n = go(n, P_SNOOP);
            end
            R_RD_OWN: begin
              n.snoop_todo = h[H_BITS +: 2];
              n.cont       = P_HOME2;
              n = go(n, P_SNOOP);
            end
            default: begin
              n = go(n, P_HOME2);
            end
          endcase
        end

        P_HOME2: begin
          n.aux[H_BITS +: 2] = h[H_BITS +: 2] & ~r.snooped;
          if ((h[H_BITS +: 2] & ~r.snooped) == 2'b00) begin
            n.aux[H_OWN] = 1'b0;
          end
          case (r.opcode)
            H_RD_SHARED: begin
              if (h[H_STATE +: 2] == HOME_GONE) begin
                n.rsp_opcode = '0;
                n = emit(n, 1'b1, VC_FWD, F_RECALL, h[H_HEAD +: 6], 2'd0, STATUS_OK, 1'b0, '0, 1'b0, own_tag,
                         1'b0, 1'b0, 1'b0, AFTER_WAIT_FAB);
                n.phase = P_RECALLED;
              end else begin
                n = go(n, P_HGRANT);
              end
            end
            H_RD_OWN, H_UPGRADE: begin
              n.pa      = h[H_HEAD +: 6];
              n.pa_null = h[H_STATE +: 2] == HOME_UNCACHED;
              n = go(n, P_HPURGE);
            end
            R_RD_SHARED, R_RD_OWN: begin
              if (h[H_STATE +: 2] != HOME_GONE && !r.data_ok) begin
                n = mem_job(n, 1'b0, MEM_HOME, P_HREPLY);
              end else begin
                n = go(n, P_HREPLY);
              end
            end
            default: begin
              n = go(n, P_HREPLY);
            end
          endcase
        end

        P_HREPLY: begin
          n.rsp_opcode = '0;
          case (r.opcode)
            R_RD_SHARED, R_RD_OWN: begin
              if (h[H_STATE +: 2] == HOME_GONE) begin
                n = emit(n, 1'b1, VC_RSP, F_HEAD, r.src, HOME_GONE, STATUS_OK, 1'b0, h[H_HEAD +: 6], 1'b0, r.txn,
                         1'b0, 1'b0, 1'b1, AFTER_WAIT_FAB);
              end else begin
                if (r.opcode == R_RD_OWN) begin
                  grant = ST_M;
                end else if (h[H_STATE +: 2] == HOME_UNCACHED && h[H_BITS +: 2] == 2'b00) begin
                  grant = ST_E;
                end else begin
                  grant = ST_S;
                end
                n = emit(n, 1'b1, VC_RSP, F_DATA, r.src, grant, STATUS_OK, h[H_STATE +: 2] == HOME_UNCACHED,
                         h[H_STATE +: 2] == HOME_UNCACHED ? 6'd0 : h[H_HEAD +: 6], 1'b0, r.txn, 1'b1, 1'b0, 1'b1,
                         AFTER_WAIT_FAB);
              end
            end
            default: begin
              n = emit(n, 1'b1, VC_RSP, F_ACK, r.src, 2'd0, STATUS_OK, 1'b0, '0, 1'b0, r.txn, 1'b0, 1'b0, 1'b1,
                       AFTER_WAIT_FAB);
            end
          endcase
          n.phase = P_HDONE;
        end

        P_HDONE: begin
          if (r.rsp_opcode != F_DONE) begin
            n = fail_with(n, STATUS_TIMEOUT);
          end else begin
            if (r.rsp_state != 2'd3) begin
              n.aux[H_STATE +: 2] = r.rsp_state;
              n.aux[H_HEAD +: 6]  = r.rsp_ptr;
            end
            if (r.rsp_data) begin
              n = mem_job(n, 1'b1, MEM_HOME, P_HWRITE);
            end else begin
              n = go(n, P_HWRITE);
            end
          end
        end

        P_HGRANT: begin
          if (r.opcode == H_RD_SHARED) begin
            grant = (h[H_STATE +: 2] == HOME_UNCACHED && (h[H_BITS +: 2] & other_bit) == 2'b00) ? ST_E : ST_S;
            n.aux[H_BITS +: 2] = h[H_BITS +: 2] | own_bit;
            n.aux[H_OWN]       = grant == ST_E;
            n.gstate            = grant;
            needs_data          = 1'b1;
          end else begin
            n.aux[H_STATE +: 2] = HOME_UNCACHED;
            n.aux[H_BITS +: 2]  = own_bit;
            n.aux[H_OWN]        = 1'b1;
            n.gstate             = ST_M;
            needs_data           = r.opcode == H_RD_OWN || !r.own_had;
          end
          if (needs_data && !r.data_ok) begin
            n = mem_job(n, 1'b0, MEM_HOME, P_HWRITE);
          end else begin
            n = go(n, P_HWRITE);
          end
        end

        P_HWRITE: begin
          if (r.cls == CLS_HOST) begin
            case (r.opcode)
              H_RD_SHARED: n = host_reply(n, H_DATA, r.gstate, 1'b1);
              H_RD_OWN:    n = host_reply(n, H_DATA, ST_M, 1'b1);
              H_UPGRADE:   n = r.own_had ? host_reply(n, H_ACK, ST_M, 1'b0) : host_reply(n, H_DATA, ST_M, 1'b1);
              default:     n = host_reply(n, H_ACK, ST_I, 1'b0);
            endcase
            s.push_host = 1'b1;
          end else begin
            s.release_now = 1'b1;
          end
        end

        P_RECALLED: begin
          if (r.rsp_opcode != F_DATA) begin
            n = fail_with(n, r.rsp_opcode == F_ERR ? r.rsp_status : STATUS_TIMEOUT);
          end else begin
            n.data_ok            = 1'b1;
            n.aux[H_STATE +: 2] = HOME_FRESH;
            n = mem_job(n, 1'b1, MEM_HOME, P_HGRANT);
          end
        end

        P_HPURGE: begin
          if (r.pa_null) begin
            n.aux[H_STATE +: 2] = HOME_UNCACHED;
            n = go(n, P_HGRANT);
          end else begin
            n.rsp_opcode = '0;
            n = emit(n, 1'b1, VC_FWD, F_PURGE, r.pa, 2'd0, STATUS_OK, 1'b0, '0, 1'b0, own_tag, 1'b0, 1'b0, 1'b0,
                     AFTER_WAIT_FAB);
            n.phase = P_HPURGED;
          end
        end

        P_HPURGED: begin
          if (r.rsp_opcode != F_ACK) begin
            n = fail_with(n, r.rsp_opcode == F_ERR ? r.rsp_status : STATUS_TIMEOUT);
          end else begin
            n.pa      = r.rsp_ptr;
            n.pa_null = r.rsp_last;
            if (r.rsp_data) begin
              n.data_ok = 1'b1;
              n = mem_job(n, 1'b1, MEM_HOME, P_HPURGE);
            end else begin
              n = go(n, P_HPURGE);
            end
          end
        end

        // Answer of an eviction notice that waited for the line's older requests
        P_ANSWER: begin
          n = host_reply(n, H_ACK, ST_I, 1'b0);
          s.push_host = 1'b1;
        end

        // FORWARDS
        P_FWD_DATA: begin
          needs_data = r.opcode != F_PURGE || r.vstate[1] || r.dirty;
          if (r.aux[8] && p.owner_open) begin
            // Wait until the edit's snoops are answered and its data is written
            n.replay = 1'b1;
          end else if (r.aux[8] && p.owner_victim && r.vstate[1]) begin
            // An eviction keeps the dirty data in its slot until the home
            // grants the unlink, which waits for this purge: send from there.
            // An F_INSERT that passed the data on has left the entry in S,
            // and the purge then finds a clean member.
            n.aux[8]  = 1'b0;
            n.slot    = p.owner_slot;
            n.vstate  = ST_M;
            n.data_ok = 1'b1;
            n = go(n, P_FWD_REPLY);
          end else if (needs_data && !r.data_ok) begin
            n = mem_job(n, 1'b0, MEM_RC, P_FWD_REPLY);
          end else begin
            n = go(n, P_FWD_REPLY);
          end
        end

        P_FWD_REPLY: begin
          if (r.opcode == F_PURGE) begin
            n = emit(n, 1'b1, VC_RSP, F_ACK, r.src, r.vstate, STATUS_OK, r.pa_null, r.pa, 1'b0, r.txn,
                     r.vstate[1] || r.dirty, 1'b0, 1'b1, AFTER_RELEASE);
          end else begin
            n = emit(n, 1'b1, VC_RSP, F_DATA, r.src, ST_S, STATUS_OK, 1'b0, '0, 1'b0, r.txn, 1'b1, 1'b0, 1'b1,
                     AFTER_RELEASE);
          end
        end

        default: begin
          n = fail_with(n, STATUS_TIMEOUT);
        end
      endcase
    end

    s.next = n;
    return s;
  endfunction

  // OPERATION FOR A REPLAY PASS
  typedef struct packed {
    logic [LINE_BITS-1:0]  line;
    logic [3:0]            target;
    logic [3:0]            kind;
    logic                  corrected;
    logic [1:0]            way;
    logic [1:0]            snooped;
    logic                  socket;
    logic [4:0]            opcode;
    logic [5:0]            ptr;
    logic                  last;
    logic [1:0]            state;
    logic [10:0]           value;
  } replay_op_t;

  function automatic replay_op_t replay_op(input entry_t r, input logic [NODE_BITS-1:0] node);
    replay_op_t op;
    logic [3:0] bank;
    op           = '0;
    bank         = {1'b0, bank_of(r.line)};
    op.line      = r.line;
    op.target    = TARGET_NONE;
    op.corrected = r.corrected;
    op.way       = r.way;
    op.snooped   = r.snooped;
    op.socket    = r.socket;
    op.opcode    = r.opcode;
    op.ptr       = r.pa;
    op.last      = r.pa_null;
    op.state     = r.gstate;
    op.value     = r.aux[10:0];
    case (r.phase)
      P_NEW: begin
        if (r.at_home) begin
          op.target = TARGET_HOME;
          op.kind   = (r.opcode == H_EVICT) ? HOP_EVICT : HOP_READ;
        end else begin
          op.target = bank;
          op.kind   = TOP_NEW;
        end
      end
      P_VREAD: begin
        op.target = bank;
        op.kind   = TOP_READ_WAY;
        op.line   = {r.aux, r.line[10:3], r.line[2:0] ^ r.line[13:11] ^ r.aux[2:0]};
      end
      P_PURGE: begin
        if (!r.pa_null && r.pa == node) begin
          op.target = bank;
          op.kind   = TOP_READ;
        end
      end
      P_RESERVE: begin
        op.target = bank;
        op.kind   = TOP_RESERVE;
      end
      P_INSTALL: begin
        if (!r.data_ok || r.stored) begin
          op.target = bank;
          op.kind   = TOP_INSTALL;
        end
      end
      P_FINAL: begin
        op.target = bank;
        op.kind   = TOP_FINAL;
        op.state  = r.vstate;
        op.last   = r.dirty;
      end
      P_ERROR: begin
        if (r.way_held) begin
          op.target = bank;
          op.kind   = TOP_UNBUSY;
        end
      end
      P_HWRITE: begin
        op.target = TARGET_HOME;
        op.kind   = HOP_WRITE;
      end
      default: begin
      end
    endcase
    if (r.timed_out) begin
      op.target = TARGET_NONE;
    end
    return op;
  endfunction

  // Round-robin pick: the first request at or above the pointer, else the
  // first request. Bit 6 of the result is set when there is one.
  function automatic logic [6:0] round_robin(input logic [TXN_DEPTH-1:0] request, input logic [5:0] pointer);
    logic       found_upper;
    logic       found_any;
    logic [5:0] first_upper;
    logic [5:0] first_any;
    found_upper = 1'b0;
    found_any   = 1'b0;
    first_upper = '0;
    first_any   = '0;
    for (int entry = TXN_DEPTH - 1; entry >= 0; entry--) begin
      if (request[entry]) begin
        found_any = 1'b1;
        first_any = 6'(entry);
        if (6'(entry) >= pointer) begin
          found_upper = 1'b1;
          first_upper = 6'(entry);
        end
      end
    end
    return {found_any, found_upper ? first_upper : first_any};
  endfunction

  // ENTRY STATE OUT
  always_comb begin
    for (int entry = 0; entry < TXN_DEPTH; entry++) begin
      entry_valid[entry]      = table_q[entry].valid && !table_q[entry].releasing;
      entry_gen[entry]        = table_q[entry].gen;
      entry_slot[entry]       = table_q[entry].slot;
      entry_wait_fab[entry]   = table_q[entry].wait_fab && table_q[entry].phase != P_HDONE;
      entry_wait_snoop[entry] = table_q[entry].wait_snoop != 2'b00;
      out_fab[entry]          = table_q[entry].out_valid && table_q[entry].out_fab;
      out_vc[entry]           = table_q[entry].out_vc;
      out_fields[entry]       = table_q[entry].out_fields;
      out_drop[entry]         = table_q[entry].out_valid && table_q[entry].out_reply && table_q[entry].no_reply;
      entry_line[entry]       = table_q[entry].line;
      entry_victim[entry]     = table_q[entry].aux;
    end
  end

  // FREE ENTRIES
  logic [TXN_DEPTH-1:0] free_vector;
  logic [TXN_DEPTH-1:0] fab_vector;
  logic [6:0]           gen_sum;
  logic [6:0]           fwd_sum;
  logic [6:0]           bound_sum;
  logic [6:0]           fab_sum;
  logic [5:0]           fab_slot_sum;

  // The general entry of a host reply taken in this cycle is counted free
  // already, because it can be taken again from the cycle after next. That
  // takes a cycle off the time a host request holds an entry for admission.
  logic reply_taken;

  assign reply_taken = host_sent_valid
                    && table_q[host_sent_entry[INDEX_BITS-1:0]].out_after == AFTER_RELEASE;

  always_comb begin
    gen_sum      = '0;
    fwd_sum      = '0;
    bound_sum    = '0;
    fab_sum      = '0;
    fab_slot_sum = '0;
    for (int entry = 0; entry < TXN_DEPTH; entry++) begin
      // An entry in the second step of its release can be taken again
      free_vector[entry] = !table_q[entry].valid || table_q[entry].releasing;
      fab_vector[entry]  = !free_vector[entry] && table_q[entry].cls == CLS_REQ;
      if (entry < FWD_BASE) begin
        gen_sum      = gen_sum + {6'd0, free_vector[entry]};
        fab_sum      = fab_sum + {6'd0, fab_vector[entry]};
        fab_slot_sum = fab_slot_sum + {5'd0, fab_vector[entry] && table_q[entry].slot_valid};
      end else begin
        fwd_sum = fwd_sum + {6'd0, free_vector[entry]};
        if (entry < FWD_BASE + FWD_SLOTS) begin
          bound_sum = bound_sum + {6'd0, free_vector[entry]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_free       <= '0;
      fwd_free       <= '0;
      fwd_bound_free <= '0;
      gen_fab_held   <= '0;
      slot_fab_held  <= '0;
    end else begin
      gen_free       <= gen_sum + {6'd0, reply_taken};
      fwd_free       <= fwd_sum;
      fwd_bound_free <= bound_sum;
      gen_fab_held   <= fab_sum;
      slot_fab_held  <= fab_slot_sum;
    end
  end

  // S2 ALLOCATION
  logic [1:0]      s2_new;          // first pass of a new request, gets an entry
  logic [1:0]      s2_chain;        // takes part in the line's wait chain
  logic [1:0]      s2_evict;        // remote H_EVICT: passes at once, answers in order
  logic [1:0]      s2_member;       // later requests for the line wait behind it
  logic [1:0][5:0] alloc_entry;
  logic [1:0][4:0] alloc_slot;
  logic            s2_overflow;

  // The free entries each pool hands out next are picked a cycle ahead,
  // leaving out the entries taken in this cycle, so no priority encoder
  // sits in the S2 path.
  logic [5:0] gen_low;
  logic [5:0] gen_high;
  logic [5:0] fwd_low;
  logic [5:0] fwd_high;
  logic [5:0] fwd_spec;
  logic       fwd_any;
  logic [TXN_DEPTH-1:0] taken_now;
  logic [TXN_DEPTH-1:0] left_free;
  logic [TXN_DEPTH-1:0] left_spec;
  logic [TXN_DEPTH-1:0] s5_simple_vector;
  logic [5:0] fwd_spec_next;
  logic       fwd_any_next;
  logic [5:0] gen_low_next;
  logic [5:0] gen_high_next;
  logic [5:0] fwd_low_next;
  logic [5:0] fwd_high_next;

  always_comb begin
    for (int entry = 0; entry < TXN_DEPTH; entry++) begin
      taken_now[entry] = (s2_new[0] && alloc_entry[0] == 6'(entry)) || (s2_new[1] && alloc_entry[1] == 6'(entry));
    end
    left_free     = free_vector & ~taken_now;
    left_spec     = left_free | s5_simple_vector;
    gen_low_next  = '0;
    gen_high_next = '0;
    fwd_low_next  = 6'(FWD_BASE);
    fwd_high_next = 6'(FWD_BASE);
    for (int entry = FWD_BASE - 1; entry >= 0; entry--) begin
      if (left_free[entry]) begin
        gen_low_next = 6'(entry);
      end
    end
    for (int entry = 0; entry < FWD_BASE; entry++) begin
      if (left_free[entry]) begin
        gen_high_next = 6'(entry);
      end
    end
    for (int entry = TXN_DEPTH - 1; entry >= FWD_BASE; entry--) begin
      if (left_free[entry]) begin
        fwd_low_next = 6'(entry);
      end
    end
    fwd_spec_next = 6'(FWD_BASE);
    fwd_any_next  = 1'b0;
    for (int entry = FWD_BASE; entry < TXN_DEPTH; entry++) begin
      if (left_free[entry]) begin
        fwd_high_next = 6'(entry);
        fwd_any_next  = 1'b1;
      end
      if (left_spec[entry]) begin
        fwd_spec_next = 6'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_low  <= '0;
      gen_high <= 6'(FWD_BASE - 1);
      fwd_low  <= 6'(FWD_BASE);
      fwd_high <= 6'(TXN_DEPTH - 1);
      fwd_spec <= 6'(TXN_DEPTH - 1);
      fwd_any  <= 1'b1;
    end else begin
      gen_low  <= gen_low_next;
      gen_high <= gen_high_next;
      fwd_low  <= fwd_low_next;
      fwd_high <= fwd_high_next;
      fwd_spec <= fwd_spec_next;
      fwd_any  <= fwd_any_next;
    end
  end


  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      s2_new[lane]   = s2_valid[lane] && !s2_replay[lane] && s2_class[lane] != CLS_DONE;
      s2_chain[lane] = s2_new[lane] && s2_class[lane] != CLS_FWD && !s2_refused[lane];
      // An eviction notice of a remote line only clears its own socket's bit.
      // It makes its pass at once, and only its answer waits for the requests
      // ahead of it on the line. It is left out of the chain, because a later
      // request of the other socket has nothing to wait for.
      s2_evict[lane]  = s2_chain[lane] && s2_class[lane] == CLS_HOST && s2_opcode[lane] == H_EVICT
                     && s2_target[lane] != TARGET_HOME;
      s2_member[lane] = s2_chain[lane] && !s2_evict[lane];
    end
    // A neighbour update admitted ahead of a release takes the entry freed
    // in the last S5. Where that entry was kept it takes another forward
    // entry, else a general one, which the dispatcher keeps spare for it.
    alloc_entry[0] = gen_low;
    s2_overflow    = 1'b0;
    if (s2_fwd_pool == POOL_GEN) begin
      alloc_entry[1] = gen_high;
    end else if (s2_fwd_pool == POOL_BOUND) begin
      alloc_entry[1] = fwd_low;
    end else if (free_vector[fwd_spec[INDEX_BITS-1:0]]) begin
      alloc_entry[1] = fwd_spec;
    end else if (fwd_any) begin
      alloc_entry[1] = fwd_high;
    end else begin
      alloc_entry[1] = gen_high;
      s2_overflow    = s2_new[1];
    end
    alloc_slot[0] = slot_low;
    alloc_slot[1] = slot_high;
    for (int lane = 0; lane < 2; lane++) begin
      s2_op_entry[lane] = s2_replay[lane] ? s2_entry[lane] : alloc_entry[lane];
    end
  end

  assign alloc_low  = s2_new[0] && s2_need_slot[0];
  assign alloc_high = s2_new[1] && s2_need_slot[1];

  // S2 MATCH: every admitted request joins the line's chain behind its
  // last entry, or becomes the owner
  logic [1:0][TXN_DEPTH-1:0] line_match;
  logic [1:0][TXN_DEPTH-1:0] tail_match;
  logic [1:0]                 is_waiter;
  logic [1:0][5:0]            tail_entry;
  logic [1:0][1:0]            tail_gen;
  logic                       same_line;
  logic [TXN_DEPTH-1:0]       done_match;

  logic [1:0][TXN_DEPTH-1:0] line_equal;
  logic [TXN_DEPTH-1:0]       fwd_match;
  logic                       fwd_busy;
  logic [5:0]                 fwd_entry;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int entry = 0; entry < TXN_DEPTH; entry++) begin
        line_equal[lane][entry] = table_q[entry].valid && !table_q[entry].releasing
                               && table_q[entry].line == s2_line[lane];
        line_match[lane][entry] = line_equal[lane][entry] && table_q[entry].in_chain;
        tail_match[lane][entry] = line_match[lane][entry] && !table_q[entry].has_waiter;
      end
    end
    fwd_busy  = 1'b0;
    fwd_entry = '0;
    for (int entry = TXN_DEPTH - 1; entry >= 0; entry--) begin
      fwd_match[entry] = line_equal[0][entry] && table_q[entry].cls == CLS_FWD;
      if (fwd_match[entry]) begin
        fwd_busy  = 1'b1;
        fwd_entry = 6'(entry);
      end
    end
    for (int entry = 0; entry < TXN_DEPTH; entry++) begin
      done_match[entry] = line_match[1][entry] && table_q[entry].cls == CLS_REQ && table_q[entry].phase == P_HDONE
                       && table_q[entry].wait_fab && table_q[entry].src == s2_src[1]
                       && table_q[entry].txn == s2_txn[1];
    end
    same_line = s2_member[0] && s2_chain[1] && s2_line[0] == s2_line[1];
    for (int lane = 0; lane < 2; lane++) begin
      tail_gen[lane] = '0;
      for (int entry = 0; entry < TXN_DEPTH; entry++) begin
        if (tail_match[lane][entry]) begin
          tail_gen[lane] = tail_gen[lane] | table_q[entry].gen;
        end
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      tail_entry[lane] = '0;
      for (int entry = TXN_DEPTH - 1; entry >= 0; entry--) begin
        if (tail_match[lane][entry]) begin
          tail_entry[lane] = 6'(entry);
        end
      end
      is_waiter[lane] = s2_chain[lane] && (|tail_match[lane]);
    end
    if (same_line) begin
      is_waiter[1]  = 1'b1;
      tail_entry[1] = alloc_entry[0];
    end
  end

  // LANE PIPELINE S3 AND S4
  typedef struct packed {
    logic       valid;
    logic [5:0] entry;
    logic       is_new;
    logic       waiter;
    logic [3:0] target;
    logic       corrected;
    logic       second;     // second cycle of a corrected lookup
    logic       fwd_busy;
    logic [5:0] fwd_entry;
    logic       behind;     // H_EVICT with older requests for its line
    logic [5:0] ahead;
    logic [1:0] ahead_gen;
  } lane_t;

  // Lane 1 carries first passes of fabric messages only, so it needs only
  // the fields that a new entry starts with
  typedef struct packed {
    logic [1:0]            gen;
    logic [1:0]            cls;
    logic                  at_home;
    logic [4:0]            opcode;
    logic [NODE_BITS-1:0]  src;
    logic [7:0]            txn;
    logic                  refused;
  } start_t;

  lane_t [1:0] s3_lane;
  lane_t [1:0] s4_lane;
  entry_t      s3_record;           // lane 0 carries its entry's record
  entry_t      s4_record;
  start_t      s3_start;
  start_t      s4_start;
  entry_t      s2_record;
  start_t      s2_start;
  entry_t      cand_record;
  logic [1:0]  alloc_gen [2];

  // First record of a new entry
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      alloc_gen[lane] = '0;
      for (int entry = 0; entry < TXN_DEPTH; entry++) begin
        if (alloc_entry[lane] == 6'(entry)) begin
          alloc_gen[lane] = table_q[entry].gen + {1'b0, table_q[entry].releasing};
        end
      end
    end
    s2_record          = '0;
    s2_record.valid    = 1'b1;
    s2_record.gen      = alloc_gen[0];
    s2_record.cls      = s2_class[0];
    s2_record.in_chain = s2_member[0];
    s2_record.at_home  = s2_target[0] == TARGET_HOME;
    s2_record.opcode   = (s2_class[0] == CLS_REQ) ? {2'b11, s2_opcode[0][2:0]} : s2_opcode[0];
    s2_record.line     = s2_line[0];
    s2_record.socket   = s2_socket[0];
    s2_record.src      = s2_src[0];
    s2_record.txn      = s2_txn[0];
    s2_record.phase    = s2_refused[0] ? P_ERROR : P_NEW;
    s2_record.status   = s2_refused[0] ? STATUS_REFUSED : STATUS_OK;
    s2_record.wait_on  = tail_entry[0];
    if (s2_need_slot[0]) begin
      s2_record.slot       = alloc_slot[0];
      s2_record.slot_valid = 1'b1;
    end
    if (s2_replay[0]) begin
      s2_record = cand_record;
    end
    s2_start         = '0;
    s2_start.gen     = alloc_gen[1];
    s2_start.cls     = s2_class[1];
    s2_start.at_home = s2_target[1] == TARGET_HOME;
    s2_start.opcode  = (s2_class[1] == CLS_REQ) ? {2'b11, s2_opcode[1][2:0]} : s2_opcode[1];
    s2_start.src     = s2_src[1];
    s2_start.txn     = s2_txn[1];
    s2_start.refused = s2_refused[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_lane      <= '0;
      s4_lane      <= '0;
      match_valid  <= 1'b0;
      match_found  <= 1'b0;
      match_entry  <= '0;
      s3_commit_ok <= '0;
      s3_target    <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (s3_lane[lane].valid && s3_lane[lane].corrected && !s3_lane[lane].second) begin
          s3_lane[lane].second <= 1'b1;
          s4_lane[lane]        <= '0;
        end else begin
          s3_lane[lane].valid     <= s2_valid[lane] && s2_class[lane] != CLS_DONE;
          s3_lane[lane].entry     <= s2_op_entry[lane];
          s3_lane[lane].is_new    <= s2_new[lane];
          s3_lane[lane].waiter    <= is_waiter[lane] && !s2_evict[lane];
          s3_lane[lane].behind    <= is_waiter[lane] && s2_evict[lane];
          s3_lane[lane].ahead     <= tail_entry[lane];
          s3_lane[lane].ahead_gen <= tail_gen[lane];
          s3_lane[lane].target    <= s2_target[lane];
          s3_lane[lane].corrected <= s2_corrected[lane] && s2_target[lane] != TARGET_NONE
                                     && s2_target[lane] != TARGET_HOME;
          s3_lane[lane].second    <= 1'b0;
          s3_lane[lane].fwd_busy  <= (lane == 0) && fwd_busy;
          s3_lane[lane].fwd_entry <= fwd_entry;
          s4_lane[lane]           <= s3_lane[lane];
        end
        s3_commit_ok[lane] <= !is_waiter[lane] || s2_evict[lane];
        s3_target[lane]    <= s2_valid[lane] ? s2_target[lane] : TARGET_NONE;
      end
      match_valid <= s2_valid[1] && s2_class[1] == CLS_DONE;
      match_found <= |done_match;
      match_entry <= '0;
      for (int entry = TXN_DEPTH - 1; entry >= 0; entry--) begin
        if (done_match[entry]) begin
          match_entry <= 6'(entry);
        end
      end
    end
  end

  // Records and pass results follow the lane valid bits, so they need no reset
  always_ff @(posedge clk) begin
    if (!(s3_lane[0].valid && s3_lane[0].corrected && !s3_lane[0].second)) begin
      s3_record <= s2_record;
      s4_record <= s3_record;
    end
    s3_start <= s2_start;
    s4_start <= s3_start;
  end

  // S4: RESULT BACK TO THE TABLE
  entry_t       s5_record;
  start_t       s5_start;
  pass_t  [1:0] s5_pass;
  lane_t  [1:0] s5_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_lane <= '0;
    end else begin
      s5_lane <= s4_lane;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      pass_t      result;
      logic [67:0] word;
      word               = bank_result[s4_lane[lane].target[2:0]];
      result             = '0;
      result.is_home     = s4_lane[lane].target == TARGET_HOME;
      result.no_bank     = s4_lane[lane].target == TARGET_NONE;
      result.hit         = word[59];
      result.busy        = word[60];
      result.alloc       = word[61];
      result.victim      = word[62];
      result.full        = word[63];
      result.refused     = word[64];
      result.commit      = word[65];
      result.ecc_retry   = word[66];
      result.ecc_double  = word[67];
      result.way         = word[58:57];
      result.word        = word[56:0];
      result.home_hit    = home_result[11];
      result.home_value  = home_result[10:0];
      result.home_commit = home_result[12];
      result.fwd_busy    = s4_lane[lane].fwd_busy;
      result.fwd_entry   = s4_lane[lane].fwd_entry;
      s5_pass[lane]      <= result;
    end
    s5_record <= s4_record;
    s5_start  <= s4_start;
  end

  // S5: EDIT STEP
  logic [6:0]     snoop_count;
  logic [1:0]     s5_write;
  step_t [1:0]    s5_step;
  entry_t         lane1_record;
  pass_t          s5_pass_live;
  pass_t          s5_pass_lane1;

  always_comb begin
    lane1_record        = '0;
    lane1_record.valid  = 1'b1;
    lane1_record.gen    = s5_start.gen;
    lane1_record.cls    = s5_start.cls;
    lane1_record.at_home = s5_start.at_home;
    lane1_record.opcode = s5_start.opcode;
    lane1_record.src    = s5_start.src;
    lane1_record.txn    = s5_start.txn;
    lane1_record.phase  = s5_start.refused ? P_ERROR : P_NEW;
    lane1_record.status = s5_start.refused ? STATUS_REFUSED : STATUS_OK;
    for (int lane = 0; lane < 2; lane++) begin
      s5_write[lane] = s5_lane[lane].valid && !s5_lane[lane].waiter;
    end
    s5_pass_live = s5_pass[0];
    s5_pass_live.owner_live = 1'b0;
    s5_pass_live.evict_wait = 1'b0;
    for (int entry = 0; entry < TXN_DEPTH; entry++) begin
      if (s5_lane[0].behind && s5_lane[0].ahead == 6'(entry)) begin
        s5_pass_live.evict_wait = table_q[entry].valid && !table_q[entry].releasing
                               && table_q[entry].gen == s5_lane[0].ahead_gen
                               && !(table_q[entry].out_valid && !table_q[entry].out_fab
                                    && table_q[entry].out_after == AFTER_RELEASE);
      end
    end
    for (int entry = 0; entry < TXN_DEPTH; entry++) begin
      if (s5_pass[0].word[F_OWNER +: 6] == 6'(entry)) begin
        s5_pass_live.owner_live = table_q[entry].valid && !table_q[entry].releasing;
      end
    end
    s5_pass_live.owner_open   = 1'b0;
    s5_pass_live.owner_victim = 1'b0;
    s5_pass_live.owner_slot   = '0;
    for (int entry = 0; entry < TXN_DEPTH; entry++) begin
      if (s5_record.aux[5:0] == 6'(entry) && table_q[entry].valid && !table_q[entry].releasing
          && table_q[entry].gen == s5_record.aux[7:6]) begin
        s5_pass_live.owner_open   = table_q[entry].wait_snoop != 2'b00 || table_q[entry].snoop_todo != 2'b00
                                 || (table_q[entry].out_valid && table_q[entry].out_after == AFTER_WAIT_SNOOP)
                                 || (table_q[entry].mem_write && (table_q[entry].mem_pending || table_q[entry].wait_mem))
                                 || (table_q[entry].dirty && !table_q[entry].written
                                     && table_q[entry].cont != P_UNLINK);
        s5_pass_live.owner_victim = table_q[entry].dirty && table_q[entry].cont == P_UNLINK;
        s5_pass_live.owner_slot   = table_q[entry].slot;
      end
    end
    s5_pass_lane1 = s5_pass[1];
    s5_pass_lane1.owner_gen = '0;
    for (int entry = 0; entry < TXN_DEPTH; entry++) begin
      if (s5_pass[1].word[F_OWNER +: 6] == 6'(entry)) begin
        s5_pass_lane1.owner_gen = table_q[entry].gen;
      end
    end
    s5_step[0] = edit_step(s5_record, s5_pass_live, s5_lane[0].entry, node_id, mgmt_node, snoop_count < 7'd5,
                           snoop_count < 7'd6);
    s5_step[1] = edit_step(lane1_record, s5_pass_lane1, s5_lane[1].entry, node_id, mgmt_node, snoop_count < 7'd5,
                           snoop_count < 7'd6);
    for (int lane = 0; lane < 2; lane++) begin
      host_push[lane]       = s5_write[lane] && s5_step[lane].push_host;
      host_push_entry[lane] = s5_lane[lane].entry;
    end
  end

  // LANE 1 REPLY IN S5
  // A data-less reply that ends a first pass on lane 1 goes to the builder
  // in S5, so that the entry is free for the next request a cycle later.
  always_comb begin
    direct_valid  = s5_write[1] && s5_step[1].next.out_valid && s5_step[1].next.out_fab
                 && s5_step[1].next.out_after == AFTER_RELEASE && !s5_step[1].next.out_fields[31]
                 && !table_q[s5_lane[1].entry[INDEX_BITS-1:0]].no_reply;
    direct_vc     = s5_step[1].next.out_vc;
    direct_fields = s5_step[1].next.out_fields;
    direct_entry  = s5_lane[1].entry;
  end

  // NEIGHBOUR UPDATES IN FLIGHT
  // A neighbour update holds its forward entry from S2 to S5 only. The
  // dispatcher admits one while the pool holds nothing else, counting the
  // updates that will still be in the pipeline when it reaches S2.
  function automatic logic simple_forward(input start_t start);
    return start.cls == CLS_FWD && start.opcode == F_NEIGHBOUR && !start.refused;
  endfunction

  logic [1:0]           lane_simple;      // S2 and S3 of lane 1
  logic                 s5_simple;
  logic                 pool_clean;
  logic [TXN_DEPTH-1:0] pipe_simple;

  always_comb begin
    lane_simple[0] = s2_new[1] && s2_class[1] == CLS_FWD && s2_opcode[1] == F_NEIGHBOUR && !s2_refused[1]
                  && !s2_overflow;
    lane_simple[1] = s3_lane[1].valid && s3_lane[1].is_new && simple_forward(s3_start)
                  && 32'(s3_lane[1].entry) >= FWD_BASE;
    s5_simple      = s5_lane[1].valid && s5_lane[1].is_new && simple_forward(s5_start)
                  && 32'(s5_lane[1].entry) >= FWD_BASE;
    for (int entry = 0; entry < TXN_DEPTH; entry++) begin
      s5_simple_vector[entry] = s5_simple && s5_lane[1].entry == 6'(entry);
      pipe_simple[entry] = (s3_lane[1].valid && s3_lane[1].is_new && simple_forward(s3_start)
                            && s3_lane[1].entry == 6'(entry))
                        || (s4_lane[1].valid && s4_lane[1].is_new && simple_forward(s4_start)
                            && s4_lane[1].entry == 6'(entry))
                        || s5_simple_vector[entry];
    end
    pool_clean = !(s2_new[1] && s2_class[1] == CLS_FWD && !lane_simple[0]);
    for (int entry = 0; entry < TXN_DEPTH; entry++) begin
      if (entry >= FWD_BASE) begin
        pool_clean = pool_clean && (free_vector[entry] || pipe_simple[entry]);
      end else begin
        pool_clean = pool_clean && !(table_q[entry].valid && table_q[entry].cls == CLS_FWD);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_spec_ok   <= 1'b0;
      fwd_spec_busy <= '0;
    end else begin
      fwd_spec_ok   <= pool_clean;
      fwd_spec_busy <= {1'b0, lane_simple[0]} + {1'b0, lane_simple[1]};
    end
  end

  // SNOOPS OUTSTANDING
  logic [6:0] snoop_sum;

  always_comb begin
    snoop_sum = '0;
    for (int entry = 0; entry < TXN_DEPTH; entry++) begin
      snoop_sum = snoop_sum + {5'd0, table_q[entry].wait_snoop[0]} + {5'd0, table_q[entry].wait_snoop[1]}
                + {6'd0, table_q[entry].out_valid && table_q[entry].out_after == AFTER_WAIT_SNOOP};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_count <= '0;
    end else begin
      snoop_count <= snoop_sum;
    end
  end

  // TIMEOUT EPOCHS
  // An entry times out on the second epoch boundary that it sees while it
  // waits, so after between one and two timeout periods.
  logic [5:0]  tick_count;
  logic [15:0] epoch_count;
  logic        epoch_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count  <= '0;
      epoch_count <= '0;
      epoch_pulse <= 1'b0;
    end else begin
      tick_count  <= tick_count + 6'd1;
      epoch_pulse <= 1'b0;
      if (tick_count == 6'd63) begin
        if (edit_timeout != 16'd0 && epoch_count + 16'd1 >= edit_timeout) begin
          epoch_count <= '0;
          epoch_pulse <= 1'b1;
        end else begin
          epoch_count <= epoch_count + 16'd1;
        end
      end
    end
  end

  // REPLAY CANDIDATE
  // One candidate, on lane 0. An entry is picked in one cycle and its record
  // read in the next. The candidate keeps its record through the S2 cycle of
  // its pass, which then starts the lane's copy of the record.
  logic [TXN_DEPTH-1:0] replay_vector;
  logic                 cand_valid;
  logic                 cand_issued;
  logic [5:0]           cand_entry;
  logic                 cand_load;
  logic                 cand_pick_any;
  logic [5:0]           cand_pick;
  logic [5:0]           cand_pointer;
  logic                 picked_valid;
  logic [5:0]           picked_entry;
  logic                 picked_move;
  entry_t               pick_record;
  replay_op_t           cand_op;

  assign picked_move = picked_valid && (!cand_valid || cand_issued);

  always_comb begin
    for (int entry = 0; entry < TXN_DEPTH; entry++) begin
      replay_vector[entry] = table_q[entry].valid && table_q[entry].replay && !table_q[entry].releasing;
    end
    {cand_pick_any, cand_pick} = round_robin(replay_vector, cand_pointer);
    cand_load   = (!picked_valid || picked_move) && cand_pick_any;
    pick_record = table_q[picked_entry[INDEX_BITS-1:0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_valid <= 1'b0;
      picked_entry <= '0;
      cand_pointer <= '0;
      cand_valid   <= 1'b0;
      cand_issued  <= 1'b0;
      cand_entry   <= '0;
    end else begin
      if (cand_load) begin
        picked_valid <= 1'b1;
        picked_entry <= cand_pick;
        cand_pointer <= cand_pick + 6'd1;
      end else if (picked_move) begin
        picked_valid <= 1'b0;
      end
      if (rep_taken) begin
        cand_issued <= 1'b1;
      end
      if (picked_move) begin
        cand_valid  <= 1'b1;
        cand_issued <= 1'b0;
        cand_entry  <= picked_entry;
      end else if (cand_issued) begin
        cand_valid  <= 1'b0;
        cand_issued <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (picked_move) begin
      cand_record <= pick_record;
      cand_op     <= replay_op(pick_record, node_id);
    end
  end

  assign rep_valid     = cand_valid && !cand_issued;
  assign rep_entry     = cand_entry;
  assign rep_line      = cand_op.line;
  assign rep_target    = cand_op.target;
  assign rep_kind      = cand_op.kind;
  assign rep_corrected = cand_op.corrected;
  assign rep_way       = cand_op.way;
  assign rep_snooped   = cand_op.snooped;
  assign rep_socket    = cand_op.socket;
  assign rep_opcode    = cand_op.opcode;
  assign rep_ptr       = cand_op.ptr;
  assign rep_last      = cand_op.last;
  assign rep_state     = cand_op.state;
  assign rep_value     = cand_op.value;

  // MEMORY JOB PICK
  logic [TXN_DEPTH-1:0] mem_vector;
  logic                 mem_any;
  logic [5:0]           mem_pick;
  logic [5:0]           mem_pointer;
  entry_t               mem_record;

  always_comb begin
    for (int entry = 0; entry < TXN_DEPTH; entry++) begin
      mem_vector[entry] = table_q[entry].valid && table_q[entry].mem_pending;
    end
    {mem_any, mem_pick} = round_robin(mem_vector, mem_pointer);
    mem_record = table_q[mem_pick[INDEX_BITS-1:0]];
  end

  assign job_valid = mem_any;
  assign job_entry = {mem_record.gen, mem_pick};
  assign job_write = mem_record.mem_write;
  assign job_kind  = mem_record.mem_kind;
  assign job_line  = mem_record.line;
  assign job_way   = mem_record.way;
  assign job_slot  = mem_record.slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_pointer <= '0;
    end else if (job_valid && job_ready) begin
      mem_pointer <= mem_pick + 6'd1;
    end
  end

  // RELEASE AND WAKE VECTORS
  logic [TXN_DEPTH-1:0] releasing_vector;
  logic [TXN_DEPTH-1:0] way_done_q;

  always_comb begin
    for (int entry = 0; entry < TXN_DEPTH; entry++) begin
      releasing_vector[entry] = table_q[entry].releasing;
    end
  end

  // An entry that goes to wait in S5 chose its owner up to four cycles
  // earlier. If that owner was released meanwhile, its wake pulse has passed,
  // so the entry replays instead of waiting.
  logic [3:0][TXN_DEPTH-1:0] release_history;
  logic [TXN_DEPTH-1:0]      released_lately;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_history <= '0;
    end else begin
      release_history <= {release_history[2:0], releasing_vector};
    end
  end

  assign released_lately = releasing_vector | release_history[0] | release_history[1]
                         | release_history[2] | release_history[3];

  always_comb begin
    slot_release = '0;
    for (int entry = 0; entry < TXN_DEPTH; entry++) begin
      // A forward that sent an eviction's data from its slot does not free it
      if (entry < FWD_BASE && table_q[entry].releasing && table_q[entry].slot_valid
          && 32'(table_q[entry].slot) < GENERAL_SLOTS) begin
        slot_release[table_q[entry].slot] = 1'b1;
      end
    end
  end

  // A request that left a window in the cycle of its link's reset pulse
  // reaches S2 one cycle after it, so its entry is marked there.
  logic host_reset_late;
  logic fab_reset_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_reset_late <= 1'b0;
      fab_reset_late  <= 1'b0;
    end else begin
      host_reset_late <= host_link_reset;
      fab_reset_late  <= fab_link_reset;
    end
  end

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    way_done_q <= '0;
    for (int entry = 0; entry < TXN_DEPTH; entry++) begin
      entry_t r;
      r = table_q[entry];

      // Second step of a release: free the entry and wake its waiters
      if (r.releasing) begin
        r.valid      = 1'b0;
        r.releasing  = 1'b0;
        r.gen        = r.gen + 2'd1;
        r.has_waiter = 1'b0;
        r.out_valid  = 1'b0;
        r.replay     = 1'b0;
      end

      // Picked as the replay candidate
      if (cand_load && cand_pick == 6'(entry)) begin
        r.replay = 1'b0;
      end

      // Waiters whose owner has gone, or whose way was given back
      if (r.valid && r.waiting && (releasing_vector[r.wait_on[INDEX_BITS-1:0]]
                                   || (r.wait_way && way_done_q[r.wait_on[INDEX_BITS-1:0]]))) begin
        r.waiting  = 1'b0;
        r.wait_way = 1'b0;
        r.replay   = 1'b1;
      end

      // S2 allocation
      for (int lane = 0; lane < 2; lane++) begin
        if (s2_new[lane] && alloc_entry[lane] == 6'(entry)) begin
          r            = '0;
          r.valid      = 1'b1;
          r.gen        = table_q[entry].gen + {1'b0, table_q[entry].releasing};
          r.cls        = s2_class[lane];
          r.in_chain   = s2_member[lane];
          r.at_home    = s2_target[lane] == TARGET_HOME;
          r.opcode     = (s2_class[lane] == CLS_REQ) ? {2'b11, s2_opcode[lane][2:0]} : s2_opcode[lane];
          r.line       = s2_line[lane];
          r.socket     = s2_socket[lane];
          r.src        = s2_src[lane];
          r.txn        = s2_txn[lane];
          r.phase      = s2_refused[lane] ? P_ERROR : P_NEW;
          r.status     = s2_refused[lane] ? STATUS_REFUSED : STATUS_OK;
          r.no_reply   = (s2_class[lane] == CLS_HOST) ? host_reset_late : fab_reset_late;
          r.waiting    = is_waiter[lane] && !s2_evict[lane];
          r.wait_on    = tail_entry[lane];
          if (s2_need_slot[lane]) begin
            r.slot       = alloc_slot[lane];
            r.slot_valid = 1'b1;
          end else if (entry >= FWD_BASE && entry < FWD_BASE + FWD_SLOTS) begin
            r.slot       = 5'(GENERAL_SLOTS + entry - FWD_BASE);
            r.slot_valid = 1'b1;
          end
          r.wait_data  = 1'b0;
        end
        if (is_waiter[lane] && !s2_evict[lane] && tail_entry[lane] == 6'(entry)) begin
          r.has_waiter = 1'b1;
        end
      end

      // S5 step of lane 0: the whole record
      if (s5_write[0] && s5_lane[0].entry == 6'(entry)) begin
        entry_t n;
        n            = s5_step[0].next;
        n.has_waiter = r.has_waiter;
        n.no_reply   = r.no_reply;
        n.timed_out  = n.timed_out || (r.timed_out && !s5_record.timed_out);
        // H_WB data can land while the entry is in the pipeline
        if (r.data_ok && !s5_record.data_ok) begin
          n.data_ok = 1'b1;
          if (n.wait_data) begin
            n.wait_data = 1'b0;
            n.replay    = 1'b1;
          end
        end
        n.gen        = r.gen;
        n.timer      = '0;
        n.releasing  = s5_step[0].release_now;
        if (n.waiting && released_lately[n.wait_on[INDEX_BITS-1:0]]) begin
          n.waiting  = 1'b0;
          n.wait_way = 1'b0;
          n.replay   = 1'b1;
        end
        r            = n;
        if (s5_step[0].way_done) begin
          way_done_q[entry] <= 1'b1;
        end
      end

      // S5 step of lane 1: a first pass changes only these fields
      if (s5_write[1] && s5_lane[1].entry == 6'(entry)) begin
        entry_t n;
        n              = s5_step[1].next;
        r.phase        = n.phase;
        r.cont         = n.cont;
        r.way          = n.way;
        r.vstate       = n.vstate;
        r.pa           = n.pa;
        r.pa_null      = n.pa_null;
        r.snoop_todo   = n.snoop_todo;
        r.snooped      = n.snooped;
        r.aux[10:0]    = n.aux[10:0];
        r.mem_pending  = n.mem_pending;
        r.mem_write    = n.mem_write;
        r.mem_kind     = n.mem_kind;
        r.out_valid    = n.out_valid;
        r.out_fab      = n.out_fab;
        r.out_vc       = n.out_vc;
        r.out_fields   = n.out_fields;
        r.out_reply    = n.out_reply;
        r.out_after    = n.out_after;
        r.status       = n.status;
        r.corrected    = n.corrected;
        r.replay       = r.replay || n.replay;
        r.releasing    = s5_step[1].release_now;
        if (direct_sent) begin
          r.out_valid = 1'b0;
          r.releasing = 1'b1;
        end
      end

      // Memory events
      if (job_valid && job_ready && mem_pick == 6'(entry)) begin
        r.mem_pending = 1'b0;
        r.wait_mem    = 1'b1;
      end
      if (job_valid && job_ready && mem_pick == 6'(entry)) begin
        r.timer = '0;
      end
      if (r.wait_mem && ((job_done_valid && job_done_entry == {r.gen, 6'(entry)})
                         || (read_done_valid && r.slot_valid && r.slot == read_done_slot)
                         || (dir_valid && r.slot_valid && r.slot == dir_slot))) begin
        r.wait_mem = 1'b0;
        r.phase    = r.cont;
        r.replay   = 1'b1;
        if (r.mem_kind == 2'd0 || r.mem_kind == 2'd1) begin
          r.data_ok = r.data_ok || !r.mem_write;
        end
        if (dir_valid && r.slot == dir_slot) begin
          r.aux[10:0] = dir_value;
        end
      end

      // Response events
      // A response looked up a cycle before an entry timed out is dropped here
      if (fab_event_valid && fab_event_entry == 6'(entry) && r.valid && r.wait_fab) begin
        r.rsp_opcode = fab_event_opcode;
        r.rsp_ptr    = fab_event_ptr;
        r.rsp_last   = fab_event_last;
        r.rsp_state  = fab_event_state;
        r.rsp_status = fab_event_status;
        r.rsp_data   = fab_event_data;
        r.data_ok    = r.data_ok || fab_event_data;
        r.wait_fab   = 1'b0;
        r.timer      = '0;
        r.replay     = 1'b1;
      end
      if (snoop_event_valid && snoop_event_entry == 6'(entry) && r.valid && r.wait_snoop != 2'b00) begin
        r.wait_snoop[snoop_event_socket] = 1'b0;
        r.dirty      = r.dirty || snoop_event_dirty;
        r.data_ok    = r.data_ok || snoop_event_dirty;
        r.timer      = '0;
        if (r.wait_snoop == 2'b00 && !r.out_valid) begin
          r.replay = 1'b1;
        end
      end
      if (wb_done_valid && wb_done_entry == 6'(entry) && r.valid) begin
        r.data_ok = !wb_done_abort;
        if (wb_done_abort) begin
          r.timed_out = 1'b1;
        end
        if (r.wait_data || wb_done_abort) begin
          r.wait_data = 1'b0;
          r.replay    = 1'b1;
        end
      end

      // Message taken by the builder
      if ((host_sent_valid && host_sent_entry == 6'(entry)) || (fab_sent_valid && fab_sent_entry == 6'(entry))) begin
        r.out_valid = 1'b0;
        case (r.out_after)
          AFTER_WAIT_FAB:   r.wait_fab = 1'b1;
          AFTER_WAIT_SNOOP: begin
            // The last bit of a snoop asks for both sockets
            if (r.out_fields[9]) begin
              r.wait_snoop = 2'b11;
            end else begin
              r.wait_snoop[r.out_fields[22]] = 1'b1;
            end
          end
          AFTER_RELEASE:    r.releasing = 1'b1;
          default:          r.replay = 1'b1;
        endcase
        r.timer = '0;
      end

      // Link resets
      if (host_link_reset && r.valid) begin
        if (r.cls == CLS_HOST) begin
          r.no_reply = 1'b1;
        end
        if (r.wait_snoop != 2'b00 || r.wait_data) begin
          r.wait_snoop = 2'b00;
          r.wait_data  = 1'b0;
          r.timed_out  = 1'b1;
          r.replay     = 1'b1;
        end
      end
      if (fab_link_reset && r.valid) begin
        if (r.cls != CLS_HOST) begin
          r.no_reply = 1'b1;
        end
        if (r.wait_fab) begin
          r.wait_fab  = 1'b0;
          r.timed_out = 1'b1;
          r.replay    = 1'b1;
        end
      end

      // Timeouts of edits waiting for a message or for memory
      if (r.valid && (r.wait_fab || r.wait_snoop != 2'b00 || r.wait_mem)) begin
        if (epoch_pulse) begin
          if (r.timer == 2'd1) begin
            r.wait_fab    = 1'b0;
            r.wait_snoop  = 2'b00;
            r.wait_mem    = 1'b0;
            r.mem_pending = 1'b0;
            r.timed_out   = 1'b1;
            r.replay      = 1'b1;
          end else begin
            r.timer = r.timer + 2'd1;
          end
        end
      end else begin
        r.timer = '0;
      end

      table_q[entry] <= r;
    end

    // Only the state bits are reset; the rest is written when an entry is taken
    if (!rst_n) begin
      for (int entry = 0; entry < TXN_DEPTH; entry++) begin
        table_q[entry].valid       <= 1'b0;
        table_q[entry].releasing   <= 1'b0;
        table_q[entry].gen         <= '0;
        table_q[entry].in_chain    <= 1'b0;
        table_q[entry].waiting     <= 1'b0;
        table_q[entry].wait_way    <= 1'b0;
        table_q[entry].has_waiter  <= 1'b0;
        table_q[entry].way_held    <= 1'b0;
        table_q[entry].slot_valid  <= 1'b0;
        table_q[entry].wait_fab    <= 1'b0;
        table_q[entry].wait_snoop  <= '0;
        table_q[entry].wait_mem    <= 1'b0;
        table_q[entry].wait_data   <= 1'b0;
        table_q[entry].replay      <= 1'b0;
        table_q[entry].mem_pending <= 1'b0;
        table_q[entry].out_valid   <= 1'b0;
        table_q[entry].timer       <= '0;
        table_q[entry].timed_out   <= 1'b0;
        table_q[entry].no_reply    <= 1'b0;
      end
      way_done_q <= '0;
    end
  end

  // A request that met no wait and no busy way is decided in its S5 cycle,
  // four cycles after it left the dispatcher
  logic [2:0] decide_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_history <= '0;
    end else begin
      decide_history <= {decide_history[1:0], s2_new[0] && !is_waiter[0] && !s2_corrected[0]};
    end
  end

  // The checks start only after four cycles of asserted reset, because the
  // synchronized reset can read high at the start before it has settled.
  // The count has no reset and wraps from its top values, so every start value
  // reaches four during the reset.
  logic [2:0] reset_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_cycles == 3'd4) begin
      assert (!decide_history[2] || (s5_lane[0].valid && s5_lane[0].is_new));
      assert (!s2_new[1] || free_vector[alloc_entry[1][INDEX_BITS-1:0]]);
      assert (!s2_new[0] || free_vector[alloc_entry[0][INDEX_BITS-1:0]]);
      assert (!reply_taken || (host_sent_entry < 6'(FWD_BASE) && !free_vector[host_sent_entry[INDEX_BITS-1:0]]));
    end
  end

endmodule
