// Static select between the functional clock and the scan clock.
module kdir_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // The kit has no clock multiplexer, so one AO22 cell carries both clocks and
  // synthesis cannot restructure the clock path. scan_mode never changes while
  // a clock runs, so the cell cannot glitch.
  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk),
    .A2 (~scan_mode),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
