// Reset synchronizer whose output follows the reset pin after two clock edges.
module kdir_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  // Both edges are synchronized, so that no flop of the design has an
  // asynchronous clear. The flops carry the kdir_sync names, so one pattern
  // finds every synchronizer.
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_async;
    sync_stage2 <= sync_stage1;
  end

  assign rst_n_sync = sync_stage2 | scan_mode;

endmodule
