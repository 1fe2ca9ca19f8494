// Home entry cache: 256 sets of two ways, write-back to the home entry region in DRAM.
module kdir_home_cache (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          sweep_valid,
  input  logic [7:0]    sweep_set,

  // OPERATION, APPLIED AT THE END OF S2
  input  logic          op_valid,
  input  logic [1:0]    op_kind,
  input  logic [33:0]   op_line,
  input  logic          op_socket,
  input  logic [10:0]   op_value,

  // VERDICT FOR THE FIRST PASS, DURING S3
  input  logic          commit_ok,

  // RESULT, REGISTERED AT THE END OF S3
  output logic          res_hit,
  output logic [10:0]   res_value,
  output logic          res_commit,
  output logic [2:0]    occupancy,

  // WRITE-BACK OF REPLACED ENTRIES
  output logic          evict_valid,
  input  logic          evict_ready,
  output logic [33:0]   evict_line,
  output logic [63:0]   evict_word
);

  localparam logic [1:0] HOP_READ  = 2'd0;
  localparam logic [1:0] HOP_EVICT = 2'd1;    // lookup that clears the socket's bits on a hit
  localparam logic [1:0] HOP_WRITE = 2'd2;    // write-allocate the home entry

  // S3 OPERATION REGISTER
  logic          s3_valid;
  logic [1:0]    s3_kind;
  logic [33:0]   s3_line;
  logic          s3_socket;
  logic [10:0]   s3_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid  <= 1'b0;
      s3_kind   <= HOP_READ;
      s3_line   <= '0;
      s3_socket <= 1'b0;
      s3_value  <= '0;
    end else begin
      s3_valid  <= op_valid;
      s3_kind   <= op_kind;
      s3_line   <= op_line;
      s3_socket <= op_socket;
      s3_value  <= op_value;
    end
  end

  // WRITE BUFFER
  logic          buf_valid [2];
  logic [7:0]    buf_set   [2];
  logic          buf_way   [2];
  logic [37:0]   buf_word  [2];
  logic          buf_oldest;
  logic          drain;
  logic          drain_way;
  logic [7:0]    drain_set;
  logic [37:0]   drain_word;

  assign drain      = !op_valid && !sweep_valid && (buf_valid[0] || buf_valid[1]);
  assign drain_way  = buf_valid[buf_oldest] ? buf_way[buf_oldest] : buf_way[!buf_oldest];
  assign drain_set  = buf_valid[buf_oldest] ? buf_set[buf_oldest] : buf_set[!buf_oldest];
  assign drain_word = buf_valid[buf_oldest] ? buf_word[buf_oldest] : buf_word[!buf_oldest];

  // MACROS (one way each)
  logic [63:0] ram_rdata [2];
  logic [63:0] ram_wdata [2];
  logic        ram_we    [2];
  logic [7:0]  ram_addr;

  assign ram_addr = sweep_valid ? sweep_set : (op_valid ? op_line[7:0] : drain_set);

  for (genvar way = 0; way < 2; way++) begin : g_way
    assign ram_we[way]    = sweep_valid || (drain && drain_way == way[0]);
    assign ram_wdata[way] = sweep_valid ? 64'd0 : {26'd0, drain_word};

    kdir_sram_256x64 u_ram (
      .clk   (clk),
      .ce    (op_valid || ram_we[way]),
      .we    (ram_we[way]),
      .addr  (ram_addr),
      .wdata (ram_wdata[way]),
      .rdata (ram_rdata[way])
    );
  end

  // BYPASS AND COMPARE
  logic [37:0]   way_word [2];
  logic [1:0]    way_hit;
  logic          cache_hit;
  logic          hit_way;
  logic [10:0]   hit_value;

  // EVICTION QUEUE (searched like a victim buffer)
  logic          evq_valid [2];
  logic [33:0]   evq_line  [2];
  logic [10:0]   evq_value [2];
  logic          evq_head;
  logic [1:0]    evq_hit;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      way_word[way] = ram_rdata[way][37:0];
      for (int entry = 0; entry < 2; entry++) begin
        if (buf_valid[entry] && buf_set[entry] == s3_line[7:0] && buf_way[entry] == way[0]) begin
          way_word[way] = buf_word[entry];
        end
      end
      way_hit[way] = way_word[way][26] && way_word[way][25:0] == s3_line[33:8];
    end
    for (int entry = 0; entry < 2; entry++) begin
      evq_hit[entry] = evq_valid[entry] && evq_line[entry] == s3_line;
    end
  end

  assign cache_hit = |way_hit;
  assign hit_way   = way_hit[1];

  always_comb begin
    hit_value = way_word[hit_way][37:27];
    if (!cache_hit && evq_hit[0]) begin
      hit_value = evq_value[0];
    end
    if (!cache_hit && evq_hit[1]) begin
      hit_value = evq_value[1];
    end
  end

  // UPDATE
  logic          evict_op_hit;
  logic [10:0]   cleared_value;
  logic          commit;
  logic          commit_way;
  logic [37:0]   commit_word;
  logic          replace;
  logic          replace_way;
  logic          replace_toggle;

  always_comb begin
    cleared_value = hit_value;
    cleared_value[8 + int'(s3_socket)] = 1'b0;
    if (cleared_value[9:8] == 2'b00) begin
      cleared_value[10] = 1'b0;
    end
  end

  assign evict_op_hit = s3_valid && s3_kind == HOP_EVICT && commit_ok && cache_hit
                     && hit_value[8 + int'(s3_socket)];

  always_comb begin
    if (!way_word[0][26]) begin
      replace_way = 1'b0;
    end else if (!way_word[1][26]) begin
      replace_way = 1'b1;
    end else begin
      replace_way = replace_toggle;
    end
  end

  assign replace = s3_valid && s3_kind == HOP_WRITE && !cache_hit && way_word[replace_way][26];
  assign commit  = evict_op_hit || (s3_valid && s3_kind == HOP_WRITE);

  always_comb begin
    if (s3_kind == HOP_WRITE) begin
      commit_way  = cache_hit ? hit_way : replace_way;
      commit_word = {s3_value, 1'b1, s3_line[33:8]};
    end else begin
      commit_way  = hit_way;
      commit_word = {cleared_value, 1'b1, s3_line[33:8]};
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_hit    <= 1'b0;
      res_value  <= '0;
      res_commit <= 1'b0;
    end else begin
      res_hit    <= cache_hit || (|evq_hit);
      res_value  <= hit_value;
      res_commit <= commit;
    end
  end

  // BUFFER UPDATE
  logic       merge;
  logic       merge_entry;
  logic       free_entry;

  always_comb begin
    merge       = 1'b0;
    merge_entry = 1'b0;
    for (int entry = 0; entry < 2; entry++) begin
      if (buf_valid[entry] && buf_set[entry] == s3_line[7:0] && buf_way[entry] == commit_way) begin
        merge       = 1'b1;
        merge_entry = entry[0];
      end
    end
    free_entry = buf_valid[0] ? 1'b1 : 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_valid      <= '{default: 1'b0};
      buf_set        <= '{default: '0};
      buf_way        <= '{default: 1'b0};
      buf_word       <= '{default: '0};
      buf_oldest     <= 1'b0;
      replace_toggle <= 1'b0;
    end else begin
      if (drain) begin
        if (buf_valid[buf_oldest]) begin
          buf_valid[buf_oldest] <= 1'b0;
        end else begin
          buf_valid[!buf_oldest] <= 1'b0;
        end
        buf_oldest <= !buf_oldest;
      end
      if (commit) begin
        if (merge) begin
          buf_valid[merge_entry] <= 1'b1;
          buf_word[merge_entry]  <= commit_word;
        end else begin
          buf_valid[free_entry] <= 1'b1;
          buf_set[free_entry]   <= s3_line[7:0];
          buf_way[free_entry]   <= commit_way;
          buf_word[free_entry]  <= commit_word;
          if (!buf_valid[!free_entry]) begin
            buf_oldest <= free_entry;
          end
        end
      end
      if (replace) begin
        replace_toggle <= !replace_toggle;
      end
    end
  end

  // EVICTION QUEUE
  logic [1:0] evq_count;
  logic [1:0] buf_count;

  assign evict_valid = evq_valid[evq_head];
  assign evict_line  = evq_line[evq_head];
  assign evict_word  = {53'd0, evq_value[evq_head]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evq_valid <= '{default: 1'b0};
      evq_line  <= '{default: '0};
      evq_value <= '{default: '0};
      evq_head  <= 1'b0;
    end else begin
      if (evict_valid && evict_ready) begin
        evq_valid[evq_head] <= 1'b0;
        evq_head            <= !evq_head;
      end
      if (replace) begin
        evq_valid[evq_head ^ evq_valid[evq_head]] <= 1'b1;
        evq_line[evq_head ^ evq_valid[evq_head]]  <= {way_word[replace_way][25:0], s3_line[7:0]};
        evq_value[evq_head ^ evq_valid[evq_head]] <= way_word[replace_way][37:27];
      end
    end
  end

  assign evq_count = {1'b0, evq_valid[0]} + {1'b0, evq_valid[1]};
  assign buf_count = {1'b0, buf_valid[0]} + {1'b0, buf_valid[1]};
  assign occupancy = {1'b0, (evq_count > buf_count) ? evq_count : buf_count};

endmodule
