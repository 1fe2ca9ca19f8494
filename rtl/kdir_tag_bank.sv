// Tag bank: 256 sets of four 64-bit ways with SEC-DED, way compare, entry update and a write-back buffer.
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

  localparam int ENTRY_BITS = (BUFFER_DEPTH > 2) ? 2 : 1;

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
  logic                 fix_valid;      // second cycle of a corrected lookup
  logic                 start_fix;

  assign start_fix = s3_valid && s3_corrected && !fix_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid  <= 1'b0;
      fix_valid <= 1'b0;
    end else begin
      s3_valid  <= op_valid || start_fix;
      fix_valid <= start_fix;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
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
    end
  end

  // WRITE-BACK BUFFER
  // An entry holds one macro word (a pair of ways). A set and macro has at
  // most one entry, because a later commit merges into it. The lowest valid
  // entry drains first. A commit is registered at the end of S3 and enters
  // the buffer one cycle later.
  logic [BUFFER_DEPTH-1:0] buf_valid;
  logic [7:0]              buf_set  [BUFFER_DEPTH];
  logic                    buf_half [BUFFER_DEPTH];
  logic                    buf_way  [BUFFER_DEPTH];   // way of the pair that was last updated
  logic [113:0]            buf_data [BUFFER_DEPTH];

  logic                    held_valid;               // commit register
  logic                    held_squash;              // dropped: its lookup found an ECC error
  logic [7:0]              held_set;
  logic                    held_half;
  logic                    held_way;
  logic [113:0]            held_pair;

  logic                    drain;
  logic [ENTRY_BITS-1:0]   drain_entry;
  logic                    merge;
  logic [ENTRY_BITS-1:0]   merge_entry;
  logic [ENTRY_BITS-1:0]   free_entry;
  logic [ENTRY_BITS-1:0]   held_entry;
  logic [2:0]              buf_count;

  always_comb begin
    drain_entry = '0;
    merge       = 1'b0;
    merge_entry = '0;
    buf_count   = '0;
    for (int entry = BUFFER_DEPTH - 1; entry >= 0; entry--) begin
      if (buf_valid[entry]) begin
        drain_entry = ENTRY_BITS'(entry);
      end
      if (buf_valid[entry] && buf_set[entry] == held_set && buf_half[entry] == held_half) begin
        merge       = 1'b1;
        merge_entry = ENTRY_BITS'(entry);
      end
      buf_count = buf_count + 3'(buf_valid[entry]);
    end

    // A full buffer drains in this cycle and gives the drained entry
    free_entry = drain_entry;
    for (int entry = BUFFER_DEPTH - 1; entry >= 0; entry--) begin
      if (!buf_valid[entry]) begin
        free_entry = ENTRY_BITS'(entry);
      end
    end
    held_entry = merge ? merge_entry : free_entry;
  end

  assign drain     = !op_valid && !sweep_valid && buf_valid != '0;
  assign occupancy = buf_count + 3'(held_valid);
  assign drainable = buf_valid != '0;

  // BYPASS SELECT
  // Taken for the lookup entering S3 from the buffer as it will stand then.
  // The commit of the lookup now in S3 is still in the commit register and
  // is compared in S3.
  logic [1:0][BUFFER_DEPTH-1:0] bypass_next;
  logic [1:0][BUFFER_DEPTH-1:0] bypass_sel;
  logic                         held_same_set;

  always_comb begin
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      for (int half = 0; half < 2; half++) begin
        if (held_valid && !held_squash && held_entry == ENTRY_BITS'(entry)) begin
          bypass_next[half][entry] = held_set == op_set && held_half == half[0];
        end else begin
          bypass_next[half][entry] = buf_valid[entry] && buf_set[entry] == op_set && buf_half[entry] == half[0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    bypass_sel    <= bypass_next;
    held_same_set <= s3_set == op_set;
  end

  // DRAIN, ENCODE AND INJECTION
  logic [113:0] drain_pair;
  logic [63:0]  drain_code [2];
  logic [63:0]  inject_mask;
  logic         inject_hit;

  always_comb begin
    drain_pair = '0;
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      if (drain_entry == ENTRY_BITS'(entry)) begin
        drain_pair = buf_data[entry];
      end
    end
  end

  for (genvar way = 0; way < 2; way++) begin : g_encode
    kdir_ecc_enc u_enc (
      .data (drain_pair[57 * way +: 57]),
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
  logic [127:0] ram_rdata [2];
  logic [127:0] ram_wdata;
  logic         ram_we [2];
  logic [7:0]   ram_addr;
  logic         drain_way;

  assign drain_way = buf_way[drain_entry];
  assign ram_addr  = sweep_valid ? sweep_set : (op_valid ? op_set : buf_set[drain_entry]);

  always_comb begin
    ram_wdata = '0;
    if (!sweep_valid) begin
      ram_wdata[63:0]   = drain_code[0] ^ ((inject_hit && !drain_way) ? inject_mask : 64'd0);
      ram_wdata[127:64] = drain_code[1] ^ ((inject_hit && drain_way) ? inject_mask : 64'd0);
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_ram
    assign ram_we[half] = sweep_valid || (drain && buf_half[drain_entry] == half[0]);

    kdir_sram_256x128 u_ram (
      .clk   (clk),
      .ce    (op_valid || ram_we[half]),
      .we    (ram_we[half]),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (ram_rdata[half])
    );
  end

  // WORD SOURCES
  // A half of the set comes from the commit register, a buffer entry or the
  // macro. The first cycle of a corrected lookup corrects both halves and
  // keeps the first in the commit register, which holds no commit in the
  // second cycle, and the second in a register of its own.
  logic [1:0]   held_hit;
  logic [1:0]   bypassed;
  logic [1:0]   from_held;
  logic [1:0]   from_ram;
  logic [113:0] half_word [2];
  logic [56:0]  word [4];
  logic [113:0] fix_pair;       // corrected second half

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      held_hit[half]  = held_valid && !held_squash && held_same_set && held_half == half[0];
      bypassed[half]  = held_hit[half] || bypass_sel[half] != '0;
      from_held[half] = held_hit[half] || (fix_valid && half == 0);
      from_ram[half]  = !bypassed[half] && !fix_valid;
      half_word[half] = from_held[half] ? held_pair : '0;
      if (from_ram[half]) begin
        half_word[half] = {ram_rdata[half][120:64], ram_rdata[half][56:0]};
      end
      for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
        if (bypass_sel[half][entry] && !held_hit[half] && !fix_valid) begin
          half_word[half] = half_word[half] | buf_data[entry];
        end
      end
    end
    if (fix_valid) begin
      half_word[1] = fix_pair;
    end
    for (int way = 0; way < 4; way++) begin
      word[way] = half_word[way / 2][57 * (way % 2) +: 57];
    end
  end

  // ECC CHECK
  // The compare runs on raw bits, in parallel with the syndrome. A lookup
  // that finds an error in a way read from the macro commits nothing: its
  // registered commit is dropped in the next cycle, and it is replayed as a
  // corrected lookup. That lookup compares and updates on corrected ways in
  // its second cycle, and its commit scrubs the macro word or poisons a way
  // with a double error.
  logic        err_single [4];
  logic        err_double [4];
  logic [56:0] flip [4];
  logic        raw_error;
  logic        raw_error_half;
  logic        fix_error;
  logic        fix_error_half;
  logic        fix_double [4];
  logic        fix_any_double;
  logic [1:0]  double_way;

  for (genvar way = 0; way < 4; way++) begin : g_check
    kdir_ecc_dec u_check (
      .code       (ram_rdata[way / 2][64 * (way % 2) +: 64]),
      .correct    (!bypassed[way / 2]),
      .err_single (err_single[way]),
      .err_double (err_double[way]),
      .flip       (flip[way])
    );
  end

  always_comb begin
    raw_error      = 1'b0;
    raw_error_half = 1'b0;
    fix_any_double = 1'b0;
    double_way     = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (!bypassed[way / 2] && (err_single[way] || err_double[way])) begin
        raw_error      = 1'b1;
        raw_error_half = way[1];
      end
      if (fix_double[way]) begin
        fix_any_double = 1'b1;
        double_way     = 2'(way);
      end
    end
  end

  always_ff @(posedge clk) begin
    fix_pair       <= half_word[1] ^ {flip[3], flip[2]};
    fix_error      <= raw_error;
    fix_error_half <= raw_error_half;
    for (int way = 0; way < 4; way++) begin
      fix_double[way] <= !bypassed[way / 2] && err_double[way];
    end
  end

  logic s3_run;
  logic squash;

  assign s3_run = s3_valid && (!s3_corrected || fix_valid);
  assign squash = s3_run && !fix_valid && raw_error;

  // COMPARE
  logic [3:0] tag_equal;
  logic [3:0] present;
  logic [3:0] reserved;
  logic       hit;
  logic [1:0] hit_way;
  logic       reserved_any;
  logic [1:0] reserved_way;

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
  logic [1:0] epoch;
  logic [5:0] epoch_count;
  logic       free_any;
  logic [1:0] free_way;
  logic       victim_any;
  logic [1:0] victim_way;
  logic [1:0] victim_age;
  logic [1:0] way_age [4];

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

  // DECISION
  logic       wants_way;
  logic       forward;
  logic [1:0] own_bit;
  logic [1:0] other_bit;
  logic [1:0] hit_state;
  logic [1:0] hit_bits;
  logic       hit_owned;
  logic       line_busy;

  assign own_bit   = s3_socket ? 2'b10 : 2'b01;
  assign other_bit = s3_socket ? 2'b01 : 2'b10;
  assign hit_state = word[hit_way][F_STATE +: 2];
  assign hit_bits  = word[hit_way][F_BITS +: 2];
  assign hit_owned = hit_state[1] && (hit_bits & own_bit) != 2'b00;
  assign wants_way = s3_opcode == H_RD_SHARED || s3_opcode == H_RD_OWN || s3_opcode == H_UPGRADE;
  assign forward   = s3_opcode == F_NEIGHBOUR || s3_opcode == F_INSERT || s3_opcode == F_PURGE || s3_opcode == F_RECALL;

  // A line is held by another edit when its way is busy with another owner,
  // or reserved for it by another miss. The owner is compared on every way
  // in parallel with the tag compare.
  always_comb begin
    line_busy = 1'b0;
    for (int way = 0; way < 4; way++) begin
      if ((present[way] || (!hit && reserved[way])) && word[way][F_BUSY] && word[way][F_OWNER +: 6] != s3_entry) begin
        line_busy = 1'b1;
      end
    end
  end

  // The next entry is built from the chosen way's word, or from a fresh
  // entry, with some fields replaced
  logic       commit;
  logic       out_hit;
  logic       out_busy;
  logic       out_alloc;
  logic       out_victim;
  logic       out_full;
  logic       out_refused;
  logic [1:0] out_way;
  logic       set_fresh;
  logic       set_busy;
  logic       clear_busy;
  logic       set_owner;
  logic       set_age;
  logic       set_state;
  logic [1:0] new_state;
  logic       set_bits;
  logic [1:0] new_bits;
  logic       set_fwd;
  logic       set_bwd;
  logic       new_bwd_null;

  always_comb begin
    commit       = 1'b0;
    out_hit      = hit;
    out_busy     = 1'b0;
    out_alloc    = 1'b0;
    out_victim   = 1'b0;
    out_full     = 1'b0;
    out_refused  = 1'b0;
    out_way      = hit ? hit_way : reserved_way;
    set_fresh    = 1'b0;
    set_busy     = 1'b0;
    clear_busy   = 1'b0;
    set_owner    = 1'b0;
    set_age      = 1'b0;
    set_state    = 1'b0;
    new_state    = ST_I;
    set_bits     = 1'b0;
    new_bits     = 2'b00;
    set_fwd      = 1'b0;
    set_bwd      = 1'b0;
    new_bwd_null = s3_last;

    case (s3_kind)
      TOP_NEW: begin
        if (forward) begin
          // Forwards act at once, also on a busy way
          commit = hit;
          case (s3_opcode)
            F_NEIGHBOUR: begin
              set_fwd = s3_state[0];
              set_bwd = !s3_state[0];
            end
            F_INSERT: begin
              set_bwd      = 1'b1;
              new_bwd_null = 1'b0;
              set_state    = hit_state[1];
              new_state    = ST_S;
              set_bits     = hit_state[1];
            end
            F_PURGE: begin
              set_state = 1'b1;
              set_bits  = 1'b1;
            end
            default: begin
              set_state = 1'b1;
              new_state = ST_S;
              set_bits  = 1'b1;
            end
          endcase
        end else if (s3_opcode == H_EVICT) begin
          commit   = hit && (hit_bits & own_bit) != 2'b00;
          set_bits = 1'b1;
          new_bits = hit_bits & ~own_bit;
        end else if (line_busy) begin
          out_busy = 1'b1;
          out_hit  = 1'b0;
        end else if (hit) begin
          // An edit on a hit holds the way, so that no miss takes it as its
          // victim meanwhile. An upgrade of an owned copy finishes here. A
          // request that ends here gives back a way it held before a restart.
          commit = 1'b1;
          if (s3_opcode == H_UPGRADE && hit_owned && (hit_bits & other_bit) == 2'b00) begin
            set_state  = 1'b1;
            new_state  = ST_M;
            set_age    = 1'b1;
            clear_busy = 1'b1;
          end else if (s3_opcode == H_WB && !hit_owned) begin
            commit     = word[hit_way][F_BUSY];
            clear_busy = 1'b1;
          end else begin
            set_busy  = 1'b1;
            set_owner = 1'b1;
          end
        end else if (wants_way) begin
          out_hit = 1'b0;
          if (reserved_any) begin
            // The way this entry held for the line before it lost it
            commit    = 1'b1;
            set_fresh = 1'b1;
            set_busy  = 1'b1;
            out_alloc = 1'b1;
          end else if (!s3_enable) begin
            out_refused = 1'b1;
          end else if (free_any) begin
            commit    = 1'b1;
            set_fresh = 1'b1;
            set_busy  = 1'b1;
            out_alloc = 1'b1;
            out_way   = free_way;
          end else if (victim_any) begin
            commit     = 1'b1;
            set_busy   = 1'b1;
            set_owner  = 1'b1;
            out_victim = 1'b1;
            out_way    = victim_way;
          end else begin
            out_full = 1'b1;
            out_way  = 2'd0;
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
        commit    = 1'b1;
        out_way   = s3_way;
        set_fresh = 1'b1;
        set_state = 1'b1;
        new_state = s3_state;
        set_fwd   = 1'b1;
        set_bits  = 1'b1;
        new_bits  = own_bit;
      end

      TOP_RESERVE: begin
        commit    = 1'b1;
        out_way   = s3_way;
        set_fresh = 1'b1;
        set_busy  = 1'b1;
      end

      TOP_FINAL: begin
        if (hit && !line_busy) begin
          case (s3_opcode)
            H_RD_SHARED: begin
              // The state must be the one the data was read for
              if (hit_state == s3_state && !(hit_state[1] && (hit_bits & other_bit & ~s3_snooped) != 2'b00)) begin
                commit     = 1'b1;
                set_bits   = 1'b1;
                new_bits   = (hit_bits & ~s3_snooped) | own_bit;
                set_age    = 1'b1;
                clear_busy = 1'b1;
                // Dirty data taken from a snoop now lives only in the remote cache
                set_state  = s3_last && hit_state[1];
                new_state  = ST_M;
              end
            end
            H_WB: begin
              if ((hit_bits & own_bit) != 2'b00) begin
                commit     = 1'b1;
                set_state  = 1'b1;
                new_state  = ST_M;
                set_bits   = 1'b1;
                new_bits   = hit_bits & ~own_bit;
                clear_busy = 1'b1;
              end
            end
            default: begin
              if (hit_state[1] && (hit_bits & other_bit & ~s3_snooped) == 2'b00) begin
                commit     = 1'b1;
                set_state  = 1'b1;
                new_state  = ST_M;
                set_bits   = 1'b1;
                new_bits   = own_bit;
                set_age    = 1'b1;
                clear_busy = 1'b1;
              end
            end
          endcase
        end
      end

      TOP_UNBUSY: begin
        commit     = 1'b1;
        out_way    = s3_way;
        clear_busy = 1'b1;
      end

      default: begin
      end
    endcase
  end

  // NEXT ENTRY OF THE CHOSEN WAY
  logic [56:0] way_word;
  logic [56:0] next_word;

  assign way_word = word[out_way];

  always_comb begin
    next_word = way_word;
    if (set_fresh) begin
      next_word                    = '0;
      next_word[F_TAG +: TAG_BITS] = s3_tag;
      next_word[F_FWD_NULL]        = 1'b1;
      next_word[F_BWD_NULL]        = 1'b1;
      next_word[F_AGE +: 2]        = epoch;
      next_word[F_OWNER +: 6]      = s3_entry;
    end
    if (set_state) begin
      next_word[F_STATE +: 2] = new_state;
    end
    if (set_bits) begin
      next_word[F_BITS +: 2] = new_bits;
    end
    if (set_fwd) begin
      next_word[F_FWD +: 6] = s3_ptr;
      next_word[F_FWD_NULL] = s3_last;
    end
    if (set_bwd) begin
      next_word[F_BWD +: 6] = s3_ptr;
      next_word[F_BWD_NULL] = new_bwd_null;
    end
    if (set_busy) begin
      next_word[F_BUSY] = 1'b1;
    end
    if (clear_busy) begin
      next_word[F_BUSY] = 1'b0;
    end
    if (set_owner) begin
      next_word[F_OWNER +: 6] = s3_entry;
    end
    if (set_age) begin
      next_word[F_AGE +: 2] = epoch;
    end
  end

  // COMMIT
  // In the second cycle of a corrected lookup a double error poisons its
  // way, and a lookup that commits nothing else scrubs the macro word that
  // had the error. The first cycle puts the corrected first half into the
  // commit register.
  logic         final_commit;
  logic         pair_half;
  logic         slot;
  logic         replace;
  logic [56:0]  final_word;
  logic [113:0] old_pair;
  logic [113:0] final_pair;

  always_comb begin
    final_commit = s3_run && commit && commit_ok;
    pair_half    = out_way[1];
    slot         = out_way[0];
    replace      = !start_fix;
    final_word   = next_word;
    if (start_fix) begin
      pair_half = 1'b0;
    end else if (fix_valid && fix_any_double) begin
      final_commit         = 1'b1;
      pair_half            = double_way[1];
      slot                 = double_way[0];
      final_word           = '0;
      final_word[F_POISON] = 1'b1;
    end else if (fix_valid && fix_error && !final_commit) begin
      final_commit = 1'b1;
      pair_half    = fix_error_half;
      slot         = 1'b0;
      replace      = 1'b0;
    end
    old_pair = pair_half ? {word[3], word[2]} : {word[1], word[0]};
    if (start_fix) begin
      final_pair = old_pair ^ {flip[1], flip[0]};
    end else begin
      final_pair = old_pair;
      if (replace && slot) begin
        final_pair[113:57] = final_word;
      end else if (replace) begin
        final_pair[56:0] = final_word;
      end
    end
  end

  // BUFFER UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid  <= 1'b0;
      held_squash <= 1'b0;
      buf_valid   <= '0;
      epoch       <= 2'd0;
      epoch_count <= 6'd0;
    end else begin
      held_valid  <= final_commit;
      held_squash <= squash;
      if (final_commit) begin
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
      end
    end
  end

  always_ff @(posedge clk) begin
    held_set  <= s3_set;
    held_half <= pair_half;
    held_way  <= slot;
    held_pair <= final_pair;
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      if (held_valid && !held_squash && held_entry == ENTRY_BITS'(entry)) begin
        buf_set[entry]  <= held_set;
        buf_half[entry] <= held_half;
        buf_way[entry]  <= held_way;
        buf_data[entry] <= held_pair;
      end
    end
  end

  // The dispatcher keeps the buffer from overflowing
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(held_valid && !held_squash && !merge && buf_count == 3'(BUFFER_DEPTH) && !drain));
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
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
    res_word       <= way_word;
  end

endmodule
