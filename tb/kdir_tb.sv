`timescale 1ns/1ps
// Self-checking top-level testbench of the directory engine.
module kdir_tb #(
  parameter int TXN_DEPTH = 16
);
  import kdir_pkg::*;
  import kdir_ref_pkg::*;
  import kdir_tb_pkg::*;

  // Table entries that socket requests may hold: the general entries less the fabric reserve and
  // the two that admission keeps free, plus the one admitted last
  localparam int FWD_ENTRIES = (TXN_DEPTH / 6 > 4) ? TXN_DEPTH / 6 : 4;
  localparam int LOCAL_ENTRY_LIMIT = TXN_DEPTH - 2 * FWD_ENTRIES - 1;

  // CLOCKS AND RESETS
  logic core_clk = 0;
  logic host_clk = 0;
  logic fab_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic host_rst_n = 0;
  logic fab_rst_n = 0;
  real  core_period = 0.952;
  real  host_period = 0.833;
  real  fab_period = 0.800;
  real  scan_period = 10.0;

  // DUT PORTS
  logic                     host_rx_valid;
  logic                     host_rx_ready;
  logic [FLIT_BITS-1:0]     host_rx_flit;
  logic                     host_tx_valid;
  logic                     host_tx_ready;
  logic [FLIT_BITS-1:0]     host_tx_flit;
  logic                     fab_rx_valid;
  logic [1:0]               fab_rx_vc;
  logic [FLIT_BITS-1:0]     fab_rx_flit;
  logic [2:0]               fab_rx_credit;
  logic                     fab_tx_valid;
  logic [1:0]               fab_tx_vc;
  logic [FLIT_BITS-1:0]     fab_tx_flit;
  logic [2:0]               fab_tx_credit;
  logic                     mem_req_valid;
  logic                     mem_req_ready;
  logic                     mem_req_write;
  logic [MEM_ADDR_BITS-1:0] mem_req_addr;
  logic [MEM_TAG_BITS-1:0]  mem_req_tag;
  logic [MEM_DATA_BITS-1:0] mem_req_wdata;
  logic [31:0]              mem_req_wmask;
  logic                     mem_rsp_valid;
  logic                     mem_rsp_ready;
  logic [MEM_TAG_BITS-1:0]  mem_rsp_tag;
  logic [MEM_DATA_BITS-1:0] mem_rsp_rdata;
  logic [15:0]              scan_out;

  // The design keeps its default depth here. kdir_tb_depth sets another for runs outside sign-off.
  kdir dut (
    .core_clk      (core_clk),
    .host_clk      (host_clk),
    .fab_clk       (fab_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .host_rst_n    (host_rst_n),
    .fab_rst_n     (fab_rst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (host_rx_ready),
    .host_rx_flit  (host_rx_flit),
    .host_tx_valid (host_tx_valid),
    .host_tx_ready (host_tx_ready),
    .host_tx_flit  (host_tx_flit),
    .fab_rx_valid  (fab_rx_valid),
    .fab_rx_vc     (fab_rx_vc),
    .fab_rx_flit   (fab_rx_flit),
    .fab_rx_credit (fab_rx_credit),
    .fab_tx_valid  (fab_tx_valid),
    .fab_tx_vc     (fab_tx_vc),
    .fab_tx_flit   (fab_tx_flit),
    .fab_tx_credit (fab_tx_credit),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_tag   (mem_req_tag),
    .mem_req_wdata (mem_req_wdata),
    .mem_req_wmask (mem_req_wmask),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_tag   (mem_rsp_tag),
    .mem_rsp_rdata (mem_rsp_rdata)
  );

  kdir_tb_host u_host (
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .core_rst_n    (core_rst_n),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (host_rx_ready),
    .host_rx_flit  (host_rx_flit),
    .host_tx_valid (host_tx_valid),
    .host_tx_ready (host_tx_ready),
    .host_tx_flit  (host_tx_flit)
  );

  kdir_tb_fabric u_fabric (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .core_rst_n    (core_rst_n),
    .fab_rx_valid  (fab_rx_valid),
    .fab_rx_vc     (fab_rx_vc),
    .fab_rx_flit   (fab_rx_flit),
    .fab_rx_credit (fab_rx_credit),
    .fab_tx_valid  (fab_tx_valid),
    .fab_tx_vc     (fab_tx_vc),
    .fab_tx_flit   (fab_tx_flit),
    .fab_tx_credit (fab_tx_credit)
  );

  kdir_tb_memory u_memory (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_tag   (mem_req_tag),
    .mem_req_wdata (mem_req_wdata),
    .mem_req_wmask (mem_req_wmask),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_tag   (mem_rsp_tag),
    .mem_rsp_rdata (mem_rsp_rdata)
  );

  // CLOCK GENERATORS
  // The first clock of the design takes +period_ns. Each clock starts at
  // its own random phase so that the crossings see varied alignments.
  task automatic run_clock(ref logic clock, input real period, input real phase);
    real high;
    high = $floor(period * 500.0) / 1000.0;
    #(phase);
    forever begin
      clock = 1;
      #(high);
      clock = 0;
      #(period - high);
    end
  endtask

  string test_name = "workload";
  longint unsigned seed = 1;
  real watchdog_ns = 10000.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    seed_random(seed * 64'd1000003 + test_name.len());
    fork
      run_clock(core_clk, core_period, 0.05 + 0.001 * random_below(400));
      run_clock(host_clk, host_period, 0.05 + 0.001 * random_below(400));
      run_clock(fab_clk, fab_period, 0.05 + 0.001 * random_below(400));
      run_clock(scan_clk, scan_period, 1.0);
    join_none
  end

  always @(posedge core_clk)
    core_cycle++;

  // WATCHDOG
  initial begin
    #1;
    #(watchdog_ns);
    fail("watchdog", $sformatf("test %s did not finish within %0.0f ns (%0d host requests open, %0d posted, %0d H_WB, %0d traffic processes, %s)",
                               test_name, watchdog_ns, u_host.open_requests(), u_host.posted.size(), u_host.writebacks_open,
                               traffic_processes, u_fabric.link_state()));
    u_host.report_open_requests();
    $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

  // PROGRESS
  // A design that stops answering ends the run long before the watchdog:
  // the bench waits for the block, holds nothing back, and nothing leaves
  // the block for SILENCE_NS.
  localparam real SILENCE_NS = 4000.0;
  realtime last_output = 0.0;

  always @(posedge host_clk)
    if (host_tx_valid === 1'b1 && host_tx_ready)
      last_output = $realtime;

  always @(posedge fab_clk)
    if (fab_tx_valid === 1'b1 || fab_rx_credit != 3'b000)
      last_output = $realtime;

  function automatic bit bench_holds();
    return u_fabric.home_hold.size() > 0 || u_fabric.edit_pause.size() > 0 || u_fabric.credit_hold ||
           u_host.tx_hold || u_host.held_responses.size() > 0 || u_memory.holding();
  endfunction

  function automatic bit bench_waits();
    return u_host.open_requests() > 0 || u_fabric.open_keys.size() > 0 || u_fabric.noops_open > 0;
  endfunction

  always @(posedge core_clk) begin
    if ((mem_req_valid === 1'b1 && mem_req_ready) || !core_rst_n || !host_rst_n || !fab_rst_n || bench_holds() ||
        !bench_waits())
      last_output = $realtime;
    if ($realtime - last_output > SILENCE_NS) begin
      fail("progress", $sformatf("nothing left the block for %0.0f ns while the bench waits (%0d host requests open, %s)",
                                 SILENCE_NS, u_host.open_requests(), u_fabric.link_state()));
      u_host.report_open_requests();
      finish_test();
    end
  end

  // RESETS
  task automatic release_reset(int which);
    case (which)
      0: begin @(posedge core_clk); #0.05; core_rst_n = 1; end
      1: begin @(posedge host_clk); #0.05; host_rst_n = 1; end
      default: begin @(posedge fab_clk); #0.05; fab_rst_n = 1; end
    endcase
  endtask

  // Assert one reset at a random moment, hold it for at least 8 ns, and
  // release it on its own clock.
  task automatic pulse_reset(int which);
    #(0.001 * random_below(300));
    case (which)
      0: core_rst_n = 0;
      1: host_rst_n = 0;
      default: fab_rst_n = 0;
    endcase
    note($sformatf("%s asserted", which == 0 ? "core_rst_n" : which == 1 ? "host_rst_n" : "fab_rst_n"));
    if (which == 0) begin
      model.home_ready = 0;
      model.home_ready_time = $realtime;
      model.bank_enable = 8'hff;
      model.bank_enable_time = $realtime;
    end
    #(10.0 + 0.001 * random_below(20000));
    release_reset(which);
    note($sformatf("%s released", which == 0 ? "core_rst_n" : which == 1 ? "host_rst_n" : "fab_rst_n"));
  endtask

  // CONFIGURATION
  task automatic configure(logic [7:0] address, logic [31:0] value);
    logic [31:0] result;
    bit ok;
    u_fabric.config_write(address, value, result, ok);
    if (!ok)
      fail("configuration", $sformatf("write of register %02h was not acknowledged", address));
  endtask

  task automatic wait_link_up();
    int unsigned waited;
    waited = 0;
    while (host_rx_ready !== 1'b1 || u_fabric.credits[0] < receive_depth(0) || u_fabric.credits[1] < receive_depth(1) ||
           u_fabric.credits[2] < receive_depth(2)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail("bring-up", $sformatf("links not up after reset: host_rx_ready %b, fabric credits %0d %0d %0d",
                                   host_rx_ready, u_fabric.credits[0], u_fabric.credits[1], u_fabric.credits[2]));
        if (host_rx_ready !== 1'b1 || u_fabric.credits[0] == 0 || u_fabric.credits[1] == 0 || u_fabric.credits[2] == 0)
          finish_test();
        return;
      end
    end
  endtask

  // NODE_ID is written after another register, whose F_CFG_ACK then shows
  // the reset value 0 as src. BANK_ENABLE and an EDIT_TIMEOUT of 0x100 are
  // left at their reset values.
  task automatic write_registers(logic [15:0] timeout);
    configure(REG_MGMT_NODE, MGMT_NODE);
    configure(REG_NODE_ID, THIS_NODE);
    configure(REG_RC_BASE, RC_BASE_VALUE);
    configure(REG_DIR_BASE, DIR_BASE_VALUE);
    if (timeout != 16'h0100)
      configure(REG_EDIT_TIMEOUT, timeout);
  endtask

  // Refusals while HOME_READY is 0, then normal service.
  task automatic probe_home_ready();
    line_t line;
    line_t remote;
    bit ok;
    int unsigned host_refusals;
    int unsigned fabric_refusals;
    host_refusals = u_host.error_replies[STATUS_REFUSED];
    fabric_refusals = u_fabric.error_replies[STATUS_REFUSED];
    line = make_line(THIS_NODE, 0, 7, 900);
    remote = make_line(2, 3, 7, 901);
    u_host.issue(0, H_RD_SHARED, line);
    u_host.issue(1, H_RD_OWN, remote);
    u_host.issue(0, H_UPGRADE, remote);
    u_host.issue(1, H_EVICT, line);
    u_fabric.home_read(2, line, ok);
    u_fabric.home_own(3, line, ok);
    u_fabric.home_evict(4, line, ok);
    u_host.wait_idle(4000);
    if (u_host.error_replies[STATUS_REFUSED] != host_refusals + 4)
      fail("home ready", $sformatf("%0d of 4 socket requests while HOME_READY is 0 were refused",
                                   u_host.error_replies[STATUS_REFUSED] - host_refusals));
    if (u_fabric.error_replies[STATUS_REFUSED] != fabric_refusals + 3)
      fail("home ready", $sformatf("%0d of F_RD_SHARED, F_RD_OWN and F_UNLINK while HOME_READY is 0 were refused",
                                   u_fabric.error_replies[STATUS_REFUSED] - fabric_refusals));
  endtask

  task automatic bring_up(logic [15:0] timeout);
    #(20.0 + 0.001 * random_below(10000));
    fork
      release_reset(0);
      release_reset(1);
      release_reset(2);
    join
    wait_link_up();
    write_registers(timeout);
    probe_home_ready();
    configure(REG_HOME_READY, 1);
  endtask

  // Software rebuild after a core reset: the sockets are flushed, every
  // other node drops this node from its lists, and the home entries in DRAM
  // are rewritten as UNCACHED with the last value of each line in memory.
  task automatic rebuild_after_core_reset();
    foreach (model.lines[line]) begin
      kdir_ref_line entry;
      entry = model.lines[line];
      if (entry.unknown)
        continue;
      entry.socket_state[0] = ST_I;
      entry.socket_state[1] = ST_I;
      entry.writeback_pending[0] = 0;
      entry.writeback_pending[1] = 0;
      entry.socket_busy[0] = 0;
      entry.socket_busy[1] = 0;
      if (line[39:34] == THIS_NODE) begin
        while (entry.members.size() > 0)
          model.remove_member(entry, entry.members[0]);
        u_memory.write_home_line(line, model.current(entry));
      end else begin
        model.remove_member(entry, THIS_NODE);
        entry.memory = model.current(entry);
      end
      model.touch(entry);
    end
    begin
      logic [MEM_ADDR_BITS-1:0] entries[$];
      foreach (u_memory.beats[address])
        if (u_memory.in_dir_region(address))
          entries.push_back(address);
      foreach (entries[i])
        u_memory.beats.delete(entries[i]);
    end
  endtask

  // LINE POOLS
  line_t home_pool[$];
  line_t remote_pool[$];
  bit    traffic_on = 0;
  bit    workload_on = 0;
  int unsigned traffic_processes = 0;
  bit    node_busy[bit [47:0]];

  function automatic void make_pools(int unsigned home_lines, int unsigned remote_lines, int unsigned sets);
    home_pool.delete();
    remote_pool.delete();
    for (int i = 0; i < home_lines; i++)
      home_pool.push_back(make_line(THIS_NODE, random_below(8), 16 + i % sets, 40 + i));
    for (int i = 0; i < remote_lines; i++)
      remote_pool.push_back(make_line(node_t'(1 + i % BENCH_NODE_COUNT), 2 + i % 3, 16 + i % sets, 200 + i));
  endfunction

  function automatic line_t pick_line(int unsigned home_percent);
    if (home_pool.size() > 0 && (remote_pool.size() == 0 || random_percent(home_percent)))
      return home_pool[random_below(home_pool.size())];
    return remote_pool[random_below(remote_pool.size())];
  endfunction

  // RANDOM TRAFFIC
  // The traffic processes run from time 0 and work while traffic_on is set.
  int unsigned socket_gap = 8;
  int unsigned node_gap = 12;
  int unsigned home_percent = 40;
  int unsigned traffic_nodes = 4;

  task automatic socket_traffic(int socket);
    forever begin
      line_t line;
      kdir_ref_line entry;
      wait (traffic_on && remote_pool.size() + home_pool.size() > 0);
      traffic_processes++;
      line = pick_line(home_percent);
      entry = model.get(line);
      if (!entry.unknown && !u_host.is_open(socket, line) && host_rst_n && core_rst_n &&
          u_host.open_requests() < 30)
        u_host.random_request(socket, line);
      traffic_processes--;
      repeat (random_range(1, socket_gap))
        @(posedge host_clk);
    end
  endtask

  task automatic node_traffic(node_t node);
    forever begin
      line_t line;
      kdir_ref_line entry;
      bit ok;
      bit [47:0] key;
      int unsigned pick;
      wait (traffic_on && node <= traffic_nodes && remote_pool.size() + home_pool.size() > 0);
      traffic_processes++;
      line = pick_line(home_percent);
      entry = model.get(line);
      key = {2'b00, node, line};
      if (!entry.unknown && !node_busy.exists(key) && line[39:34] != node && fab_rst_n && core_rst_n) begin
        node_busy[key] = 1;
        pick = random_below(100);
        if (line[39:34] == model.this_node) begin
          if (model.is_member(entry, node))
            if (pick < 45)
              u_fabric.home_evict(node, line, ok);
            else
              u_fabric.home_own(node, line, ok);
          else if (pick < 65)
            u_fabric.home_read(node, line, ok);
          else
            u_fabric.home_own(node, line, ok);
        end else begin
          if (pick < 8)
            u_fabric.remote_recall(line, ok);
          else if (model.is_member(entry, node))
            if (pick < 50)
              u_fabric.remote_evict(node, line, ok);
            else
              u_fabric.remote_own(node, line, ok);
          else if (pick < 70)
            u_fabric.remote_read(node, line, ok);
          else
            u_fabric.remote_own(node, line, ok);
        end
        node_busy.delete(key);
      end
      traffic_processes--;
      repeat (random_range(1, node_gap))
        @(posedge fab_clk);
    end
  endtask

  initial begin
    fork
      socket_traffic(0);
      socket_traffic(1);
    join_none
    for (int n = 1; n <= BENCH_NODE_COUNT; n++)
      fork
        automatic node_t node = node_t'(n);
        node_traffic(node);
      join_none
  end

  function automatic void start_traffic(int unsigned sockets, int unsigned nodes, int unsigned home, int unsigned count);
    socket_gap = sockets;
    node_gap = nodes;
    home_percent = home;
    traffic_nodes = count;
    traffic_on = 1;
  endfunction

  task automatic stop_traffic();
    int unsigned waited;
    traffic_on = 0;
    workload_on = 0;
    waited = 0;
    while (traffic_processes > 0 && waited < 20000) begin
      @(posedge fab_clk);
      waited++;
    end
    if (traffic_processes > 0)
      fail("bench", $sformatf("%0d traffic processes still wait for their exchanges", traffic_processes));
  endtask

  // DRAIN AND VERDICT
  task automatic drain(int unsigned limit_cycles);
    int unsigned waited;
    u_host.wait_idle(limit_cycles);
    waited = 0;
    while ((u_fabric.open_keys.size() > 0 || u_fabric.block_edits.size() > 0 || u_fabric.noops_open > 0 ||
            u_fabric.waiting_requests.size() > 0 || u_fabric.queued(VC_REQ) > 0 || u_fabric.queued(VC_FWD) > 0 ||
            u_fabric.queued(VC_RSP) > 0) && waited < limit_cycles) begin
      @(posedge fab_clk);
      waited++;
    end
    if (waited >= limit_cycles) begin
      fail("drain", $sformatf("fabric exchanges still open: %0d replies awaited, %0d edits of this node, %0d forwards",
                              u_fabric.open_keys.size(), u_fabric.block_edits.size(), u_fabric.noops_open));
      foreach (u_fabric.block_edits[line])
        fail("drain", $sformatf("no F_DONE for request %02h of line %010h (txn %02h) granted at %0.3f ns",
                                u_fabric.block_edits[line].kind, line, u_fabric.block_edits[line].txn,
                                u_fabric.block_edits[line].granted_at));
    end
    repeat (300)
      @(posedge core_clk);
    for (int v = 0; v < 3; v++)
      if (u_fabric.credits[v] != receive_depth(v) && fab_rst_n)
        fail("fabric credit", $sformatf("VC %0d holds %0d credits when idle, expected %0d", v, u_fabric.credits[v],
                                        receive_depth(v)));
    if (u_memory.in_flight() != 0)
      fail("memory port", $sformatf("%0d memory reads still in flight when idle", u_memory.in_flight()));
  endtask

  task automatic finish_test();
    $display("STATS host: %0d requests, %0d replies, %0d snoops, errors %0d/%0d/%0d, %0d reports, %0d lost",
             u_host.requests_sent, u_host.replies, u_host.snoops, u_host.error_replies[STATUS_ECC],
             u_host.error_replies[STATUS_TIMEOUT], u_host.error_replies[STATUS_REFUSED], u_host.reports,
             u_host.lost_requests);
    $display("STATS host: H_WB answered %0d H_ACK, %0d H_ERR REFUSED", u_host.writeback_acks, u_host.writeback_refusals);
    $display("STATS fabric: %0d messages in, %0d out, %0d requests served, %0d forwards served, %0d bench edits, %0d reports, %0d refusals",
             u_fabric.messages_received, u_fabric.messages_sent, u_fabric.requests_served, u_fabric.forwards_served,
             u_fabric.edits_done, u_fabric.reports.size(), u_fabric.forward_refusals);
    $display("STATS fabric link: %s", u_fabric.link_state());
    $display("STATS memory: %0d reads, %0d writes, %0d replies, %0d at most in flight, %0d replies back to back",
             u_memory.reads, u_memory.writes, u_memory.replies, u_memory.most_in_flight, u_memory.longest_reply_run);
    $display("FIGURE cycles %0d", core_cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endtask

  // TESTS
  `include "kdir_tb_tests.svh"

  // Each test runs in a process of its own, which keeps the compiled
  // processes small.
  bit test_started = 0;
  bit test_finished = 0;
  bit known_test = 0;

  initial begin wait (test_started); if (test_name == "workload")   begin known_test = 1; test_workload();   test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "reset_core") begin known_test = 1; test_reset(0);     test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "reset_host") begin known_test = 1; test_reset(1);     test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "reset_fab")  begin known_test = 1; test_reset(2);     test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "reset_phase") begin known_test = 1; test_reset_phase(); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "table_full") begin known_test = 1; test_table_full(); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "credits")    begin known_test = 1; test_credits();    test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "memory")     begin known_test = 1; test_memory();     test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "evict")      begin known_test = 1; test_evict();      test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "ecc")        begin known_test = 1; test_ecc();        test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "config")     begin known_test = 1; test_config();     test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "protocol")   begin known_test = 1; test_protocol();   test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "cases")      begin known_test = 1; test_cases();      test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "evict_purge") begin known_test = 1; evict_purge();   test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "error_src")  begin known_test = 1; error_src();       test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "socket_wait") begin known_test = 1; test_socket_wait(); test_finished = 1; end end

  initial begin
    #1;
    wait (test_started);
    #1;
    if (!known_test)
      test_finished = 1;
  end

  // EDIT_TIMEOUT at bring-up and the watchdog of each test
  function automatic logic [15:0] first_timeout();
    case (test_name)
      "workload", "config", "socket_wait": return 16'h0100;
      "reset_core", "reset_host", "reset_fab", "reset_phase": return 16'd4;
      default: return 16'd0;
    endcase
  endfunction

  initial begin
    #0.01;
    // about 1.5 times the run's length on a working design
    case (test_name)
      "workload": watchdog_ns = 20000.0;
      "protocol": watchdog_ns = 33000.0;
      "credits": watchdog_ns = 17000.0;
      "cases": watchdog_ns = 36000.0;
      "reset_core": watchdog_ns = 20000.0;
      "reset_phase": watchdog_ns = 12000.0;
      "table_full": watchdog_ns = 18000.0;
      "reset_host": watchdog_ns = 16000.0;
      "reset_fab": watchdog_ns = 27000.0;
      "evict": watchdog_ns = 33000.0;
      "evict_purge": watchdog_ns = 5500.0;
      "error_src": watchdog_ns = 1200.0;
      "ecc": watchdog_ns = 75000.0;
      "config", "memory": watchdog_ns = 18000.0;
      "socket_wait": watchdog_ns = 6000.0;
      default: watchdog_ns = 10000.0;
    endcase
    bring_up(first_timeout());
    test_started = 1;
    wait (test_finished);
    if (!known_test)
      fail("bench", $sformatf("unknown test %s", test_name));
    stop_traffic();
    drain(8000);
    finish_test();
  end

endmodule
