// Four-slot request window with an age matrix, so that any slot can leave without moving the others.
module kdir_window #(
  parameter int WIDTH = 69
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,

  input  logic                  in_valid,
  input  logic [WIDTH-1:0]      in_data,
  output logic                  in_ready,
  input  logic                  in_hold,      // keep the incoming message out of the window

  output logic [3:0]            slot_valid,
  output logic [3:0][WIDTH-1:0] slot_data,
  output logic [3:0][3:0]       older,        // older[i][j]: slot j arrived before slot i
  input  logic [4:0]            take          // one-hot, bit 4 issues the incoming message directly
);

  logic       has_free;
  logic [1:0] free_slot;
  logic       store;

  always_comb begin
    has_free  = 1'b0;
    free_slot = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        has_free  = 1'b1;
        free_slot = 2'(slot);
      end
    end
  end

  // The incoming message is taken into a slot that was free at the start of
  // the cycle, or issued at once
  assign in_ready = !in_hold && (take[4] || has_free);
  assign store    = in_valid && !in_hold && has_free && !take[4];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      slot_valid <= '0;
      older      <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (take[slot]) begin
          slot_valid[slot] <= 1'b0;
        end
      end
      if (store) begin
        slot_valid[free_slot] <= 1'b1;
        for (int slot = 0; slot < 4; slot++) begin
          older[free_slot][slot] <= slot_valid[slot] && !take[slot];
          older[slot][free_slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      slot_data[free_slot] <= in_data;
    end
  end

endmodule
