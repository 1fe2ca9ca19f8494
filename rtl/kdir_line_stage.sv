// Line staging buffer: 32 slots of one line, four 128-bit rows each, with slot allocation.
module kdir_line_stage #(
  parameter int FWD_SLOTS = 8                 // top slots, bound to forward entries
) (
  input  logic               clk,
  input  logic               rst_n,

  // WRITE PORT: 0 memory, 1 host request, 2 host response, 3 fabric response
  input  logic [3:0]         wr_req,
  input  logic [3:0][6:0]    wr_row,
  input  logic [3:0][127:0]  wr_data,
  output logic [3:0]         wr_grant,

  // READ PORT: 0 memory port, 1 message builder
  input  logic [1:0]         rd_req,
  input  logic [1:0][6:0]    rd_row,
  output logic [1:0]         rd_grant,
  output logic [127:0]       rd_data,         // row granted in the previous cycle

  // SLOT ALLOCATION
  input  logic               alloc_low,
  input  logic               alloc_high,
  output logic [4:0]         slot_low,
  output logic [4:0]         slot_high,
  input  logic [31:0]        slot_release,
  input  logic [31:0]        slot_reading,
  output logic [5:0]         free_count
);

  localparam int GENERAL_SLOTS = 32 - FWD_SLOTS;

  // WRITE ARBITER
  logic [1:0] wr_last;
  logic       wr_any;
  logic [1:0] wr_pick;
  logic [6:0] wr_addr;
  logic [127:0] wr_word;

  always_comb begin
    wr_any  = 1'b0;
    wr_pick = wr_last;
    for (int step = 1; step <= 4; step++) begin
      if (!wr_any && wr_req[2'(wr_last + 2'(step))]) begin
        wr_any  = 1'b1;
        wr_pick = 2'(wr_last + 2'(step));
      end
    end
  end

  always_comb begin
    wr_grant = '0;
    wr_grant[wr_pick] = wr_any;
  end

  assign wr_addr = wr_row[wr_pick];
  assign wr_word = wr_data[wr_pick];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_last <= 2'd3;
    end else if (wr_any) begin
      wr_last <= wr_pick;
    end
  end

  // READ ARBITER
  logic       rd_last;
  logic       rd_any;
  logic       rd_pick;

  assign rd_any  = |rd_req;
  assign rd_pick = (rd_req == 2'b11) ? !rd_last : rd_req[1];

  always_comb begin
    rd_grant = '0;
    rd_grant[rd_pick] = rd_any;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_last <= 1'b1;
    end else if (rd_any) begin
      rd_last <= rd_pick;
    end
  end

  // STAGING MACROS
  kdir_sram_2p_128x64 u_low (
    .clk   (clk),
    .wen   (wr_any),
    .waddr (wr_addr),
    .wdata (wr_word[63:0]),
    .ren   (rd_any),
    .raddr (rd_row[rd_pick]),
    .rdata (rd_data[63:0])
  );

  kdir_sram_2p_128x64 u_high (
    .clk   (clk),
    .wen   (wr_any),
    .waddr (wr_addr),
    .wdata (wr_word[127:64]),
    .ren   (rd_any),
    .raddr (rd_row[rd_pick]),
    .rdata (rd_data[127:64])
  );

  // SLOT ALLOCATION
  logic [31:0] in_use;
  logic [31:0] free;
  logic [5:0]  free_sum;

  always_comb begin
    free = ~in_use & ~slot_reading;
    for (int slot = GENERAL_SLOTS; slot < 32; slot++) begin
      free[slot] = 1'b0;
    end
  end

  // The slots handed out next are picked a cycle ahead, leaving out those
  // taken in this cycle
  logic [31:0] left_free;
  logic [4:0]  low_next;
  logic [4:0]  high_next;

  always_comb begin
    left_free = free;
    if (alloc_low) begin
      left_free[slot_low] = 1'b0;
    end
    if (alloc_high) begin
      left_free[slot_high] = 1'b0;
    end
    low_next = '0;
    for (int slot = 31; slot >= 0; slot--) begin
      if (left_free[slot]) begin
        low_next = 5'(slot);
      end
    end
    high_next = '0;
    for (int slot = 0; slot < 32; slot++) begin
      if (left_free[slot]) begin
        high_next = 5'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_low  <= '0;
      slot_high <= 5'(GENERAL_SLOTS - 1);
    end else begin
      slot_low  <= low_next;
      slot_high <= high_next;
    end
  end

  always_comb begin
    free_sum = '0;
    for (int slot = 0; slot < 32; slot++) begin
      free_sum = free_sum + {5'd0, free[slot]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use     <= '0;
      free_count <= '0;
    end else begin
      for (int slot = 0; slot < 32; slot++) begin
        if (alloc_low && slot_low == slot[4:0]) begin
          in_use[slot] <= 1'b1;
        end else if (alloc_high && slot_high == slot[4:0]) begin
          in_use[slot] <= 1'b1;
        end else if (slot_release[slot]) begin
          in_use[slot] <= 1'b0;
        end
      end
      free_count <= free_sum;
    end
  end

endmodule
