// Stop and clear sequence of one side of a link after a reset of either side.
module kdir_link_reset (
  input  logic clk,
  input  logic rst_n,           // this side, synchronized
  input  logic remote_rst_n,    // other side, synchronized into this clock
  output logic stop,
  output logic clear
);

  // A side stops its transfers as soon as it sees either reset and clears its
  // pointers on the fifth edge of stop. With an 8 ns minimum reset pulse and
  // the two clocks of a link less than a factor of two apart, every clear then
  // falls after the other side has stopped (at most three of its edges) and
  // before either side starts again, so no side ever samples a pointer that
  // jumps to zero while it runs.
  logic [3:0] stop_history;

  assign stop = !rst_n || !remote_rst_n;

  always_ff @(posedge clk) begin
    stop_history <= {stop_history[2:0], stop};
  end

  assign clear = stop && (&stop_history);

endmodule
