`timescale 1ns/1ps
// Four-state reset test of the handshake outputs after each reset sequence.
module kdir_reset_tb;
  import kdir_pkg::*;

  localparam real CORE_PERIOD = 0.952;
  localparam real HOST_PERIOD = 0.833;
  localparam real FAB_PERIOD = 0.800;
  localparam int  PHASES = 4;
  localparam int  CONTROLS = 8;
  localparam int  WINDOW_CYCLES = 64;   // core cycles of checking after each sequence

  // CLOCKS, RESETS AND SCAN
  logic core_clk = 0;
  logic host_clk = 0;
  logic fab_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic host_rst_n = 0;
  logic fab_rst_n = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // FUNCTIONAL PORTS
  logic                     host_rx_valid = 0;
  logic                     host_rx_ready;
  logic [FLIT_BITS-1:0]     host_rx_flit = '0;
  logic                     host_tx_valid;
  logic                     host_tx_ready = 1;
  logic [FLIT_BITS-1:0]     host_tx_flit;
  logic                     fab_rx_valid = 0;
  logic [1:0]               fab_rx_vc = '0;
  logic [FLIT_BITS-1:0]     fab_rx_flit = '0;
  logic [2:0]               fab_rx_credit;
  logic                     fab_tx_valid;
  logic [1:0]               fab_tx_vc;
  logic [FLIT_BITS-1:0]     fab_tx_flit;
  logic [2:0]               fab_tx_credit = '0;
  logic                     mem_req_valid;
  logic                     mem_req_ready = 1;
  logic                     mem_req_write;
  logic [MEM_ADDR_BITS-1:0] mem_req_addr;
  logic [MEM_TAG_BITS-1:0]  mem_req_tag;
  logic [MEM_DATA_BITS-1:0] mem_req_wdata;
  logic [31:0]              mem_req_wmask;
  logic                     mem_rsp_valid = 0;
  logic                     mem_rsp_ready;
  logic [MEM_TAG_BITS-1:0]  mem_rsp_tag = '0;
  logic [MEM_DATA_BITS-1:0] mem_rsp_rdata = '0;

  kdir dut (.*);

  // CLOCKS
  // The three clocks start at unrelated phases and run from time zero.
  initial begin
    #0.11;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end
  initial begin
    #0.29;
    forever #(HOST_PERIOD / 2) host_clk = ~host_clk;
  end
  initial begin
    #0.47;
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  // SETTINGS
  real reset_ns = 8.0;       // pulse width of every reset, the specification's minimum
  int  settle_cycles = 320;  // core cycles from the last release to the check window
  string order = "core,host,fab";
  real release_gap_ns = 0.0;  // wait between two releases at power-up

  // CHECK STATE
  // Each control output is sampled at the falling edges of its own clock.
  string phase_name[PHASES] = '{"power-up", "core_rst_n", "host_rst_n", "fab_rst_n"};
  string control_name[CONTROLS] = '{"host_rx_ready", "host_tx_valid", "fab_rx_credit[0]",
                                    "fab_rx_credit[1]", "fab_rx_credit[2]", "fab_tx_valid",
                                    "mem_req_valid", "mem_rsp_ready"};
  int  samples[PHASES][CONTROLS];
  int  unknown[PHASES][CONTROLS];
  int  data_samples[PHASES][3];
  int  data_unknown[PHASES][3];
  int  credits[PHASES][3];
  logic ready_at_open[PHASES];
  realtime released_at[PHASES];
  realtime ready_at[PHASES];
  bit  checking = 0;
  int  phase = 0;
  int  failures = 0;

  function automatic logic control_value(int index);
    case (index)
      0: return host_rx_ready;
      1: return host_tx_valid;
      2: return fab_rx_credit[0];
      3: return fab_rx_credit[1];
      4: return fab_rx_credit[2];
      5: return fab_tx_valid;
      6: return mem_req_valid;
      7: return mem_rsp_ready;
      default: return 1'b0;
    endcase
  endfunction

  task automatic sample(int first, int last);
    for (int index = first; index <= last; index++) begin
      samples[phase][index]++;
      if ($isunknown(control_value(index))) begin
        if (unknown[phase][index] == 0)
          $display("RESET %s: %s is %b at %.3f ns", phase_name[phase], control_name[index],
                   control_value(index), $realtime);
        unknown[phase][index]++;
      end
    end
  endtask

  // SAMPLING
  // Data outputs matter only while their valid is high, so they are checked in those cycles only.
  always @(negedge host_clk) if (checking) begin
    sample(0, 1);
    if (host_tx_valid === 1'b1) begin
      data_samples[phase][0]++;
      if ($isunknown(host_tx_flit)) data_unknown[phase][0]++;
    end
  end

  always @(negedge fab_clk) begin
    if (checking) begin
      sample(2, 5);
      if (fab_tx_valid === 1'b1) begin
        data_samples[phase][1]++;
        if ($isunknown({fab_tx_vc, fab_tx_flit})) data_unknown[phase][1]++;
      end
    end
    for (int vc = 0; vc < 3; vc++) credits[phase][vc] += (fab_rx_credit[vc] === 1'b1);
  end

  always @(negedge core_clk) if (checking) begin
    sample(6, 7);
    if (mem_req_valid === 1'b1) begin
      data_samples[phase][2]++;
      if ($isunknown({mem_req_write, mem_req_addr, mem_req_tag, mem_req_wdata, mem_req_wmask}))
        data_unknown[phase][2]++;
    end
  end

  always @(posedge host_rx_ready) begin
    if (ready_at[phase] == 0) ready_at[phase] = $realtime;
  end

  // RESET SEQUENCES
  // A reset is asserted at any time and released just after a rising edge of its own clock.
  task automatic release_reset(string name);
    case (name)
      "core": begin @(posedge core_clk); #0.05 core_rst_n = 1; end
      "host": begin @(posedge host_clk); #0.05 host_rst_n = 1; end
      "fab":  begin @(posedge fab_clk);  #0.05 fab_rst_n = 1; end
      default: $fatal(1, "RESET FAIL unknown reset %s in +order", name);
    endcase
    if (name != "fab") released_at[phase] = $realtime;
  endtask

  // The check window opens when the specification says the domain is out of reset: 320 core
  // cycles after a core release (the sweep), 8 host cycles after a host release, and 3 fab
  // cycles after a fabric release (the synchronizer). Credits are counted over the whole phase.
  task automatic settle_and_check(string domain);
    case (domain)
      "core": repeat (settle_cycles) @(posedge core_clk);
      "host": repeat (8) @(posedge host_clk);
      "fab":  repeat (3) @(posedge fab_clk);
    endcase
    ready_at_open[phase] = host_rx_ready;
    checking = 1;
    repeat (WINDOW_CYCLES) @(posedge core_clk);
    checking = 0;
  endtask

  function automatic void split_into(string text, ref string names[$]);
    int start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  // Outputs gated by the reset pins themselves are 0 without a clock edge, from the start to
  // the end of each pulse. core_rst_n lowers host_rx_ready and fab_rx_credit on their own
  // clocks, so these two are checked for it at the end of the pulse only.
  task automatic check_forced_low(string when, bit core, bit host, bit fab, bit clocked);
    bit failed = 0;
    string line = $sformatf("RESET %s:", when);
    if (host || (core && clocked)) begin
      line = {line, $sformatf(" host_rx_ready %b", host_rx_ready)};
      failed |= host_rx_ready !== 1'b0;
    end
    if (fab || (core && clocked)) begin
      line = {line, $sformatf(" fab_rx_credit %b", fab_rx_credit)};
      failed |= fab_rx_credit !== 3'b000;
    end
    if (core) begin
      line = {line, $sformatf(" mem_req_valid %b mem_rsp_ready %b", mem_req_valid, mem_rsp_ready)};
      failed |= {mem_req_valid, mem_rsp_ready} !== 2'b00;
    end
    $display("%s: %s", line, failed ? "FAIL" : "PASS");
    failures += failed;
  endtask

  task automatic pulse(string name);
    case (name)
      "core": core_rst_n = 0;
      "host": host_rst_n = 0;
      "fab":  fab_rst_n = 0;
    endcase
    #0.05 check_forced_low({name, "_rst_n just asserted"}, name == "core", name == "host", name == "fab", 0);
    #(reset_ns - 0.1) check_forced_low({name, "_rst_n at the end of the pulse"}, name == "core",
                                       name == "host", name == "fab", 1);
    #0.05 release_reset(name);
  endtask

  initial begin
    string names[$];
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("release_gap_ns=%f", release_gap_ns));
    split_into(order, names);
    begin
      string sorted[$];
      sorted = names;
      sorted.sort();
      if (sorted.size() != 3 || sorted[0] != "core" || sorted[1] != "fab" || sorted[2] != "host")
        $fatal(1, "RESET FAIL +order must name core, host and fab once each, not %s", order);
    end
    $display("RESET pulses of %.1f ns, release order %s, %.1f ns apart, checks from %0d core cycles after a core release",
             reset_ns, order, release_gap_ns, settle_cycles);

    // POWER-UP
    // Every register and memory starts at X, with all three resets asserted from time zero.
    #0.05 check_forced_low("power-up, just asserted", 1, 1, 1, 0);
    #(reset_ns - 0.1) check_forced_low("power-up, at the end of the pulse", 1, 1, 1, 1);
    #0.05;
    foreach (names[i]) begin
      if (i > 0) #(release_gap_ns);
      release_reset(names[i]);
    end
    settle_and_check("core");

    // EACH RESET ALONE
    // Each is asserted at a time unrelated to the clocks.
    phase = 1;
    #0.37 pulse("core");
    settle_and_check("core");

    phase = 2;
    #0.21 pulse("host");
    settle_and_check("host");

    phase = 3;
    #0.13 pulse("fab");
    settle_and_check("fab");

    report();
    $finish;
  end

  // RESULTS
  task automatic report();
    string line;
    int expected_credits[PHASES][3] = '{'{8, 16, 8}, '{0, 0, 0}, '{0, 0, 0}, '{8, 16, 8}};
    for (int index = 0; index < CONTROLS; index++) begin
      automatic bit failed = 0;
      line = {"RESET ", padded(control_name[index], 16)};
      for (int p = 0; p < PHASES; p++) begin
        line = {line, $sformatf("  %s %0d/%0d X", phase_name[p], unknown[p][index], samples[p][index])};
        failed |= unknown[p][index] != 0 || samples[p][index] == 0;
      end
      $display("%s: %s", line, failed ? "FAIL" : "PASS");
      failures += failed;
    end

    begin
      string data_name[3] = '{"host_tx_flit", "fab_tx_vc, fab_tx_flit",
                              "mem_req_write, _addr, _tag, _wdata, _wmask"};
      string valid_name[3] = '{"host_tx_valid", "fab_tx_valid", "mem_req_valid"};
      for (int group = 0; group < 3; group++) begin
        automatic bit failed = 0;
        automatic int seen = 0;
        for (int p = 0; p < PHASES; p++) begin
          failed |= data_unknown[p][group] != 0;
          seen += data_samples[p][group];
        end
        $display("RESET %s: don't care while %s is low, checked in the %0d samples where it was high: %s",
                 data_name[group], valid_name[group], seen, failed ? "FAIL" : "PASS");
        failures += failed;
      end
    end
    $display("RESET scan_out: don't care in functional mode, not checked");

    // Ready and credits after each sequence, as the specification's reset table gives them.
    for (int p = 0; p < 3; p++) begin
      automatic bit failed = ready_at_open[p] !== 1'b1;
      $display("RESET %s: host_rx_ready is %b when the check window opens, rose %.1f ns after core_rst_n and host_rst_n were both released: %s",
               phase_name[p], ready_at_open[p], ready_at[p] - released_at[p], failed ? "FAIL" : "PASS");
      failures += failed;
    end
    for (int p = 0; p < PHASES; p++) begin
      automatic bit failed = credits[p] != expected_credits[p];
      $display("RESET %s: fab_rx_credit pulses %0d %0d %0d on VC 0 1 2, expected %0d %0d %0d: %s",
               phase_name[p], credits[p][0], credits[p][1], credits[p][2],
               expected_credits[p][0], expected_credits[p][1], expected_credits[p][2],
               failed ? "FAIL" : "PASS");
      failures += failed;
    end

    if (failures != 0) $fatal(1, "RESET FAIL %0d checks", failures);
    $display("RESET PASS");
  endtask

endmodule
