// Dual-clock FIFO with Gray-coded pointers and clock-gated storage.
module kdir_async_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 16,          // power of two, at least 2
  parameter int LANES = 1,           // a slot is written in LANES equal parts
  parameter bit OUTPUT_REG = 1'b1
) (
  input  logic                              test_enable,

  // WRITE SIDE
  input  logic                              write_clk,
  input  logic                              write_clear,
  input  logic                              write_enable,
  input  logic [(LANES > 1 ? $clog2(LANES) : 1)-1:0] write_lane,
  input  logic [WIDTH/LANES-1:0]            write_data,
  input  logic                              write_push,
  output logic [$clog2(DEPTH):0]            write_used,

  // READ SIDE
  input  logic                              read_clk,
  input  logic                              read_clear,
  output logic                              read_valid,
  input  logic                              read_ready,
  output logic [WIDTH-1:0]                  read_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;
  localparam int LANE_WIDTH = WIDTH / LANES;

  // The writer stores into the slot at its pointer and pushes when the slot is
  // complete. It never checks for room itself: callers hold write_enable low
  // when write_used says the FIFO is full, or rely on a protocol bound.

  // POINTERS
  logic [INDEX_BITS:0] write_binary;
  logic [INDEX_BITS:0] write_binary_next;
  logic [INDEX_BITS:0] write_gray;
  logic [INDEX_BITS:0] write_gray_sync;
  logic [INDEX_BITS:0] read_binary;
  logic [INDEX_BITS:0] read_binary_next;
  logic [INDEX_BITS:0] read_binary_sync;
  logic [INDEX_BITS:0] read_gray;
  logic [INDEX_BITS:0] read_gray_sync;
  logic                empty;
  logic                pop;
  logic [WIDTH-1:0]    head;

  // WRITE SIDE
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  kdir_sync #(
    .WIDTH (INDEX_BITS + 1)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (!write_clear),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  always_comb begin
    read_binary_sync[INDEX_BITS] = read_gray_sync[INDEX_BITS];
    for (int bit_index = INDEX_BITS - 1; bit_index >= 0; bit_index--) begin
      read_binary_sync[bit_index] = read_binary_sync[bit_index + 1] ^ read_gray_sync[bit_index];
    end
  end

  assign write_used = write_binary - read_binary_sync;

  // STORAGE
  logic [DEPTH-1:0][WIDTH-1:0] slots;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic lane_enable;
      logic [LANE_WIDTH-1:0] lane_data;

      assign lane_enable = write_enable
                        && (write_binary[INDEX_BITS-1:0] == INDEX_BITS'(slot))
                        && (write_lane == LANE_BITS'(lane));

      kdir_gated_reg #(
        .WIDTH (LANE_WIDTH)
      ) u_lane (
        .clk         (write_clk),
        .test_enable (test_enable),
        .enable      (lane_enable),
        .d           (write_data),
        .q           (lane_data)
      );

      assign slots[slot][lane*LANE_WIDTH +: LANE_WIDTH] = lane_data;
    end
  end

  // READ SIDE
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  kdir_sync #(
    .WIDTH (INDEX_BITS + 1)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (!read_clear),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign empty = (read_gray == write_gray_sync);
  assign head = slots[read_binary[INDEX_BITS-1:0]];

  // OUTPUT
  if (OUTPUT_REG) begin : g_output_reg
    logic output_valid;

    assign pop = !empty && (!output_valid || read_ready);

    always_ff @(posedge read_clk) begin
      if (read_clear) begin
        output_valid <= 1'b0;
      end else if (!output_valid || read_ready) begin
        output_valid <= !empty;
      end
    end

    kdir_gated_reg #(
      .WIDTH (WIDTH)
    ) u_output (
      .clk         (read_clk),
      .test_enable (test_enable),
      .enable      (pop),
      .d           (head),
      .q           (read_data)
    );

    assign read_valid = output_valid;
  end else begin : g_output_direct
    assign pop = !empty && read_ready;
    assign read_valid = !empty;
    assign read_data = head;
  end

endmodule
