// Tag bank: 256 sets of four 64-bit ways with SEC-DED, way compare, pointer update and a two-entry write-back buffer.
module kdir_tag_bank
  import kdir_pkg::*;
#(
  parameter logic [2:0] BANK_INDEX = 3'd0,
  parameter int         BUFFER_DEPTH = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 sweep_valid,
  input  logic [7:0]           sweep_set,
  input  logic                 bank_enable,

  // ECC INJECTION
  input  logic                 inject_arm,
  input  logic [2:0]           inject_bank,
  input  logic                 inject_double,
  input  logic [5:0]           inject_bit,
  output logic                 inject_done,

  // OPERATION, APPLIED AT THE END OF S2
  input  logic                 op_valid,
  input  logic [3:0]           op_kind,
  input  logic                 op_corrected,    // two-cycle lookup on corrected words
  input  logic [4:0]           op_opcode,
  input  logic [7:0]           op_set,
  input  logic [TAG_BITS-1:0]  op_tag,
  input  logic [1:0]           op_way,
  input  logic [5:0]           op_entry,
  input  logic                 op_socket,
  input  logic [1:0]           op_snooped,      // sockets already snoop-invalidated
  input  logic [5:0]           op_ptr,
  input  logic                 op_last,
  input  logic [1:0]           op_state,

  // VERDICT, DURING S3
  input  logic                 commit_ok,

  // RESULT, REGISTERED AT THE END OF S3
  output logic                 res_hit,
  output logic                 res_busy,        // line held by another entry's edit
  output logic                 res_alloc,       // free way reserved for the line
  output logic                 res_victim,      // valid way marked busy for eviction
  output logic                 res_full,        // every way busy
  output logic                 res_refused,     // bank disabled for new lines
  output logic                 res_commit,
  output logic                 res_ecc_retry,
  output logic                 res_ecc_double,
  output logic [1:0]           res_way,
  output logic [56:0]          res_word,        // entry of res_way before the update
  output logic [2:0]           occupancy,
  output logic                 drainable        // a buffered write can leave in a cycle without lookup
);

  // OPERATIONS
  localparam logic [3:0] TOP_NEW      = 4'd0;
  localparam logic [3:0] TOP_READ     = 4'd1;
  localparam logic [3:0] TOP_READ_WAY = 4'd2;
  localparam logic [3:0] TOP_INSTALL  = 4'd3;
  localparam logic [3:0] TOP_RESERVE  = 4'd4;
  localparam logic [3:0] TOP_FINAL    = 4'd5;
  localparam logic [3:0] TOP_UNBUSY   = 4'd6;

  // ENTRY FIELDS
  localparam int F_TAG      = 0;
  localparam int F_STATE    = 29;
  localparam int F_FWD      = 31;
  localparam int F_FWD_NULL = 37;
  localparam int F_BWD      = 38;
  localparam int F_BWD_NULL = 44;
  localparam int F_BITS     = 45;
  localparam int F_BUSY     = 47;
  localparam int F_POISON   = 48;
  localparam int F_AGE      = 49;
  localparam int F_OWNER    = 51;

  // S3 OPERATION REGISTER
  logic                 s3_valid;
  logic [3:0]           s3_kind;
  logic                 s3_corrected;
  logic [4:0]           s3_opcode;
  logic [7:0]           s3_set;
  logic [TAG_BITS-1:0]  s3_tag;
  logic [1:0]           s3_way;
  logic [5:0]           s3_entry;
  logic                 s3_socket;
  logic [1:0]           s3_snooped;
  logic [5:0]           s3_ptr;
  logic                 s3_last;
  logic [1:0]           s3_state;
  logic                 s3_enable;

  // Second cycle of a corrected lookup
  logic                 fix_valid;
  logic [56:0]          fix_word [4];
  logic                 fix_double [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid     <= 1'b0;
      s3_kind      <= TOP_NEW;
      s3_corrected <= 1'b0;
      s3_opcode    <= '0;
      s3_set       <= '0;
      s3_tag       <= '0;
      s3_way       <= '0;
      s3_entry     <= '0;
      s3_socket    <= 1'b0;
      s3_snooped   <= '0;
      s3_ptr       <= '0;
      s3_last      <= 1'b0;
      s3_state     <= '0;
      s3_enable    <= 1'b0;
    end else if (op_valid) begin
      s3_valid     <= 1'b1;
      s3_kind      <= op_kind;
      s3_corrected <= op_corrected;
      s3_opcode    <= op_opcode;
      s3_set       <= op_set;
      s3_tag       <= op_tag;
      s3_way       <= op_way;
      s3_entry     <= op_entry;
      s3_socket    <= op_socket;
      s3_snooped   <= op_snooped;
      s3_ptr       <= op_ptr;
      s3_last      <= op_last;
      s3_state     <= op_state;
      s3_enable    <= bank_enable;
    end else if (!(s3_valid && s3_corrected && !fix_valid)) begin
      s3_valid     <= 1'b0;
    end
  end

  // WRITE-BACK BUFFER (one entry per macro word)
  // A set and macro has at most one entry, because a later commit merges
  // into it, so the entries drain in any order. A commit is registered at
  // the end of S3 and enters the buffer one cycle later.
  localparam int ENTRY_BITS = (BUFFER_DEPTH > 2) ? 2 : 1;

  logic          buf_valid [BUFFER_DEPTH];
  logic [7:0]    buf_set   [BUFFER_DEPTH];
  logic          buf_half  [BUFFER_DEPTH];
  logic          buf_way   [BUFFER_DEPTH];     // way within the pair that was last updated
  logic [56:0]   buf_data  [BUFFER_DEPTH][2];
  logic          buf_any;
  logic          drain;
  logic [ENTRY_BITS-1:0] drain_entry;

  logic          held_valid;                   // registered commit
  logic          held_squash;                  // dropped: its lookup found an ECC error
  logic [7:0]    held_set;
  logic          held_half;
  logic          held_way;
  logic [56:0]   held_pair [2];

  always_comb begin
    buf_any     = 1'b0;
    drain_entry = '0;
    for (int entry = BUFFER_DEPTH - 1; entry >= 0; entry--) begin
      if (buf_valid[entry]) begin
        buf_any     = 1'b1;
        drain_entry = ENTRY_BITS'(entry);
      end
    end
  end

  assign drain = !op_valid && !sweep_valid && buf_any;

  // Place of the registered commit in the buffer
  logic                  merge;
  logic [ENTRY_BITS-1:0] merge_entry;
  logic [ENTRY_BITS-1:0] free_entry;
  logic [ENTRY_BITS-1:0] held_entry;
  logic [2:0]            buf_count;

  always_comb begin
    merge       = 1'b0;
    merge_entry = '0;
    buf_count   = '0;
    for (int entry = BUFFER_DEPTH - 1; entry >= 0; entry--) begin
      if (buf_valid[entry] && buf_set[entry] == held_set && buf_half[entry] == held_half) begin
        merge       = 1'b1;
        merge_entry = ENTRY_BITS'(entry);
      end
      buf_count = buf_count + {2'b0, buf_valid[entry]};
    end
    // A full buffer that drains in this cycle gives the drained entry
    free_entry = drain_entry;
    for (int entry = BUFFER_DEPTH - 1; entry >= 0; entry--) begin
      if (!buf_valid[entry]) begin
        free_entry = ENTRY_BITS'(entry);
      end
    end
    held_entry = merge ? merge_entry : free_entry;
  end

  // Bypass selects for the operation entering S3, from the buffer as it
  // will stand then. The commit of the lookup just ahead is still in the
  // commit register and is compared in S3.
  logic [3:0][BUFFER_DEPTH-1:0] bypass_next;
  logic [3:0][BUFFER_DEPTH-1:0] bypass_sel;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
        if (held_valid && !held_squash && held_entry == ENTRY_BITS'(entry)) begin
          bypass_next[way][entry] = held_set == op_set && held_half == way[1];
        end else begin
          bypass_next[way][entry] = buf_valid[entry] && !(drain && drain_entry == ENTRY_BITS'(entry))
                                 && buf_set[entry] == op_set && buf_half[entry] == way[1];
        end
      end
    end
  end

  // The lookup in S3 now commits at the end of this cycle, so whether the
  // next lookup has the same set is registered here and its half is known
  // from the commit register then
  logic held_same_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_sel    <= '0;
      held_same_set <= 1'b0;
    end else if (op_valid) begin
      bypass_sel    <= bypass_next;
      held_same_set <= s3_set == op_set;
    end
  end

  // DRAIN ENCODE AND INJECTION
  logic [63:0]   drain_code [2];
  logic [63:0]   inject_mask;
  logic          inject_hit;

  for (genvar way = 0; way < 2; way++) begin : g_encode
    kdir_ecc_enc u_enc (
      .data (buf_data[drain_entry][way]),
      .code (drain_code[way])
    );
  end

  assign inject_hit  = drain && inject_arm && inject_bank == BANK_INDEX;
  assign inject_mask = (64'd1 << inject_bit) | (inject_double ? (64'd1 << 6'(inject_bit + 6'd1)) : 64'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_done <= 1'b0;
    end else begin
      inject_done <= inject_hit;
    end
  end

  // MACROS: ways 0-1 in the first, 2-3 in the second
  logic [127:0]  ram_rdata [2];
  logic [127:0]  ram_wdata [2];
  logic          ram_we    [2];
  logic [7:0]    ram_addr;
  logic [63:0]   drain_way0;
  logic [63:0]   drain_way1;

  assign ram_addr   = sweep_valid ? sweep_set : (op_valid ? op_set : buf_set[drain_entry]);
  assign drain_way0 = drain_code[0] ^ ((inject_hit && !buf_way[drain_entry]) ? inject_mask : 64'd0);
  assign drain_way1 = drain_code[1] ^ ((inject_hit && buf_way[drain_entry]) ? inject_mask : 64'd0);

  for (genvar half = 0; half < 2; half++) begin : g_ram
    assign ram_we[half]    = sweep_valid || (drain && buf_half[drain_entry] == half[0]);
    assign ram_wdata[half] = sweep_valid ? 128'd0 : {drain_way1, drain_way0};

    kdir_sram_256x128 u_ram (
      .clk   (clk),
      .ce    (op_valid || ram_we[half]),
      .we    (ram_we[half]),
      .addr  (ram_addr),
      .wdata (ram_wdata[half]),
      .rdata (ram_rdata[half])
    );
  end

  // BYPASS AND SYNDROME
  logic [63:0]   raw_code [4];
  logic [56:0]   raw_word [4];
  logic          raw_bypassed [4];
  logic [56:0]   corrected [4];
  logic          err_single [4];
  logic          err_double [4];
  logic [56:0]   word [4];

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      raw_code[way]     = ram_rdata[way / 2][64 * (way % 2) +: 64];
      raw_word[way]     = raw_code[way][56:0];
      raw_bypassed[way] = 1'b0;
      for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
        if (bypass_sel[way][entry]) begin
          raw_word[way]     = buf_data[entry][way % 2];
          raw_bypassed[way] = 1'b1;
        end
      end
      if (held_valid && !held_squash && held_same_set && held_half == way[1]) begin
        raw_word[way]     = held_pair[way % 2];
        raw_bypassed[way] = 1'b1;
      end
    end
  end

  for (genvar way = 0; way < 4; way++) begin : g_decode
    kdir_ecc_dec u_dec (
      .code       (raw_code[way]),
      .data       (corrected[way]),
      .err_single (err_single[way]),
      .err_double (err_double[way])
    );
  end

  // The compare runs on raw bits, in parallel with the syndrome. A lookup
  // that finds an error in a way read from the macro commits nothing: its
  // registered commit is dropped in the next cycle, and it is replayed as a
  // corrected lookup. That lookup registers all four corrected ways, then
  // compares and updates from them with the bank closed, and its commit
  // scrubs the macro word or poisons a way with a double error.
  logic          raw_error;
  logic          raw_error_half;
  logic          fix_error;
  logic          fix_error_half;
  logic          fix_any_double;
  logic [1:0]    double_way;

  always_comb begin
    raw_error      = 1'b0;
    raw_error_half = 1'b0;
    for (int way = 3; way >= 0; way--) begin
      if (!raw_bypassed[way] && (err_single[way] || err_double[way])) begin
        raw_error      = 1'b1;
        raw_error_half = way[1];
      end
    end
    fix_any_double = 1'b0;
    double_way     = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (fix_double[way]) begin
        fix_any_double = 1'b1;
        double_way     = 2'(way);
      end
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      word[way] = fix_valid ? fix_word[way] : raw_word[way];
    end
  end

  // Register the corrected ways for the second cycle
  logic start_fix;

  assign start_fix = s3_valid && s3_corrected && !fix_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_valid      <= 1'b0;
      fix_word       <= '{default: '0};
      fix_double     <= '{default: 1'b0};
      fix_error      <= 1'b0;
      fix_error_half <= 1'b0;
    end else begin
      fix_valid      <= start_fix;
      fix_error      <= raw_error;
      fix_error_half <= raw_error_half;
      for (int way = 0; way < 4; way++) begin
        fix_word[way]   <= raw_bypassed[way] ? raw_word[way] : corrected[way];
        fix_double[way] <= !raw_bypassed[way] && err_double[way];
      end
    end
  end

  // COMPARE
  logic [3:0]    tag_equal;
  logic [3:0]    present;
  logic [3:0]    reserved;
  logic          hit;
  logic [1:0]    hit_way;
  logic          reserved_any;
  logic [1:0]    reserved_way;

  always_comb begin
    hit          = 1'b0;
    hit_way      = 2'd0;
    reserved_any = 1'b0;
    reserved_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      tag_equal[way] = word[way][F_TAG +: TAG_BITS] == s3_tag && !word[way][F_POISON];
      present[way]   = tag_equal[way] && word[way][F_STATE +: 2] != ST_I;
      reserved[way]  = tag_equal[way] && word[way][F_STATE +: 2] == ST_I && word[way][F_BUSY];
      if (present[way]) begin
        hit     = 1'b1;
        hit_way = 2'(way);
      end
      if (reserved[way]) begin
        reserved_any = 1'b1;
        reserved_way = 2'(way);
      end
    end
  end

  // REPLACEMENT
  logic [1:0]    epoch;
  logic [5:0]    epoch_count;
  logic          free_any;
  logic [1:0]    free_way;
  logic          victim_any;
  logic [1:0]    victim_way;
  logic [1:0]    victim_age;
  logic [1:0]    way_age [4];

  always_comb begin
    free_any   = 1'b0;
    free_way   = 2'd0;
    victim_any = 1'b0;
    victim_way = 2'd0;
    victim_age = 2'd0;
    for (int way = 0; way < 4; way++) begin
      way_age[way] = 2'(epoch - word[way][F_AGE +: 2]);
    end
    for (int way = 3; way >= 0; way--) begin
      if (!word[way][F_BUSY] && word[way][F_STATE +: 2] == ST_I) begin
        free_any = 1'b1;
        free_way = 2'(way);
      end
    end
    for (int way = 0; way < 4; way++) begin
      if (!word[way][F_BUSY] && (!victim_any || way_age[way] > victim_age)) begin
        victim_any = 1'b1;
        victim_way = 2'(way);
        victim_age = way_age[way];
      end
    end
  end

  // UPDATE
  logic          s3_run;
  logic          wants_way;
  logic          commit;
  logic [1:0]    commit_way;
  logic [56:0]   commit_word;
  logic [56:0]   hit_word;
  logic [56:0]   fresh_word;
  logic [1:0]    own_bit;
  logic [1:0]    other_bit;
  logic          line_busy;
  logic          out_hit;
  logic          out_busy;
  logic          out_alloc;
  logic          out_victim;
  logic          out_full;
  logic          out_refused;
  logic [1:0]    out_way;

  assign s3_run    = s3_valid && (!s3_corrected || fix_valid);
  assign hit_word  = word[hit_way];
  assign own_bit   = s3_socket ? 2'b10 : 2'b01;
  assign other_bit = s3_socket ? 2'b01 : 2'b10;

  // A line is held by another edit when its way is busy with another owner,
  // or reserved for it by another miss. The owner is compared on every way
  // in parallel with the tag compare.
  logic [3:0] held_by_other;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      held_by_other[way] = word[way][F_BUSY] && word[way][F_OWNER +: 6] != s3_entry;
    end
    line_busy = 1'b0;
    for (int way = 0; way < 4; way++) begin
      if ((present[way] || (!hit && reserved[way])) && held_by_other[way]) begin
        line_busy = 1'b1;
      end
    end
  end

  always_comb begin
    wants_way = 1'b0;
    if (s3_kind == TOP_NEW) begin
      wants_way = (s3_opcode == H_RD_SHARED) || (s3_opcode == H_RD_OWN) || (s3_opcode == H_UPGRADE);
    end
  end

  always_comb begin
    fresh_word                     = '0;
    fresh_word[F_TAG +: TAG_BITS]  = s3_tag;
    fresh_word[F_FWD_NULL]         = 1'b1;
    fresh_word[F_BWD_NULL]         = 1'b1;
    fresh_word[F_AGE +: 2]         = epoch;
    fresh_word[F_OWNER +: 6]       = s3_entry;
  end

  always_comb begin
    commit      = 1'b0;
    commit_way  = hit_way;
    commit_word = hit_word;
    out_hit     = hit;
    out_busy    = 1'b0;
    out_alloc   = 1'b0;
    out_victim  = 1'b0;
    out_full    = 1'b0;
    out_refused = 1'b0;
    out_way     = hit ? hit_way : reserved_way;

    case (s3_kind)
      TOP_NEW: begin
        if (s3_opcode == F_NEIGHBOUR || s3_opcode == F_INSERT || s3_opcode == F_PURGE || s3_opcode == F_RECALL) begin
          // Forwards act at once, also on a busy way
          commit = hit;
          case (s3_opcode)
            F_NEIGHBOUR: begin
              if (s3_state[0]) begin
                commit_word[F_FWD +: 6] = s3_ptr;
                commit_word[F_FWD_NULL] = s3_last;
              end else begin
                commit_word[F_BWD +: 6] = s3_ptr;
                commit_word[F_BWD_NULL] = s3_last;
              end
            end
            F_INSERT: begin
              commit_word[F_BWD +: 6] = s3_ptr;
              commit_word[F_BWD_NULL] = 1'b0;
              if (hit_word[F_STATE + 1]) begin
                commit_word[F_STATE +: 2] = ST_S;
                commit_word[F_BITS +: 2]  = 2'b00;
              end
            end
            F_PURGE: begin
              commit_word[F_STATE +: 2] = ST_I;
              commit_word[F_BITS +: 2]  = 2'b00;
            end
            default: begin
              commit_word[F_STATE +: 2] = ST_S;
              commit_word[F_BITS +: 2]  = 2'b00;
            end
          endcase
        end else if (s3_opcode == H_EVICT) begin
          commit                   = hit && (hit_word[F_BITS +: 2] & own_bit) != 2'b00;
          commit_word[F_BITS +: 2] = hit_word[F_BITS +: 2] & ~own_bit;
        end else if (line_busy) begin
          out_busy = 1'b1;
          out_hit  = 1'b0;
          out_way  = hit ? hit_way : reserved_way;
        end else if (hit) begin
          // An edit on a hit holds the way, so that no miss takes it as its
          // victim meanwhile. An upgrade of an owned copy finishes here.
          commit                    = 1'b1;
          commit_word[F_BUSY]       = 1'b1;
          commit_word[F_OWNER +: 6] = s3_entry;
          // A request that ends here gives back a way it held before a restart
          if (s3_opcode == H_UPGRADE && hit_word[F_STATE + 1] && (hit_word[F_BITS +: 2] & own_bit) != 2'b00
              && (hit_word[F_BITS +: 2] & other_bit) == 2'b00) begin
            commit_word               = hit_word;
            commit_word[F_STATE +: 2] = ST_M;
            commit_word[F_AGE +: 2]   = epoch;
            commit_word[F_BUSY]       = 1'b0;
          end else if (s3_opcode == H_WB && !(hit_word[F_STATE + 1] && (hit_word[F_BITS +: 2] & own_bit) != 2'b00)) begin
            commit_word         = hit_word;
            commit_word[F_BUSY] = 1'b0;
            commit              = hit_word[F_BUSY];
          end
        end else if (wants_way) begin
          out_hit = 1'b0;
          if (reserved_any) begin
            // The way this entry held for the line before it lost it
            commit      = 1'b1;
            commit_way  = reserved_way;
            commit_word = fresh_word;
            commit_word[F_BUSY] = 1'b1;
            out_alloc   = 1'b1;
            out_way     = reserved_way;
          end else if (!s3_enable) begin
            out_refused = 1'b1;
          end else if (free_any) begin
            commit      = 1'b1;
            commit_way  = free_way;
            commit_word = fresh_word;
            commit_word[F_BUSY] = 1'b1;
            out_alloc   = 1'b1;
            out_way     = free_way;
          end else if (victim_any) begin
            commit      = 1'b1;
            commit_way  = victim_way;
            commit_word = word[victim_way];
            commit_word[F_BUSY]       = 1'b1;
            commit_word[F_OWNER +: 6] = s3_entry;
            out_victim  = 1'b1;
            out_way     = victim_way;
          end else begin
            out_full    = 1'b1;
            out_way     = 2'd0;
          end
        end
      end

      TOP_READ: begin
      end

      TOP_READ_WAY: begin
        out_way = s3_way;
        out_hit = word[s3_way][F_TAG +: TAG_BITS] == s3_tag && word[s3_way][F_STATE +: 2] != ST_I;
      end

      TOP_INSTALL: begin
        commit      = 1'b1;
        commit_way  = s3_way;
        commit_word = fresh_word;
        commit_word[F_STATE +: 2] = s3_state;
        commit_word[F_FWD +: 6]   = s3_ptr;
        commit_word[F_FWD_NULL]   = s3_last;
        commit_word[F_BITS +: 2]  = own_bit;
        out_way     = s3_way;
      end

      TOP_RESERVE: begin
        commit      = 1'b1;
        commit_way  = s3_way;
        commit_word = fresh_word;
        commit_word[F_BUSY] = 1'b1;
        out_way     = s3_way;
      end

      TOP_FINAL: begin
        if (hit && !line_busy) begin
          case (s3_opcode)
            H_RD_SHARED: begin
              // The state must be the one the data was read for
              if (hit_word[F_STATE +: 2] == s3_state
                  && !(hit_word[F_STATE + 1] && (hit_word[F_BITS +: 2] & other_bit & ~s3_snooped) != 2'b00)) begin
                commit                   = 1'b1;
                commit_word[F_BITS +: 2] = (hit_word[F_BITS +: 2] & ~s3_snooped) | own_bit;
                commit_word[F_AGE +: 2]  = epoch;
                commit_word[F_BUSY]      = 1'b0;
                // Dirty data taken from a snoop now lives only in the remote cache
                if (s3_last && hit_word[F_STATE + 1]) begin
                  commit_word[F_STATE +: 2] = ST_M;
                end
              end
            end
            H_WB: begin
              if ((hit_word[F_BITS +: 2] & own_bit) != 2'b00) begin
                commit                    = 1'b1;
                commit_word[F_STATE +: 2] = ST_M;
                commit_word[F_BITS +: 2]  = hit_word[F_BITS +: 2] & ~own_bit;
                commit_word[F_BUSY]       = 1'b0;
              end
            end
            default: begin
              if (hit_word[F_STATE + 1] && (hit_word[F_BITS +: 2] & other_bit & ~s3_snooped) == 2'b00) begin
                commit                    = 1'b1;
                commit_word[F_STATE +: 2] = ST_M;
                commit_word[F_BITS +: 2]  = own_bit;
                commit_word[F_AGE +: 2]   = epoch;
                commit_word[F_BUSY]       = 1'b0;
              end
            end
          endcase
        end
      end

      TOP_UNBUSY: begin
        commit      = 1'b1;
        commit_way  = s3_way;
        commit_word = word[s3_way];
        commit_word[F_BUSY] = 1'b0;
        out_way     = s3_way;
      end

      default: begin
      end
    endcase
  end

  // COMMIT
  logic          final_commit;
  logic [1:0]    final_way;
  logic [56:0]   final_word;
  logic          final_half;
  logic [56:0]   final_pair [2];
  logic          squash;            // the lookup found an error in the macro

  assign squash = s3_run && !fix_valid && raw_error;

  always_comb begin
    final_commit = s3_run && commit && commit_ok;
    final_way    = commit_way;
    final_word   = commit_word;
    if (fix_valid && fix_any_double) begin
      final_commit = 1'b1;
      final_way    = double_way;
      final_word   = '0;
      final_word[F_POISON] = 1'b1;
    end else if (fix_valid && fix_error && !final_commit) begin
      final_commit = 1'b1;
      final_way    = {fix_error_half, 1'b0};
      final_word   = fix_word[{fix_error_half, 1'b0}];
    end
    final_half = final_way[1];
    for (int way = 0; way < 2; way++) begin
      final_pair[way] = word[{final_half, way[0]}];
    end
    final_pair[final_way[0]] = final_word;
  end

  // BUFFER UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid  <= 1'b0;
      held_squash <= 1'b0;
      held_set    <= '0;
      held_half   <= 1'b0;
      held_way    <= 1'b0;
      held_pair   <= '{default: '0};
      buf_valid   <= '{default: 1'b0};
      buf_set     <= '{default: '0};
      buf_half    <= '{default: 1'b0};
      buf_way     <= '{default: 1'b0};
      buf_data    <= '{default: '{default: '0}};
      epoch       <= 2'd0;
      epoch_count <= 6'd0;
    end else begin
      held_valid  <= final_commit;
      held_squash <= squash;
      if (final_commit) begin
        held_set  <= s3_set;
        held_half <= final_half;
        held_way  <= final_way[0];
        held_pair <= final_pair;
        epoch_count <= epoch_count + 6'd1;
        if (epoch_count == 6'd63) begin
          epoch <= epoch + 2'd1;
        end
      end
      if (drain) begin
        buf_valid[drain_entry] <= 1'b0;
      end
      if (held_valid && !held_squash) begin
        buf_valid[held_entry] <= 1'b1;
        buf_set[held_entry]   <= held_set;
        buf_half[held_entry]  <= held_half;
        buf_way[held_entry]   <= held_way;
        buf_data[held_entry]  <= held_pair;
      end
    end
  end

  assign occupancy = buf_count + {2'b0, held_valid};
  assign drainable = buf_any;

  // The dispatcher keeps the buffer from overflowing
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(held_valid && !held_squash && !merge && buf_count == 3'(BUFFER_DEPTH) && !drain));
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_hit        <= 1'b0;
      res_busy       <= 1'b0;
      res_alloc      <= 1'b0;
      res_victim     <= 1'b0;
      res_full       <= 1'b0;
      res_refused    <= 1'b0;
      res_commit     <= 1'b0;
      res_ecc_retry  <= 1'b0;
      res_ecc_double <= 1'b0;
      res_way        <= '0;
      res_word       <= '0;
    end else begin
      res_hit        <= out_hit;
      res_busy       <= out_busy;
      res_alloc      <= out_alloc;
      res_victim     <= out_victim;
      res_full       <= out_full;
      res_refused    <= out_refused;
      res_commit     <= s3_run && commit && commit_ok && !squash;
      res_ecc_retry  <= squash;
      res_ecc_double <= s3_run && fix_valid && fix_any_double;
      res_way        <= out_way;
      res_word       <= word[out_way];
    end
  end

endmodule
