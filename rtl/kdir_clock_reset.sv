// Clock selection and reset synchronization for the three clock domains.
module kdir_clock_reset (
  // CLOCK AND RESET PINS
  input  logic core_clk,
  input  logic host_clk,
  input  logic fab_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic host_rst_n,
  input  logic fab_rst_n,

  // DOMAIN CLOCKS
  output logic core_clock,
  output logic host_clock,
  output logic fab_clock,

  // OWN RESETS
  output logic core_reset_n,            // core_clock
  output logic host_reset_n,            // host_clock
  output logic fab_reset_n,             // fab_clock

  // FOREIGN RESETS
  output logic host_reset_at_core_n,    // core_clock
  output logic fab_reset_at_core_n,     // core_clock
  output logic core_reset_at_host_n,    // host_clock
  output logic core_reset_at_fab_n      // fab_clock
);

  // CLOCK MUXES
  kdir_clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  kdir_clock_mux u_host_clock_mux (
    .clk       (host_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (host_clock)
  );

  kdir_clock_mux u_fab_clock_mux (
    .clk       (fab_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (fab_clock)
  );

  // OWN RESETS
  kdir_reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_reset_n)
  );

  kdir_reset_sync u_host_reset_sync (
    .clk         (host_clock),
    .rst_n_async (host_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (host_reset_n)
  );

  kdir_reset_sync u_fab_reset_sync (
    .clk         (fab_clock),
    .rst_n_async (fab_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (fab_reset_n)
  );

  // FOREIGN RESETS
  // A reset of another domain reaches the running domain on its own clock
  // edges, so that this side of a link stops before either side clears.
  kdir_reset_sync u_host_reset_core_sync (
    .clk         (core_clock),
    .rst_n_async (host_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (host_reset_at_core_n)
  );

  kdir_reset_sync u_fab_reset_core_sync (
    .clk         (core_clock),
    .rst_n_async (fab_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (fab_reset_at_core_n)
  );

  kdir_reset_sync u_core_reset_host_sync (
    .clk         (host_clock),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_reset_at_host_n)
  );

  kdir_reset_sync u_core_reset_fab_sync (
    .clk         (fab_clock),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_reset_at_fab_n)
  );

endmodule
