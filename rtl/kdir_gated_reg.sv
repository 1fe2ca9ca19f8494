// Wide data register without reset, loaded through a clock gate.
module kdir_gated_reg #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clock;

  kdir_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    q <= d;
  end

endmodule
