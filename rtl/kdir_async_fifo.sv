// Dual-clock FIFO with Gray-coded pointers and clock-gated storage.
module kdir_async_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 16,          // power of two
  parameter int LANES = 1,           // a slot is written in LANES equal parts
  parameter int GROUP = 1,           // slots that one push can fill
  parameter bit OUTPUT_REG = 1'b1
) (
  input  logic                              test_enable,

  // WRITE SIDE
  input  logic                              write_clk,
  input  logic                              write_clear,
  input  logic                              write_enable,
  input  logic [(LANES > 1 ? $clog2(LANES) : 1)-1:0] write_lane,
  input  logic [$clog2(GROUP + 1)-1:0]      write_count,
  input  logic [GROUP*WIDTH/LANES-1:0]      write_data,
  input  logic                              write_push,
  output logic [$clog2(DEPTH):0]            write_used,
  output logic                              write_fits_one,     // after this cycle's push
  output logic                              write_fits_group,

  // READ SIDE
  input  logic                              read_clk,
  input  logic                              read_clear,
  output logic                              read_valid,
  input  logic                              read_ready,
  input  logic                              read_last,
  output logic [WIDTH-1:0]                  read_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int SLOT_BITS = INDEX_BITS > 0 ? INDEX_BITS : 1;
  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;
  localparam int LANE_WIDTH = WIDTH / LANES;

  // The writer stores into the slot at its pointer and pushes when the slot is
  // complete. It never checks for room itself: callers hold write_enable low
  // when the FIFO is full, or rely on a protocol bound.
  //
  // With GROUP > 1 one push stores write_count slots (write_data holds them
  // from the lowest bits up), and the reader is told of whole groups only: the
  // pointer that crosses to the reader counts pushes, because a slot pointer
  // that moves by more than one per cycle cannot be sent as a Gray code. The
  // reader pops the slots of the group at the head one by one, marks the last
  // one with read_last, and does not look at read_valid inside a group.
  //
  // Part 0 of a group goes to the slot at the write pointer and part k to the
  // k-th slot after it. Parts 1 and up are rotated by the pointer once for all
  // slots, so that each slot chooses between part 0 and one rotated part
  // rather than among GROUP parts.

  if (DEPTH != 2 ** INDEX_BITS) begin : g_depth_check
    $error("FIFO depth %0d is not a power of two", DEPTH);
  end
  if (GROUP > 1 && (LANES > 1 || OUTPUT_REG || DEPTH < GROUP
                    || (GROUP - 1) != 2 ** $clog2(GROUP - 1) || DEPTH % (GROUP - 1) != 0)) begin : g_group_check
    $error("a FIFO with groups needs one lane, no output register, at least GROUP slots and GROUP - 1 a power of two");
  end

  // POINTERS
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_span;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_binary_sync;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic [POINTER_BITS-1:0] read_mark_gray;
  logic [SLOT_BITS-1:0]    write_slot;
  logic [SLOT_BITS-1:0]    read_slot;
  logic                    empty;
  logic                    pop;
  logic [WIDTH-1:0]        head;

  if (DEPTH > 1) begin : g_slot_index
    assign write_slot = write_binary[INDEX_BITS-1:0];
    assign read_slot = read_binary[INDEX_BITS-1:0];
  end else begin : g_single_slot
    assign write_slot = 1'b0;
    assign read_slot = 1'b0;
  end

  // WRITE SIDE
  if (GROUP > 1) begin : g_group_write
    logic [POINTER_BITS-1:0] group_binary;
    logic [POINTER_BITS-1:0] group_binary_next;

    assign write_span = POINTER_BITS'(write_count);
    assign group_binary_next = group_binary + 1'b1;

    always_ff @(posedge write_clk) begin
      if (write_clear) begin
        write_binary <= '0;
        group_binary <= '0;
        write_gray <= '0;
      end else if (write_push) begin
        write_binary <= write_binary + write_span;
        group_binary <= group_binary_next;
        write_gray <= group_binary_next ^ (group_binary_next >> 1);
      end
    end
  end else begin : g_slot_write
    logic [POINTER_BITS-1:0] write_binary_next;

    assign write_span = POINTER_BITS'(1);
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
  end

  kdir_sync #(
    .WIDTH (POINTER_BITS)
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

  // ROOM AFTER THIS CYCLE
  logic [POINTER_BITS:0] used_after;

  assign used_after = {1'b0, write_binary + (write_push ? write_span : '0) - read_binary_sync};
  assign write_fits_one = (used_after < (POINTER_BITS + 1)'(DEPTH));
  assign write_fits_group = (used_after + (POINTER_BITS + 1)'(GROUP)) <= (POINTER_BITS + 1)'(DEPTH);

  // STORAGE
  localparam int TAIL = GROUP > 1 ? GROUP - 1 : 1;
  localparam int TAIL_BITS = TAIL > 1 ? $clog2(TAIL) : 1;

  logic [DEPTH-1:0][WIDTH-1:0] slots;

  // rotated[r] is the part for the slots whose index is r modulo TAIL
  if (GROUP > 1) begin : g_rotate
    logic [TAIL_BITS-1:0]       shift;
    logic [TAIL-1:0][WIDTH-1:0] rotated;

    assign shift = TAIL_BITS'(write_slot);

    always_comb begin
      for (int residue = 0; residue < TAIL; residue++) begin
        rotated[residue] = write_data[WIDTH +: WIDTH];
        for (int part = 1; part < GROUP; part++) begin
          if (TAIL_BITS'(residue - part) == shift) begin
            rotated[residue] = write_data[part*WIDTH +: WIDTH];
          end
        end
      end
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    if (GROUP > 1) begin : g_group
      logic [SLOT_BITS-1:0] offset;
      logic                 slot_enable;

      assign offset = SLOT_BITS'(slot) - write_slot;
      assign slot_enable = write_enable && (POINTER_BITS'(offset) < write_span);

      kdir_gated_reg #(
        .WIDTH (WIDTH)
      ) u_lane (
        .clk         (write_clk),
        .test_enable (test_enable),
        .enable      (slot_enable),
        .d           ((offset == '0) ? write_data[WIDTH-1:0] : g_rotate.rotated[slot % TAIL]),
        .q           (slots[slot])
      );
    end else begin : g_lanes
      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic lane_enable;
        logic [LANE_WIDTH-1:0] lane_data;

        assign lane_enable = write_enable
                          && (write_slot == SLOT_BITS'(slot))
                          && (write_lane == LANE_BITS'(lane));

        kdir_gated_reg #(
          .WIDTH (LANE_WIDTH)
        ) u_lane (
          .clk         (write_clk),
          .test_enable (test_enable),
          .enable      (lane_enable),
          .d           (write_data[LANE_WIDTH-1:0]),
          .q           (lane_data)
        );

        assign slots[slot][lane*LANE_WIDTH +: LANE_WIDTH] = lane_data;
      end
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
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (!read_clear),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  if (GROUP > 1) begin : g_group_read
    logic [POINTER_BITS-1:0] group_binary;
    logic [POINTER_BITS-1:0] group_binary_next;

    assign group_binary_next = group_binary + 1'b1;

    always_ff @(posedge read_clk) begin
      if (read_clear) begin
        group_binary <= '0;
        read_mark_gray <= '0;
      end else if (read_ready && read_last) begin
        group_binary <= group_binary_next;
        read_mark_gray <= group_binary_next ^ (group_binary_next >> 1);
      end
    end
  end else begin : g_slot_read
    assign read_mark_gray = read_gray;
  end

  assign empty = (read_mark_gray == write_gray_sync);
  assign head = slots[read_slot];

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
  end else if (GROUP > 1) begin : g_output_group
    assign pop = read_ready;
    assign read_valid = !empty;
    assign read_data = head;
  end else begin : g_output_direct
    assign pop = !empty && read_ready;
    assign read_valid = !empty;
    assign read_data = head;
  end

endmodule
