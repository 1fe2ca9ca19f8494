// Two-flop synchronizer for a level or a Gray-coded bus.
module kdir_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,    // synchronous clear, tied high where unused
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The flops keep the names sync_stage1 and sync_stage2 in every instance,
  // because the crossing check and the scan stitching find synchronizers by
  // these names and keep them out of the chains.
  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_stage1 <= '0;
      sync_stage2 <= '0;
    end else begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule
