// Test programs of the top-level testbench, included in kdir_tb.

  // COMMON STEPS
  task automatic wait_cycles(int unsigned cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_host_idle();
    u_host.wait_idle(8000);
  endtask

  function automatic void allow_status(line_t line, logic [1:0] status);
    kdir_ref_line entry;
    entry = model.get(line);
    entry.allowed_status[status] = 1;
  endfunction

  function automatic void allow_pool_status(logic [1:0] status);
    foreach (home_pool[i])
      allow_status(home_pool[i], status);
    foreach (remote_pool[i])
      allow_status(remote_pool[i], status);
  endfunction

  // Gives a home line a value of its own in DRAM.
  function automatic void load_home_line(line_t line);
    kdir_ref_line entry;
    line_data_t value;
    entry = model.get(line);
    value = random_data();
    u_memory.write_home_line(line, value);
    model.write_value(entry, value);
  endfunction

  function automatic bit report_seen(line_t line, logic [1:0] status);
    foreach (u_fabric.reports[i])
      if (u_fabric.reports[i].line == line && u_fabric.reports[i].status == status)
        return 1;
    return 0;
  endfunction

  // The report and the error reply travel on different links.
  task automatic expect_report(line_t line, logic [1:0] status);
    int unsigned waited;
    waited = 0;
    while (!report_seen(line, status) && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    if (!report_seen(line, status))
      fail("error report", $sformatf("no report with status %0d for line %010h", status, line));
  endtask

  // WORKLOAD
  // Fixed arrays: the simulator mishandles queues picked from an array by
  // a variable index.
  line_t workload_host[2][8][8];
  line_t workload_fabric[8][8];
  int unsigned workload_count = 0;

  task automatic workload_host_traffic();
    int socket;
    socket = 0;
    traffic_processes++;
    while (workload_on) begin
      int unsigned bank;
      int owner;
      logic [4:0] opcode;
      line_t choices[$];
      bank = random_below(8);
      if (random_percent(50)) begin
        opcode = H_UPGRADE;
        owner = socket;
      end else begin
        opcode = H_EVICT;
        owner = 1 - socket;
      end
      for (int i = 0; i < workload_count; i++)
        if (!u_host.is_open(socket, workload_host[owner][bank][i]))
          choices.push_back(workload_host[owner][bank][i]);
      if (choices.size() > 0)
        u_host.issue(socket, opcode, choices[random_below(choices.size())]);
      else
        @(posedge host_clk);
      socket = 1 - socket;
    end
    traffic_processes--;
  endtask

  task automatic workload_fabric_traffic();
    traffic_processes++;
    while (workload_on) begin
      if (u_fabric.queued(VC_FWD) < 4 && u_fabric.noops_open < 120) begin
        int unsigned bank;
        bank = random_below(8);
        u_fabric.neighbour_noop(node_t'(1 + random_below(BENCH_NODE_COUNT)),
                                workload_fabric[bank][random_below(workload_count)]);
      end else
        @(posedge fab_clk);
    end
    traffic_processes--;
  endtask

  task automatic install_workload_lines(int unsigned per_bank, int unsigned first_tag, bit one_bank,
                                        int unsigned bank_choice);
    workload_count = per_bank;
    for (int bank = 0; bank < 8; bank++)
      for (int i = 0; i < per_bank; i++) begin
        int unsigned real_bank;
        real_bank = one_bank ? bank_choice : bank;
        for (int socket = 0; socket < 2; socket++)
          workload_host[socket][bank][i] = make_line(node_t'(1 + (i + socket) % BENCH_NODE_COUNT), real_bank,
                                                     random_below(256), first_tag + 64 * bank + 8 * i + socket);
        workload_fabric[bank][i] = make_line(node_t'(1 + i % BENCH_NODE_COUNT), real_bank, random_below(256),
                                             first_tag + 64 * bank + 8 * i + 2);
      end

    // the sockets own their lines, the node holds the fabric lines alone
    for (int bank = 0; bank < 8; bank++)
      for (int i = 0; i < per_bank; i++) begin
        u_host.issue(0, H_RD_OWN, workload_host[0][bank][i]);
        u_host.issue(1, H_RD_OWN, workload_host[1][bank][i]);
        u_host.issue(i % 2, H_RD_SHARED, workload_fabric[bank][i]);
      end
    wait_host_idle();
  endtask

  task automatic test_workload();
    longint unsigned start_cycle;
    longint unsigned window;
    int unsigned accepted;
    int unsigned figure;
    int unsigned host_start;
    int unsigned fabric_start;
    longint unsigned open_sum;
    int unsigned ready_low;
    int unsigned forward_starved;
    int unsigned reply_starved;

    u_fabric.home_delay_max = 2;
    u_memory.latency_max = 20;
    install_workload_lines(6, 1000, 0, 0);

    u_fabric.slot_hold_max = 0;
    u_memory.ready_percent = 100;
    workload_on = 1;
    fork
      workload_host_traffic();
      workload_fabric_traffic();
    join_none
    wait_cycles(1500);

    counting = 1;
    start_cycle = core_cycle;
    host_start = u_host.requests_accepted;
    fabric_start = u_fabric.forwards_accepted;
    open_sum = 0;
    ready_low = 0;
    forward_starved = 0;
    reply_starved = 0;
    repeat (10500) begin
      @(posedge core_clk);
      open_sum += u_host.open_requests();
      if (host_rx_ready !== 1'b1)
        ready_low++;
      if (u_fabric.queued(VC_FWD) > 0 && u_fabric.credits[VC_FWD] == 0)
        forward_starved++;
      if (u_fabric.block_credits[VC_RSP] == 0)
        reply_starved++;
    end
    counting = 0;
    window = core_cycle - start_cycle;
    accepted = (u_host.requests_accepted - host_start) + (u_fabric.forwards_accepted - fabric_start);
    figure = (accepted * 1000 + window / 2) / window;
    $display("STATS workload: %0d host requests and %0d fabric forwards accepted in %0d core_clk cycles",
             u_host.requests_accepted - host_start, u_fabric.forwards_accepted - fabric_start, window);
    $display("STATS workload: %0.1f host requests open on average, host_rx_ready low in %0d core_clk cycles",
             real'(open_sum) / 10500.0, ready_low);
    $display("STATS workload: host requests answered %0.1f core_clk cycles after they were offered, on average",
             u_host.reply_time_sum / (core_period * (u_host.reply_time_count > 0 ? u_host.reply_time_count : 1)));
    $display("STATS workload: %0d host_tx flits, %0d of them in the host_clk cycle after another", u_host.tx_flits,
             u_host.tx_back_to_back);
    $display("STATS workload: a forward waits for a forward-VC credit in %0d core_clk cycles", forward_starved);
    $display("STATS workload: the block holds no response-VC credit in %0d core_clk cycles", reply_starved);
    $display("FIGURE requests_per_kcycle %0d", figure);
    if (figure < 2000)
      fail("throughput", $sformatf("%0d requests per 1000 core_clk cycles, the specification's goal is 2000", figure));

  endtask

  // RESETS IN MID-TRAFFIC
  task automatic test_reset(int which);
    line_t probe;
    int unsigned probes;

    make_pools(6, 14, 4);
    allow_pool_status(STATUS_TIMEOUT);
    start_traffic(6, 12, 45, 4);
    wait_cycles(1500 + random_below(1000));

    // a core reset comes twice, so that the registers meet it in two
    // different states
    for (int round = 0; round < (which == 0 ? 2 : 1); round++) begin
    probes = u_host.probes_checked;

    // cut a message: one of this node's messages, or one to it for a link reset
    begin
      int unsigned waited;
      bit cut;
      waited = 0;
      cut = 0;
      while (!cut && waited < 3000) begin
        wait_cycles(1);
        waited++;
        case (which)
          0: cut = u_host.receive_flits.size() > 0 || u_fabric.receive_flits.size() > 0;
          1: cut = u_host.send_started || u_host.receive_flits.size() > 0;
          default: cut = u_fabric.send_started || u_fabric.receive_flits.size() > 0;
        endcase
      end
      if (!cut)
        note("no message was in transfer when the reset came");
    end

    if (which == 0) begin
      // the node restarts: the sockets and other nodes stop, then software rebuilds
      probe = make_line(THIS_NODE, 1, 9, 777 + 2 * round);
      fork
        pulse_reset(0);
        begin
          #0.5;
          traffic_on = 0;

          // offered during the reset, so that it stands in the first cycle after
          #5.0;
          u_host.issue(0, H_RD_SHARED, probe);
        end
      join
      restart_after_core_reset(400, 600);
    end else begin
      pulse_reset(which);
      if (which == 1) begin
        probe = make_line(THIS_NODE, 1, 9, 778);
        if (!u_host.is_open(0, probe))
          u_host.issue(0, H_RD_SHARED, probe);
      end
    end
    wait_cycles(2000);
    if (which != 2 && u_host.probes_checked == probes)
      fail("bench", "no request was offered in the first cycle after the reset");
    end

    // two more link resets at random points of the traffic
    if (which != 0)
      repeat (2) begin
        wait_cycles(random_below(800));
        pulse_reset(which);
        wait_cycles(800);
      end

    if (which == 0)
      test_reset_phase();
    if (which == 2)
      gather_cut_rounds();
  endtask

  // FABRIC RESET WHILE A DATA MESSAGE IS GATHERED
  // The data rows of F_DATA and H_DATA leave through one gather buffer, one
  // message at a time. In each round a node reads a home line that nobody
  // holds, so that its F_DATA gathers from the staging buffer, while the
  // sockets read four other home lines whose H_DATA messages wait for the
  // buffer. fab_rst_n falls one core_clk cycle later than in the round
  // before, so that the rounds step across the span from the memory replies
  // to the F_DATA leaving. The F_DATA may be lost; every H_DATA must carry
  // its own line, which the host model checks, and a socket read and a
  // fabric read after the reset must both be answered.
  localparam int unsigned GATHER_CUT_ROUNDS = 16;
  localparam int unsigned GATHER_CUT_LEAD   = 6;    // core_clk cycles from the first socket read to the fabric read
  localparam int unsigned GATHER_CUT_FIRST  = 88;   // core_clk cycles from the fabric read to the first reset

  task automatic gather_cut_rounds();
    line_t fabric_line;
    line_t socket_lines[4];
    line_t probe;
    int unsigned keep_ready;
    int unsigned keep_min;
    int unsigned keep_max;
    int unsigned probes;
    bit ok;

    stop_traffic();
    drain(8000);
    keep_ready = u_memory.ready_percent;
    keep_min = u_memory.latency_min;
    keep_max = u_memory.latency_max;
    u_memory.ready_percent = 100;
    u_memory.latency_min = 20;
    u_memory.latency_max = 20;

    for (int unsigned round = 0; round < GATHER_CUT_ROUNDS; round++) begin
      fabric_line = make_line(THIS_NODE, round % 8, 50, 3000 + 8 * round);
      load_home_line(fabric_line);
      foreach (socket_lines[k]) begin
        socket_lines[k] = make_line(THIS_NODE, (round + k + 1) % 8, 51 + k, 3001 + 8 * round + k);
        load_home_line(socket_lines[k]);
      end
      wait_cycles(1);
      fork
        begin
          bit read_ok;
          wait_cycles(GATHER_CUT_LEAD);
          u_fabric.home_read(node_t'(1 + round % BENCH_NODE_COUNT), fabric_line, read_ok);
        end
        foreach (socket_lines[k]) begin
          automatic int unsigned index = k;
          wait_cycles(index);
          u_host.issue(index % 2, H_RD_SHARED, socket_lines[index]);
        end
        begin
          wait_cycles(GATHER_CUT_LEAD + GATHER_CUT_FIRST + round);
          pulse_reset(2);
        end
      join
      wait_link_up();
      u_host.wait_idle(4000);
      drain(4000);

      // data messages leave on both links after the reset
      probes = u_host.replies;
      probe = make_line(THIS_NODE, round % 8, 56, 3006 + 8 * round);
      load_home_line(probe);
      u_host.issue(0, H_RD_SHARED, probe);
      u_host.wait_idle(2000);
      if (u_host.replies == probes)
        fail("gather", $sformatf("round %0d: no H_DATA after the fabric reset", round));
      probe = make_line(THIS_NODE, round % 8, 57, 3007 + 8 * round);
      load_home_line(probe);
      u_fabric.home_read(node_t'(1 + (round + 1) % BENCH_NODE_COUNT), probe, ok);
      if (!ok)
        fail("gather", $sformatf("round %0d: no F_DATA after the fabric reset", round));
    end

    u_memory.ready_percent = keep_ready;
    u_memory.latency_min = keep_min;
    u_memory.latency_max = keep_max;
  endtask

  // Software brings the node back after a core reset, and the traffic goes
  // on with lines from the given tag numbers up, because lines that the
  // reset cut are no longer tracked.
  task automatic restart_after_core_reset(int unsigned home_tag, int unsigned remote_tag);
    model.this_node = 0;
    u_fabric.mgmt_node = 0;
    wait_link_up();
    stop_traffic();
    u_host.wait_idle(4000);
    drain(8000);
    write_registers(16'd4);
    probe_home_ready();
    rebuild_after_core_reset();
    configure(REG_HOME_READY, 1);
    make_pools(6, 14, 4);
    foreach (home_pool[i])
      home_pool[i] = make_line(THIS_NODE, random_below(8), 40 + i % 4, home_tag + i);
    foreach (remote_pool[i])
      remote_pool[i] = make_line(node_t'(1 + i % BENCH_NODE_COUNT), 2 + i % 3, 40 + i % 4, remote_tag + i);
    allow_pool_status(STATUS_TIMEOUT);
    start_traffic(6, 12, 45, 4);
  endtask

  // CORE RESET AT A CHOSEN PHASE
  // The socket and the neighbour take host_rx_ready and fab_rx_credit
  // SAMPLE_LEAD_NS before their clock edges, as their input paths would.
  // Each round waits for a cycle in which one link moves a data flit or a
  // credit and drops core_rst_n inside that lead, ahead of the edge that ends
  // the cycle. Both sides must then count the flit or the credit alike: the
  // neighbour holds exactly 8, 16 and 8 credits when idle, and every later
  // socket request is answered.
  localparam real SAMPLE_LEAD_NS = 0.3;

  task automatic core_reset_at_phase(bit on_host, real ahead_ns, output bit found);
    int unsigned waited;
    realtime next_edge;
    found = 0;
    waited = 0;
    while (!found && waited < 3000) begin
      if (on_host) begin
        @(negedge host_clk);
        next_edge = $realtime + host_period - $floor(host_period * 500.0) / 1000.0;
        #0.001;
        found = u_host.send_started && host_rx_valid && host_rx_ready === 1'b1;
      end else begin
        @(negedge fab_clk);
        next_edge = $realtime + fab_period - $floor(fab_period * 500.0) / 1000.0;
        #0.001;
        found = fab_rx_credit != 3'b000;
      end
      waited++;
    end
    if (!found)
      return;
    #(next_edge - ahead_ns - $realtime);
    core_rst_n = 0;
    note($sformatf("core_rst_n asserted %0.3f ns before a %s edge that ends a cycle with %s", ahead_ns,
                   on_host ? "host_clk" : "fab_clk",
                   on_host ? (u_host.send_is_response ? "a data flit of H_SNP_RSP" : "a data flit of H_WB")
                           : $sformatf("fab_rx_credit %b", fab_rx_credit)));
    model.home_ready = 0;
    model.home_ready_time = $realtime;
    model.bank_enable = 8'hff;
    model.bank_enable_time = $realtime;
  endtask

  task automatic test_reset_phase();
    real ahead[4] = '{0.04, 0.12, 0.20, 0.28};
    line_t owned[4];
    line_t probe;
    int unsigned probes;
    bit found;

    if (!traffic_on) begin
      make_pools(6, 14, 4);
      allow_pool_status(STATUS_TIMEOUT);
      start_traffic(6, 12, 45, 4);
      wait_cycles(800);
    end
    u_host.input_path_ns = SAMPLE_LEAD_NS;
    u_fabric.input_path_ns = SAMPLE_LEAD_NS;
    u_host.early_sample = 1;
    u_fabric.early_sample = 1;

    for (int round = 0; round < 8; round++) begin
      automatic bit on_host = round % 2 == 0;
      probes = u_host.probes_checked;

      // Socket 0 takes four lines in M and writes them back around the reset.
      // Each H_WB waits in the socket until its line's H_RD_OWN is answered.
      if (on_host) begin
        foreach (owned[k]) begin
          owned[k] = make_line(THIS_NODE, k, 48 + round, 1400 + 8 * round + k);
          u_host.issue(0, H_RD_OWN, owned[k]);
        end
        fork
          begin
            automatic line_t lines[4] = owned;
            foreach (lines[k])
              if (core_rst_n)
                u_host.issue(0, H_WB, lines[k]);
          end
        join_none
      end

      core_reset_at_phase(on_host, ahead[round / 2], found);
      if (!found) begin
        fail("bench", $sformatf("round %0d: no %s within 3000 cycles", round,
                                on_host ? "data flit on host_rx" : "credit on fab_rx_credit"));
        continue;
      end
      probe = make_line(THIS_NODE, 1, 9, 801 + round);
      fork
        begin
          #(10.0 + 0.001 * random_below(5000));
          release_reset(0);
          note("core_rst_n released");
        end
        begin
          #0.5;
          traffic_on = 0;
          #5.0;
          u_host.issue(0, H_RD_SHARED, probe);
        end
      join
      restart_after_core_reset(2000 + 32 * round, 2016 + 32 * round);
      if (u_host.probes_checked == probes)
        fail("bench", "no request was offered in the first cycle after the reset");
    end

    u_host.early_sample = 0;
    u_fabric.early_sample = 0;
  endtask

  // TABLE FULL, FORWARDS AND REQUESTS FROM ANOTHER NODE
  task automatic test_table_full();
    line_t held[$];
    line_t held_by_node[$];
    int unsigned finished;
    int unsigned started;
    int unsigned waited;
    int unsigned pulses_before;
    int unsigned answered;

    // lines that the node holds alone, for forwards; the last four only
    // get F_NEIGHBOUR that leave the pointers as they are
    for (int i = 0; i < 12; i++)
      held_by_node.push_back(make_line(3, i % 8, 30 + i, 3000 + i));
    foreach (held_by_node[i])
      u_host.issue(i % 2, H_RD_SHARED, held_by_node[i]);
    wait_host_idle();

    // local edits fill the table while their home holds every request
    for (int i = 0; i < 40; i++) begin
      held.push_back(make_line(2, i % 8, 60 + i, 3100 + i));
      u_fabric.home_hold[held[i]] = 1;
    end
    // local requests may hold general - ENTRY_RESERVE - 1 entries, 7 at TXN_DEPTH 16
    fork
      for (int i = 0; i < 32; i++)
        u_host.issue(i % 2, i % 3 == 0 ? H_RD_OWN : H_RD_SHARED, held[i]);
    join_none
    wait_cycles(600);
    begin
      int unsigned at_homes;
      at_homes = 0;
      foreach (u_fabric.waiting_requests[line])
        at_homes += u_fabric.waiting_requests[line];
      note($sformatf("%0d requests of this node wait at their homes", at_homes));
      if (at_homes != LOCAL_ENTRY_LIMIT)
        fail("table full", $sformatf("%0d fabric requests left for 32 socket misses to silent homes, expected %0d",
                                     at_homes, LOCAL_ENTRY_LIMIT));
    end

    // the other node's requests and forwards must still be served
    finished = 0;
    started = 0;
    for (int i = 0; i < 24; i++) begin
      automatic line_t line = make_line(THIS_NODE, i % 8, 90 + i, 3200 + i);
      automatic node_t node = node_t'(i % 2 == 0 ? 2 : 4);
      automatic bit take = i % 3 == 0;
      started++;
      fork
        begin
          bit ok;
          if (take)
            u_fabric.home_own(node, line, ok);
          else
            u_fabric.home_read(node, line, ok);
          finished++;
        end
      join_none
    end
    for (int i = 0; i < 8; i++) begin
      automatic line_t line = held_by_node[i];
      automatic bit read = i % 2 == 0;
      started++;
      fork
        begin
          bit ok;
          if (read)
            u_fabric.remote_read(4, line, ok);
          else
            u_fabric.remote_own(1, line, ok);
          finished++;
        end
      join_none
    end
    for (int i = 0; i < 16; i++)
      u_fabric.neighbour_noop(2, held_by_node[8 + i % 4]);

    // every register, with the table full
    configure(REG_NODE_ID, THIS_NODE);
    configure(REG_BANK_ENABLE, 32'hff);
    configure(REG_EDIT_TIMEOUT, 16'd0);
    configure(REG_MGMT_NODE, MGMT_NODE);
    configure(REG_RC_BASE, RC_BASE_VALUE);
    configure(REG_DIR_BASE, DIR_BASE_VALUE);
    configure(REG_ECC_INJECT, 32'h0);
    configure(REG_HOME_READY, 32'h1);

    waited = 0;
    while ((finished < started || u_fabric.noops_open > 0) && waited < 8000) begin
      @(posedge core_clk);
      waited++;
    end
    if (finished < started || u_fabric.noops_open > 0)
      fail("deadlock", $sformatf("with the table full of edits waiting for node 2, %0d of %0d requests and forwards from other nodes were not served",
                                 started - finished + u_fabric.noops_open, started + 16));

    // node 2 now serves this node's requests
    u_fabric.home_hold.delete();
    wait_host_idle();

    // fabric reads that hold every general entry until their F_DONE, so
    // that later requests fill the request window and the receive slots,
    // and two more wait at the bench for credits
    finished = 0;
    pulses_before = u_fabric.credit_pulses[0];
    for (int i = 0; i < 26; i++) begin
      automatic line_t line = make_line(THIS_NODE, i % 8, 8'hd0 + i, 3300 + i);
      automatic node_t node = node_t'(2 + i % 3);
      u_fabric.done_hold[line] = 800;
      fork
        begin
          bit ok;
          u_fabric.home_read(node, line, ok);
          finished++;
        end
      join_none
    end
    wait_cycles(300);
    answered = 0;
    foreach (u_fabric.done_hold[line])
      if (u_fabric.bench_edit_active.exists(line) && u_fabric.bench_edit_active[line] > 0)
        answered++;
    if (u_fabric.credit_pulses[0] - pulses_before < answered + REQUEST_WINDOW)
      fail("table full", $sformatf("with every general entry held, the block took %0d fabric requests off the link and answered %0d, so its request window holds fewer than %0d",
                                   u_fabric.credit_pulses[0] - pulses_before, answered, REQUEST_WINDOW));
    waited = 0;
    while (finished < 26 && waited < 6000) begin
      @(posedge core_clk);
      waited++;
    end
    if (finished < 26)
      fail("deadlock", $sformatf("%0d of 26 reads from other nodes were not served while the general entries were full",
                                 26 - finished));
    u_fabric.done_hold.delete();

    // socket requests while fabric requests hold the table
    configure(REG_EDIT_TIMEOUT, 16'h0100);
    test_socket_wait();
  endtask

  // CREDITS WITHHELD AND ONE BANK HAMMERED
  task automatic test_credits();
    int unsigned answered_before;
    int unsigned host_before;

    u_fabric.home_delay_max = 3;
    install_workload_lines(2, 5000, 1, 3);

    // host replies held back while forwards keep flowing
    u_host.tx_hold = 1;
    workload_on = 1;
    fork
      workload_host_traffic();
      workload_fabric_traffic();
    join_none
    wait_cycles(200);
    answered_before = u_fabric.noop_replies;
    wait_cycles(1000);
    if (u_fabric.noop_replies - answered_before < 80)
      fail("credits", $sformatf("only %0d forwards answered in 1000 cycles while host_tx_ready is held low",
                                u_fabric.noop_replies - answered_before));
    u_host.tx_hold = 0;
    wait_cycles(300);

    // fabric credits held back while host hits keep flowing
    u_fabric.credit_hold = 1;
    wait_cycles(200);
    host_before = u_host.replies;
    wait_cycles(1000);
    if (u_host.replies - host_before < 80)
      fail("credits", $sformatf("only %0d host requests answered in 1000 cycles while fabric credits are held",
                                u_host.replies - host_before));
    u_fabric.credit_hold = 0;
    wait_cycles(300);
    stop_traffic();
    wait_host_idle();

    // both links on bank 3, with random traffic on lines of that bank
    home_pool.delete();
    remote_pool.delete();
    for (int i = 0; i < 10; i++)
      remote_pool.push_back(make_line(node_t'(1 + i % BENCH_NODE_COUNT), 3, 100 + i % 3, 5600 + i));
    for (int i = 0; i < 4; i++)
      home_pool.push_back(make_line(THIS_NODE, 3, 120 + i, 5700 + i));
    workload_on = 1;
    fork
      workload_host_traffic();
      workload_fabric_traffic();
    join_none
    start_traffic(10, 14, 30, 4);
    wait_cycles(2500);
  endtask

  // MEMORY REPLIES BACK TO BACK, LATE REPLIES AFTER A TIMEOUT
  task automatic test_memory();
    line_t lines[$];
    line_t slow;
    line_t remote;
    int unsigned waited;
    int unsigned pending_before;
    int unsigned timeouts_before;
    int unsigned late_dones_before;
    header_t dropped;
    line_t node_slow;
    int unsigned fabric_timeouts;
    real waited_cycles;


    // 32 line reads from the sockets and 8 from other nodes, answered back to
    // back. At TXN_DEPTH 16 only the reads holding general entries can be in
    // flight together, at least 7 of them local.
    for (int i = 0; i < 40; i++) begin
      lines.push_back(make_line(THIS_NODE, i % 8, 140 + i, 7000 + i));
      load_home_line(lines[i]);
    end
    u_memory.gather = 1;
    for (int i = 0; i < 32; i++)
      u_host.issue(i % 2, H_RD_SHARED, lines[i]);
    for (int i = 32; i < 40; i++)
      fork
        automatic line_t line = lines[i];
        automatic node_t node = node_t'(2 + i % 3);
        begin
          bit ok;
          u_fabric.home_read(node, line, ok);
        end
      join_none
    waited = 0;
    pending_before = 0;
    while (waited < 400) begin
      wait_cycles(1);
      if (u_memory.pending.size() != pending_before) begin
        pending_before = u_memory.pending.size();
        waited = 0;
      end else
        waited++;
    end
    note($sformatf("%0d line beat reads gathered, released together", u_memory.pending.size()));
    if (u_memory.pending.size() < 2 * LOCAL_ENTRY_LIMIT)
      fail("bench", $sformatf("only %0d line beat reads in flight for 40 line reads", u_memory.pending.size()));
    u_memory.latency_min = 0;
    u_memory.latency_max = 0;
    u_memory.release_gather();
    wait_host_idle();
    u_memory.gather = 0;
    u_memory.latency_min = 6;
    u_memory.latency_max = 40;

    // a home line read whose memory reply comes after the edit timeout
    configure(REG_EDIT_TIMEOUT, 16'd2);
    slow = make_line(THIS_NODE, 2, 200, 7100);
    load_home_line(slow);
    allow_status(slow, STATUS_TIMEOUT);
    u_memory.extra_latency[{6'd0, slow[33:0], 1'b0}] = 1500;
    u_memory.extra_latency[{6'd0, slow[33:0], 1'b1}] = 1500;
    u_memory.extra_latency[u_memory.home_entry_address(slow)] = 1500;
    u_host.issue(0, H_RD_SHARED, slow);

    // six more, so that the slots kept for late replies push new reads into
    // the upper staging slots
    for (int i = 0; i < 6; i++) begin
      line_t line;
      line = make_line(THIS_NODE, i, 205 + i, 7110 + i);
      load_home_line(line);
      allow_status(line, STATUS_TIMEOUT);
      u_memory.extra_latency[{6'd0, line[33:0], 1'b0}] = 1500;
      u_memory.extra_latency[{6'd0, line[33:0], 1'b1}] = 1500;
      u_memory.extra_latency[u_memory.home_entry_address(line)] = 1500;
      u_host.issue(1 - i % 2, H_RD_SHARED, line);
    end

    // the same for a node's read of another home line
    node_slow = make_line(THIS_NODE, 3, 201, 7101);
    load_home_line(node_slow);
    allow_status(node_slow, STATUS_TIMEOUT);
    u_memory.extra_latency[{6'd0, node_slow[33:0], 1'b0}] = 1500;
    u_memory.extra_latency[{6'd0, node_slow[33:0], 1'b1}] = 1500;
    u_memory.extra_latency[u_memory.home_entry_address(node_slow)] = 1500;
    fabric_timeouts = u_fabric.error_replies[STATUS_TIMEOUT];
    fork
      begin
        bit ok;
        u_fabric.home_read(3, node_slow, ok);
      end
    join_none
    lines.delete();
    for (int i = 0; i < 40; i++) begin
      lines.push_back(make_line(THIS_NODE, i % 8, 210 + i, 7200 + i));
      load_home_line(lines[i]);
      u_host.issue(1, H_RD_SHARED, lines[i]);
    end
    waited = 0;
    while (u_memory.late_replies < u_memory.held_reads && waited < 5000) begin
      wait_cycles(1);
      waited++;
    end
    note($sformatf("%0d held memory reads answered late", u_memory.late_replies));
    for (int i = 0; i < 40; i++) begin
      lines[i] = make_line(THIS_NODE, i % 8, 210 + i, 7300 + i);
      load_home_line(lines[i]);
      u_host.issue(i % 2, H_RD_SHARED, lines[i]);
    end
    wait_host_idle();
    if (u_host.error_replies[STATUS_TIMEOUT] != 7)
      fail("timeout", $sformatf("7 reads whose memory replies come after the edit timeout ended with %0d TIMEOUT errors",
                                u_host.error_replies[STATUS_TIMEOUT]));
    expect_report(slow, STATUS_TIMEOUT);
    if (u_fabric.error_replies[STATUS_TIMEOUT] != fabric_timeouts + 1)
      fail("timeout", "a node's read whose memory reply comes after the edit timeout did not end with F_ERR TIMEOUT");
    expect_report(node_slow, STATUS_TIMEOUT);

    // a fabric reply that comes after the edit timeout
    remote = make_line(2, 4, 230, 7400);
    allow_status(remote, STATUS_TIMEOUT);
    u_fabric.home_drop[remote] = 1;
    timeouts_before = u_host.error_replies[STATUS_TIMEOUT];
    u_host.issue(1, H_RD_SHARED, remote);
    wait_host_idle();
    if (u_host.error_replies[STATUS_TIMEOUT] != timeouts_before + 1)
      fail("timeout", $sformatf("a read miss whose home never answers did not end with TIMEOUT"));
    expect_report(remote, STATUS_TIMEOUT);

    // between one and two EDIT_TIMEOUT periods of 128 cycles, with a few
    // cycles each way for the request and the error reply to cross the links
    if (u_fabric.request_seen.exists(remote) && u_host.error_time.exists(remote)) begin
      waited_cycles = (u_host.error_time[remote] - u_fabric.request_seen[remote]) / core_period;
      note($sformatf("the read miss timed out %0.1f core_clk cycles after its request left", waited_cycles));
      if (waited_cycles < 128.0 - 20.0 || waited_cycles > 256.0 + 40.0)
        fail("timeout", $sformatf("a read miss timed out %0.1f core_clk cycles after its request left, EDIT_TIMEOUT 2 allows 128 to 256",
                                  waited_cycles));
    end
    late_dones_before = u_fabric.late_dones;
    if (u_fabric.dropped_requests.size() > 0) begin
      message_t late;
      dropped = u_fabric.dropped_requests[0];
      late = '0;
      late.header = new_header(F_DATA, dropped.line, dropped.txn, dropped.dst, dropped.src);
      late.header.state = ST_E;
      late.header.last = 1;
      late.header.has_data = 1;
      late.data = random_data();
      u_fabric.send(late, VC_RSP);
    end
    u_fabric.home_drop.delete();
    for (int i = 0; i < 40; i++) begin
      lines[i] = make_line(node_t'(1 + i % BENCH_NODE_COUNT), i % 8, 240 + i, 7500 + i);
      u_host.issue(i % 2, i % 4 == 0 ? H_RD_OWN : H_RD_SHARED, lines[i]);
    end
    wait_host_idle();
    if (u_fabric.late_dones != late_dones_before)
      fail("timeout", "the late reply after a timeout was taken: an F_DONE followed it");

    snoop_timeout();
    done_timeout();
    home_cache_conflicts();
    fabric_data_burst();
  endtask

  // DATA REPLIES BACK TO BACK ON THE FABRIC
  // Reads of home lines from four nodes at once, with fast memory, and
  // forwards to lines the node holds, so that F_DATA and F_ACK together
  // offer the fabric link more flits than it carries.
  task automatic fabric_data_burst();
    line_t lines[$];
    line_t held[$];
    int unsigned finished;
    int unsigned busy;
    int unsigned cycles;
    int unsigned waited;
    bit started;

    for (int i = 0; i < 8; i++) begin
      held.push_back(make_line(node_t'(1 + i % BENCH_NODE_COUNT), i, 8'hea, 13050 + i));
      u_host.issue(i % 2, H_RD_SHARED, held[i]);
    end
    wait_host_idle();
    for (int i = 0; i < 32; i++) begin
      lines.push_back(make_line(THIS_NODE, i % 8, 8'he0 + i % 8, 13000 + i));
      load_home_line(lines[i]);
    end
    u_memory.latency_min = 0;
    u_memory.latency_max = 2;
    u_memory.ready_percent = 100;
    u_fabric.slot_hold_max = 0;
    u_fabric.done_delay_max = 0;
    finished = 0;
    foreach (lines[i]) begin
      automatic line_t line = lines[i];
      automatic node_t node = node_t'(1 + i % BENCH_NODE_COUNT);
      fork
        begin
          bit ok;
          u_fabric.home_read(node, line, ok);
          finished++;
        end
      join_none
    end

    busy = 0;
    cycles = 0;
    waited = 0;
    started = 0;
    while (finished < lines.size() && waited < 6000) begin
      header_t header;
      @(posedge fab_clk);
      waited++;
      if (u_fabric.queued(VC_FWD) < 1 && u_fabric.noops_open < 10)
        u_fabric.neighbour_noop(node_t'(1 + random_below(BENCH_NODE_COUNT)), held[random_below(8)]);
      header = fab_tx_flit;
      if (fab_tx_valid === 1'b1 && fab_tx_vc == VC_RSP && header.opcode == F_DATA)
        started = 1;
      if (started && finished + 4 < lines.size()) begin
        cycles++;
        if (fab_tx_valid === 1'b1)
          busy++;
      end
    end
    while (u_fabric.noops_open > 0 && waited < 8000) begin
      @(posedge fab_clk);
      waited++;
    end
    if (finished < lines.size())
      fail("fabric data", $sformatf("%0d of %0d reads from other nodes were not served", lines.size() - finished,
                                    lines.size()));
    $display("STATS fabric data: fab_tx busy in %0d of %0d fab_clk cycles", busy, cycles);

    // The link runs at 77 to 81% here, because a gathered F_DATA holds the
    // one-flit messages of its channel back until the queue has room for it.
    // A send queue that admits a message one flit later runs it at 72 to 74%.
    if (cycles < 100 || busy * 100 < cycles * 75)
      fail("fabric data", $sformatf("fab_tx busy in %0d of %0d fab_clk cycles while replies wait, expected at least 75%%",
                                    busy, cycles));
    u_memory.latency_min = 6;
    u_memory.latency_max = 40;
    u_memory.ready_percent = 85;
    u_fabric.slot_hold_max = 3;
    u_fabric.done_delay_max = 6;
  endtask

  // Home lines that share one set of the home-entry cache, from the sockets
  // and from other nodes at once, so that entries are evicted while in use.
  task automatic home_cache_conflicts();
    line_t lines[$];
    for (int i = 0; i < 6; i++) begin
      lines.push_back(make_line(THIS_NODE, 0, 8'h10, 8200 + 8 * i));
      load_home_line(lines[i]);
    end
    for (int round = 0; round < 3; round++) begin
      foreach (lines[i]) begin
        automatic line_t line = lines[i];
        automatic node_t node = node_t'(2 + (i + round) % 3);
        automatic bit own = round == 1;
        fork
          begin
            bit ok;
            if (own)
              u_fabric.home_own(node, line, ok);
            else
              u_fabric.home_read(node, line, ok);
          end
        join_none
        u_host.issue(i % 2, round == 2 ? H_RD_OWN : H_RD_SHARED, line);
      end
      wait_host_idle();
      wait_cycles(300);
    end
  endtask

  // A socket that holds its snoop response past the edit timeout: the
  // node's request ends with F_ERR TIMEOUT and a report, and the late
  // response changes nothing.
  task automatic snoop_timeout();
    line_t line;
    line_t other;
    int unsigned timeouts_before;
    bit ok;
    line = make_line(THIS_NODE, 5, 202, 7102);
    other = make_line(THIS_NODE, 6, 203, 7103);
    load_home_line(line);
    load_home_line(other);
    u_host.issue(0, H_RD_OWN, line);
    u_host.issue(1, H_RD_OWN, other);
    wait_host_idle();
    allow_status(line, STATUS_TIMEOUT);
    u_host.snoop_hold[line] = 1;
    timeouts_before = u_fabric.error_replies[STATUS_TIMEOUT];
    u_fabric.home_own(2, line, ok);
    if (u_fabric.error_replies[STATUS_TIMEOUT] != timeouts_before + 1)
      fail("timeout", "F_RD_OWN whose snoop response never comes did not end with F_ERR TIMEOUT");
    expect_report(line, STATUS_TIMEOUT);
    u_host.release_snoops();
    wait_host_idle();

    // the home still serves both lines
    u_fabric.home_read(4, line, ok);
    u_fabric.home_own(3, other, ok);
    u_host.issue(1, H_RD_SHARED, line);
    u_host.issue(0, H_RD_SHARED, other);
    wait_host_idle();
  endtask

  // A node that sends its F_DONE after the home's edit timed out: the home
  // reports the timeout, drops the late F_DONE and serves the line again.
  task automatic done_timeout();
    line_t line;
    bit ok;
    line = make_line(THIS_NODE, 7, 204, 7104);
    load_home_line(line);
    allow_status(line, STATUS_TIMEOUT);
    u_fabric.done_hold[line] = 800;
    u_fabric.home_read(2, line, ok);
    expect_report(line, STATUS_TIMEOUT);
    u_fabric.done_hold.delete();
    wait_cycles(600);
    u_fabric.home_read(3, line, ok);
    u_host.issue(0, H_RD_SHARED, line);
    wait_host_idle();
  endtask

  // EVICTIONS: RE-READ DURING AN UNLINK, FIVE MISSES TO ONE SET, WAITERS
  task automatic test_evict();
    line_t set_lines[$];
    line_t victims[$];
    line_t victim;
    bit found;
    int unsigned waited;

    for (int i = 0; i < 10; i++)
      set_lines.push_back(make_line(node_t'(i < 4 ? 2 : 3), 5, 8'h21, 8000 + 8 * i));
    for (int i = 0; i < 4; i++)
      u_host.issue(0, H_RD_SHARED, set_lines[i]);
    wait_host_idle();

    // fifth miss: its victim is re-read while the unlink waits at the home
    for (int i = 0; i < 4; i++)
      u_fabric.home_hold[set_lines[i]] = 1;
    u_host.issue(1, H_RD_SHARED, set_lines[4]);
    waited = 0;
    victims.delete();
    while (victims.size() == 0 && waited < 4000) begin
      wait_cycles(1);
      waited++;
      for (int i = 0; i < 4; i++)
        if (u_fabric.waiting_requests.exists(set_lines[i]))
          victims.push_back(set_lines[i]);
    end
    if (victims.size() == 0) begin
      fail("eviction", "a fifth miss to a full set sent no F_UNLINK");
      u_fabric.home_hold.delete();
    end else begin
      victim = victims[0];
      note($sformatf("victim %010h is unlinked", victim));
      u_host.issue(1, H_RD_SHARED, victim);
      u_host.issue(0, H_RD_SHARED, set_lines[4]);
      wait_cycles(400);
      u_fabric.home_hold.delete();
    end
    wait_host_idle();

    // requests for a victim while its unlink is open: an upgrade from a
    // sharer and an eviction notice; and a request one cycle after the miss
    begin
      line_t shared_lines[$];
      for (int i = 0; i < 4; i++)
        shared_lines.push_back(make_line(2, 4, 8'h31, 8400 + 8 * i));
      foreach (shared_lines[i]) begin
        u_host.issue(0, H_RD_SHARED, shared_lines[i]);
        u_host.issue(1, H_RD_SHARED, shared_lines[i]);
      end
      wait_host_idle();
      foreach (shared_lines[i])
        u_fabric.home_hold[shared_lines[i]] = 1;
      // the upgrade of the victim meets its busy way one cycle after the miss
      u_host.issue(1, H_RD_SHARED, make_line(3, 4, 8'h31, 8500));
      wait_cycles(1);
      foreach (shared_lines[i])
        u_host.issue(0, H_UPGRADE, shared_lines[i]);
      wait_home_request(shared_lines, "F_UNLINK of a victim", victim, found);
      if (found)
        u_host.issue(1, H_EVICT, victim);
      wait_cycles(300);
      u_fabric.home_hold.delete();
      wait_host_idle();
    end

    // four misses make every way busy: waiters on an edit's line, on a
    // victim and on the set must all be woken. Ten more rounds on fresh sets
    // vary the timing between the grants and the victim snoops, every other
    // one with host_tx_ready high only 30% of the time.
    busy_set_waiters(set_lines, 0);
    for (int round = 0; round < 10; round++) begin
      set_lines.delete();
      for (int i = 0; i < 10; i++)
        set_lines.push_back(make_line(node_t'(i < 4 ? 2 : 3), 5, 8'h22 + round, 8100 + 100 * round + 8 * i));
      for (int i = 0; i < 4; i++)
        u_host.issue(i % 2, H_RD_SHARED, set_lines[i]);
      wait_host_idle();
      u_host.tx_ready_percent = round % 2 == 0 ? 100 : 30;
      busy_set_waiters(set_lines, 3 * (round + 1));
    end
    u_host.tx_ready_percent = 100;

    least_recent_victims();
    evict_purge();
  endtask

  // LEAST RECENTLY USED VICTIM
  // A set of every bank is filled, then other sets of the bank are looked up
  // about 130 times before three of the four lines are read again. The way
  // ages count coarse steps of the bank's updates, so the gap must be long
  // against a step and short against four. A fifth miss in the set must then
  // evict the line left alone. Each round leaves a different line alone.
  task automatic least_recent_victims();
    line_t others[8][4];
    line_t set_lines[8][4];
    line_t miss[8];
    realtime started;
    int unsigned noops;

    for (int bank = 0; bank < 8; bank++)
      for (int i = 0; i < 4; i++) begin
        others[bank][i] = make_line(node_t'(1 + i), bank, 8'hb8 + i, 13600 + 8 * bank + i);
        u_host.issue(i % 2, H_RD_SHARED, others[bank][i]);
      end
    wait_host_idle();

    for (int round = 0; round < 3; round++) begin
      int unsigned alone;
      alone = 3 - round;
      for (int bank = 0; bank < 8; bank++) begin
        for (int i = 0; i < 4; i++)
          set_lines[bank][i] = make_line(node_t'(2 + i % 3), bank, 8'hbc + round, 13700 + 100 * round + 8 * bank + i);
        miss[bank] = make_line(node_t'(2 + bank % 3), bank, 8'hbc + round, 13790 + 100 * round + bank);
      end
      for (int i = 0; i < 4; i++) begin
        for (int bank = 0; bank < 8; bank++)
          u_host.issue(0, H_RD_SHARED, set_lines[bank][i]);
        wait_host_idle();
      end

      noops = 0;
      while (noops < 8 * 130) begin
        if (u_fabric.queued(VC_FWD) < 4 && u_fabric.noops_open < 16) begin
          u_fabric.neighbour_noop(node_t'(1 + random_below(BENCH_NODE_COUNT)), others[noops % 8][random_below(4)]);
          noops++;
        end else
          @(posedge fab_clk);
      end
      while (u_fabric.noops_open > 0)
        @(posedge fab_clk);

      for (int bank = 0; bank < 8; bank++)
        for (int i = 0; i < 4; i++)
          if (i != alone)
            u_host.issue(1, H_RD_SHARED, set_lines[bank][i]);
      wait_host_idle();
      started = $realtime;
      for (int bank = 0; bank < 8; bank++)
        u_host.issue(1, H_RD_SHARED, miss[bank]);
      wait_host_idle();

      for (int bank = 0; bank < 8; bank++) begin
        string evicted;
        bit right;
        evicted = "";
        right = 1;
        for (int i = 0; i < 4; i++)
          if (u_fabric.request_seen.exists(set_lines[bank][i]) && u_fabric.request_seen[set_lines[bank][i]] > started) begin
            evicted = {evicted, $sformatf(" %010h", set_lines[bank][i])};
            right = right && i == alone;
          end else if (i == alone)
            right = 0;
        if (!right)
          fail("replacement", $sformatf("a miss in a full set of bank %0d evicted%s, the least recently used line is %010h",
                                        bank, evicted == "" ? " nothing" : evicted, set_lines[bank][alone]));
      end
    end
  endtask

  task automatic busy_set_waiters(line_t set_lines[$], int unsigned delay);
    line_t victims[$];
    int unsigned waited;
    foreach (set_lines[i])
      u_fabric.home_hold[set_lines[i]] = 1;
    u_host.issue(0, H_RD_SHARED, set_lines[5]);
    u_host.issue(0, H_RD_OWN, set_lines[6]);
    u_host.issue(1, H_RD_SHARED, set_lines[7]);
    u_host.issue(1, H_RD_OWN, set_lines[8]);
    waited = 0;
    victims.delete();
    while (waited < 4000) begin
      wait_cycles(1);
      waited++;
      victims.delete();
      foreach (set_lines[i])
        if (u_fabric.waiting_requests.exists(set_lines[i]) && i < 5)
          victims.push_back(set_lines[i]);
      if (victims.size() >= 4)
        break;
    end
    note($sformatf("%0d unlinks wait at their homes", victims.size()));
    u_host.issue(1, H_RD_SHARED, set_lines[5]);
    if (victims.size() > 0 && !u_host.is_open(0, victims[0]))
      u_host.issue(0, H_RD_SHARED, victims[0]);
    wait_cycles(delay + random_below(3));
    u_host.issue(0, H_RD_SHARED, set_lines[9]);
    wait_cycles(200 + random_below(100));
    u_fabric.home_hold.delete();
    wait_host_idle();
  endtask

  // DEMOTED VICTIM
  // Socket 0 holds four lines of one set dirty and a fifth miss evicts one
  // of them. Node 2 reads the victim 0 to 3 cycles after its snoop leaves,
  // so the F_INSERT waits for the snoop response (held 20 to 64 host_clk
  // cycles) and leaves the node in S. Node 3 then takes the line, with its
  // ownership request ahead of the unlink at the home in the first four
  // rounds and behind it in the last four. The purge must be answered S
  // without data, and the unlink's F_DONE must carry no data.
  task automatic evict_purge();
    for (int round = 0; round < 8; round++) begin
      automatic bit purge_first = round < 4;
      automatic int unsigned offset = round % 4;
      automatic int unsigned hold = purge_first ? 20 + 14 * offset : 64 - 14 * offset;
      automatic line_t victim;
      line_t lines[$];
      realtime snooped_at;
      int unsigned snoops_before;
      int unsigned finished;
      int unsigned waited;

      for (int i = 0; i < 4; i++) begin
        lines.push_back(make_line(1, 3, 77 + round, 14200 + 10 * round + i));
        u_host.issue(0, H_RD_OWN, lines[i]);
      end
      wait_host_idle();
      foreach (lines[i])
        u_host.snoop_hold[lines[i]] = 1;
      snoops_before = u_host.snoops;
      u_host.issue(1, H_RD_SHARED, make_line(1, 3, 77 + round, 14200 + 10 * round + 4));

      waited = 0;
      while (u_host.snoops == snoops_before && waited < 4000) begin
        @(u_host.snoop_received or posedge core_clk);
        waited++;
      end
      if (u_host.snoops == snoops_before || !(u_host.last_snoop_line inside {lines})) begin
        fail("eviction", $sformatf("round %0d: a fifth miss to a full set sent no victim snoop", round));
        u_host.release_snoops();
        wait_host_idle();
        continue;
      end
      victim = u_host.last_snoop_line;
      snooped_at = $realtime;
      note($sformatf("round %0d: victim %010h, node 2 reads after %0d cycles, snoop held %0d host_clk cycles, %s",
                     round, victim, offset, hold, purge_first ? "purge first" : "unlink first"));
      fork
        begin
          repeat (hold)
            @(posedge host_clk);
          u_host.release_snoops();
        end
      join_none

      wait_cycles(offset);
      finished = 0;
      fork
        begin
          bit ok;
          u_fabric.remote_read(2, victim, ok);
          finished++;
        end
      join_none

      if (purge_first)
        wait_cycles(2);
      else begin
        waited = 0;
        while (waited < 4000) begin
          if (u_fabric.request_seen.exists(victim))
            if (u_fabric.request_seen[victim] > snooped_at)
              break;
          wait_cycles(1);
          waited++;
        end
        if (waited >= 4000)
          fail("eviction", $sformatf("round %0d: no F_UNLINK of the victim %010h reached the home", round, victim));
      end
      fork
        begin
          bit ok;
          u_fabric.remote_own(3, victim, ok);
          finished++;
        end
      join_none

      wait_host_idle();
      waited = 0;
      while (finished < 2 && waited < 4000) begin
        wait_cycles(1);
        waited++;
      end
    end
  endtask

  // ECC ERRORS INJECTED THROUGH ECC_INJECT
  task automatic test_ecc();
    line_t single;
    line_t double;
    line_t neighbour;
    int unsigned ecc_before;
    bit ok;

    single = make_line(2, 6, 8'h40, 9000);
    double = make_line(3, 1, 8'h41, 9001);
    neighbour = make_line(2, 1, 8'h41, 9002);
    u_host.issue(0, H_RD_SHARED, single);
    u_host.issue(0, H_RD_SHARED, double);
    wait_host_idle();

    // single error: corrected, written back, no visible effect
    configure(REG_ECC_INJECT, 32'h8000_0000 | (32'd6 << 8) | 32'd7);
    u_fabric.remote_read(4, single, ok);
    wait_cycles(100);
    u_host.issue(1, H_RD_SHARED, single);
    wait_host_idle();
    u_host.issue(1, H_EVICT, single);
    wait_host_idle();
    u_host.issue(1, H_RD_SHARED, single);
    wait_host_idle();
    if (u_fabric.reports.size() != 0 || u_host.error_replies[STATUS_ECC] != 0)
      fail("ecc", "a single error was reported");

    // double error: error reply, report, way poisoned
    allow_status(double, STATUS_ECC);
    configure(REG_ECC_INJECT, 32'h8000_0000 | (32'd1 << 8) | (32'd1 << 6) | 32'd20);
    u_fabric.remote_read(4, double, ok);
    wait_cycles(100);
    ecc_before = u_host.error_replies[STATUS_ECC];
    u_host.issue(1, H_RD_SHARED, double);
    wait_host_idle();
    if (u_host.error_replies[STATUS_ECC] != ecc_before + 1)
      fail("ecc", "a lookup that reads a double error did not end with status ECC");
    expect_report(double, STATUS_ECC);
    begin
      header_t reply;
      u_fabric.purge_probe(1, double, reply, ok);
      if (!ok || reply.opcode != F_ERR || reply.status != STATUS_REFUSED)
        fail("ecc", $sformatf("a purge of the poisoned line is answered with %s", describe(reply)));
    end
    u_host.issue(0, H_RD_SHARED, neighbour);
    wait_host_idle();
    u_host.issue(1, H_RD_OWN, neighbour);
    wait_host_idle();

    single_error_walk();
    double_error_walk();
    stuck_bit(2, 29, 200);
    for (int bank = 0; bank < 8; bank++)
      if (bank != 2)
        stuck_bit(bank, 7 * bank + 3, 200);
  endtask

  // A single error at every data bit of every way of every bank. Socket 1
  // or a neighbour update of another node makes the write that carries the
  // error, and the next lookup of the set corrects it. The next arm waits
  // only until that lookup has had time to write, so the walk stays short.
  // A wrongly corrected word shows later as a miss, an error reply or a
  // wrong reply.
  task automatic single_error_walk();
    line_t lines[8][4];
    int unsigned errors_before;
    int unsigned requests_before;

    // clean sockets only, so that H_EVICT never drops a written line
    u_host.write_percent = 0;
    for (int bank = 0; bank < 8; bank++)
      for (int way = 0; way < 4; way++) begin
        lines[bank][way] = make_line(node_t'(2 + (bank + way) % 3), bank, 8'h50 + bank, 9600 + 64 * way + bank);
        u_host.issue(0, H_RD_SHARED, lines[bank][way]);
      end
    wait_host_idle();
    errors_before = u_host.error_replies[STATUS_ECC] + u_host.error_replies[STATUS_TIMEOUT] +
                    u_host.error_replies[STATUS_REFUSED] + u_fabric.reports.size();
    requests_before = u_fabric.requests_received;

    for (int position = 0; position < 57; position++)
      for (int way = 0; way < 4; way++)
        for (int bank = 0; bank < 8; bank++) begin
          configure(REG_ECC_INJECT, 32'h8000_0000 | (bank << 8) | position);
          if ((position + way + bank) % 4 == 3) begin
            u_fabric.neighbour_noop(node_t'(1 + (position + bank) % BENCH_NODE_COUNT), lines[bank][way]);
            while (u_fabric.noops_open > 0)
              wait_cycles(1);
          end else begin
            u_host.issue(1, model.get(lines[bank][way]).socket_state[1] == ST_I ? H_RD_SHARED : H_EVICT,
                         lines[bank][way]);
            while (u_host.request_queue.size() > 0 || u_host.send_flits.size() > 0)
              @(posedge host_clk);
            wait_cycles(12);
          end
        end
    configure(REG_ECC_INJECT, 32'h0);
    wait_host_idle();

    // two passes: the first corrects what the walk left, the second must hit
    for (int pass = 0; pass < 2; pass++) begin
      for (int bank = 0; bank < 8; bank++)
        for (int way = 0; way < 4; way++)
          u_host.issue(way % 2, H_RD_SHARED, lines[bank][way]);
      wait_host_idle();
    end
    u_host.write_percent = 60;
    if (u_host.error_replies[STATUS_ECC] + u_host.error_replies[STATUS_TIMEOUT] + u_host.error_replies[STATUS_REFUSED] +
        u_fabric.reports.size() != errors_before)
      fail("ecc", "a single error ended a request with an error or sent a report");
    if (u_fabric.requests_received != requests_before)
      fail("ecc", $sformatf("%0d fabric requests left for lookups of lines the node holds, with single errors",
                            u_fabric.requests_received - requests_before));
  endtask

  // A double error on every bank, at the edges of the way word, with the
  // reports going to another management node.
  task automatic double_error_walk();
    int unsigned positions[8];
    line_t lines[8];

    positions = '{63, 56, 0, 28, 29, 44, 47, 12};
    configure(REG_MGMT_NODE, 32'h2c);
    // both sockets share each line, so that the H_EVICT below commits one
    // write and snoops nothing
    u_host.write_percent = 0;
    for (int bank = 0; bank < 8; bank++) begin
      lines[bank] = make_line(node_t'(2 + bank % 3), bank, 8'h60 + bank, 9700 + bank);
      u_host.issue(0, H_RD_SHARED, lines[bank]);
      u_host.issue(1, H_RD_SHARED, lines[bank]);
    end
    wait_host_idle();
    for (int bank = 0; bank < 8; bank++)
      if (model.get(lines[bank]).socket_state[0] == ST_I)
        u_host.issue(0, H_RD_SHARED, lines[bank]);
    wait_host_idle();
    u_host.write_percent = 60;
    for (int bank = 0; bank < 8; bank++) begin
      int unsigned ecc_before;
      allow_status(lines[bank], STATUS_ECC);
      configure(REG_ECC_INJECT, 32'h8000_0040 | (bank << 8) | positions[bank]);
      u_host.issue(1, H_EVICT, lines[bank]);
      wait_host_idle();
      ecc_before = u_host.error_replies[STATUS_ECC];
      u_host.issue(0, H_RD_SHARED, lines[bank]);
      wait_host_idle();
      if (u_host.error_replies[STATUS_ECC] != ecc_before + 1)
        fail("ecc", $sformatf("a double error at bits %0d and %0d of bank %0d did not end the lookup with status ECC",
                              positions[bank], (positions[bank] + 1) % 64, bank));
      expect_report(lines[bank], STATUS_ECC);
    end
    configure(REG_ECC_INJECT, 32'h0);
    configure(REG_MGMT_NODE, MGMT_NODE);
  endtask

  // STUCK BIT
  // The bench cannot reach the SRAM model, so ECC_INJECT is kept armed for
  // one bank while only one set of that bank is written. Nearly every write
  // of the set, the scrubs included, then stores the same bit inverted, and
  // the next lookup reads it from the macro again.
  bit stuck_on = 0;
  int unsigned stuck_arms = 0;

  task automatic keep_armed(logic [31:0] inject);
    while (stuck_on) begin
      configure(REG_ECC_INJECT, inject);
      stuck_arms++;
    end
  endtask

  task automatic stuck_bit(int unsigned bank, int unsigned position, int unsigned window);
    localparam int STUCK_SET = 8'h4c;
    int unsigned errors_before;
    int unsigned reports_before;
    int unsigned requests_before;
    int unsigned host_before;
    int unsigned fabric_before;
    int unsigned clean_count;
    int unsigned stuck_count;
    line_t set_lines[4];

    // the sockets own two ways, the node holds the other two alone
    for (int i = 0; i < 4; i++)
      set_lines[i] = make_line(node_t'(2 + i % 2), bank, STUCK_SET, 9300 + 8 * i);
    u_host.issue(0, H_RD_OWN, set_lines[0]);
    u_host.issue(1, H_RD_OWN, set_lines[1]);
    u_host.issue(0, H_RD_SHARED, set_lines[2]);
    u_host.issue(1, H_RD_SHARED, set_lines[3]);
    wait_host_idle();
    workload_count = 1;
    for (int bank = 0; bank < 8; bank++) begin
      workload_host[0][bank][0] = set_lines[0];
      workload_host[1][bank][0] = set_lines[1];
      workload_fabric[bank][0] = set_lines[2 + bank % 2];
    end

    // lookups of the set back to back from both links, first without errors
    errors_before = u_host.error_replies[STATUS_ECC] + u_host.error_replies[STATUS_TIMEOUT] +
                    u_host.error_replies[STATUS_REFUSED] + u_fabric.forward_refusals;
    reports_before = u_fabric.reports.size();
    requests_before = u_fabric.requests_received + u_fabric.forwards_served;
    workload_on = 1;
    fork
      workload_host_traffic();
      workload_fabric_traffic();
    join_none
    wait_cycles(100);
    host_before = u_host.replies;
    fabric_before = u_fabric.noop_replies;
    wait_cycles(window);
    clean_count = u_host.replies - host_before + u_fabric.noop_replies - fabric_before;

    stuck_on = 1;
    for (int i = 0; i < 4; i++)
      fork
        keep_armed(32'h8000_0000 | (bank << 8) | position);
      join_none
    wait_cycles(100);
    host_before = u_host.replies;
    fabric_before = u_fabric.noop_replies;
    wait_cycles(window);
    stuck_count = u_host.replies - host_before + u_fabric.noop_replies - fabric_before;
    stuck_on = 0;
    stop_traffic();
    wait_host_idle();
    configure(REG_ECC_INJECT, 32'h0);

    $display("STATS stuck bit %0d of bank %0d: %0d lookups in %0d cycles without errors, %0d with the bit stuck (%0d arms)",
             position, bank, clean_count, window, stuck_count, stuck_arms);
    if (u_host.error_replies[STATUS_ECC] + u_host.error_replies[STATUS_TIMEOUT] + u_host.error_replies[STATUS_REFUSED] +
        u_fabric.forward_refusals != errors_before || u_fabric.reports.size() != reports_before)
      fail("ecc", "lookups of a set with a stuck bit ended in an error reply or a report");
    if (stuck_count == 0)
      fail("ecc", "no lookup of a set with a stuck bit was answered");

    // One replay a lookup about halves the rate. A second replay would cut it further.
    if (stuck_count * 4 < clean_count)
      fail("ecc", $sformatf("%0d lookups with bit %0d of bank %0d stuck against %0d without errors",
                            stuck_count, position, bank, clean_count));

    // every lookup hits, so the block sends no request or forward
    if (u_fabric.requests_received + u_fabric.forwards_served != requests_before)
      fail("ecc", $sformatf("%0d fabric requests or forwards left while every lookup of the set should hit",
                            u_fabric.requests_received + u_fabric.forwards_served - requests_before));
  endtask

  // CONFIGURATION PACKETS, ERROR REPORTS, BANK DISABLE UNDER TRAFFIC
  // Every register bit is written 1 and 0 and read back in F_CFG_ACK.
  task automatic register_walk();
    logic [7:0] unmapped[$];
    logic [31:0] answer;
    bit ok;

    configure(REG_NODE_ID, 32'hffff_ffff);
    configure(REG_NODE_ID, 32'h0000_0000);
    configure(REG_NODE_ID, 32'hffff_ffc5);
    configure(REG_NODE_ID, THIS_NODE);
    configure(REG_BANK_ENABLE, 32'hffff_ff00);
    configure(REG_BANK_ENABLE, 32'hffff_ff5a);
    configure(REG_BANK_ENABLE, 32'h0000_00a5);
    configure(REG_BANK_ENABLE, 32'h0000_00ff);
    configure(REG_EDIT_TIMEOUT, 32'hffff_ffff);
    configure(REG_EDIT_TIMEOUT, 32'h0000_0000);
    configure(REG_EDIT_TIMEOUT, 32'hffff_1234);
    configure(REG_EDIT_TIMEOUT, 32'h0000_0100);
    configure(REG_MGMT_NODE, 32'hffff_ffff);
    configure(REG_MGMT_NODE, 32'h0000_0000);
    configure(REG_MGMT_NODE, 32'hffff_ffc0 | MGMT_NODE);
    configure(REG_RC_BASE, 32'hffff_ffff);
    configure(REG_RC_BASE, 32'h0000_0000);
    configure(REG_RC_BASE, 32'hf000_0000 | RC_BASE_VALUE);
    configure(REG_DIR_BASE, 32'hffff_ffff);
    configure(REG_DIR_BASE, 32'h0000_0000);
    configure(REG_DIR_BASE, 32'hf000_0000 | DIR_BASE_VALUE);
    configure(REG_ECC_INJECT, 32'h7fff_ffff);
    configure(REG_ECC_INJECT, 32'h7fff_f8ff);
    configure(REG_ECC_INJECT, 32'h0);

    // armed with nothing written in the bank, so the value holds bit 31
    u_fabric.config_write(REG_ECC_INJECT, 32'hffff_f86d, answer, ok);
    if (ok && answer != 32'h8000_006d)
      fail("configuration", $sformatf("ECC_INJECT armed for idle bank 0 reads back %08h, expected 8000006d", answer));
    u_fabric.config_write(REG_ECC_INJECT, 32'h8000_0552, answer, ok);
    if (ok && answer != 32'h8000_0552)
      fail("configuration", $sformatf("ECC_INJECT armed for idle bank 5 reads back %08h, expected 80000552", answer));
    configure(REG_ECC_INJECT, 32'h0);

    configure(REG_HOME_READY, 32'hffff_ffff);
    configure(REG_HOME_READY, 32'hffff_fffe);
    probe_home_ready();
    configure(REG_HOME_READY, 32'h1);

    // writes elsewhere in the map change nothing: the values alternate so
    // that an alias of any register shows in later traffic
    unmapped = '{8'h08, 8'h09, 8'h0f, 8'h10, 8'h17, 8'h20, 8'h27, 8'h40, 8'h47, 8'h80, 8'h81, 8'h87, 8'hc7, 8'hff};
    foreach (unmapped[i])
      configure(unmapped[i], i % 2 == 0 ? 32'hffff_ffff : 32'h0000_0000);

    // from other nodes, with every field the packet does not use set
    u_fabric.config_junk = 1;
    u_fabric.config_write_from(6'h2a, REG_NODE_ID, THIS_NODE, answer, ok);
    u_fabric.config_write_from(6'h15, REG_MGMT_NODE, MGMT_NODE, answer, ok);
    u_fabric.config_write_from(6'h3f, REG_BANK_ENABLE, 32'hff, answer, ok);
    u_fabric.config_write_from(6'h01, REG_HOME_READY, 32'h1, answer, ok);
    u_fabric.config_junk = 0;
  endtask

  // Forwards for lines the node does not hold are refused without a report.
  task automatic forward_refusals();
    logic [4:0] opcodes[4];
    int unsigned reports_before;
    opcodes = '{F_INSERT, F_PURGE, F_NEIGHBOUR, F_RECALL};
    reports_before = u_fabric.reports.size();
    for (int i = 0; i < 8; i++) begin
      line_t line;
      header_t reply;
      bit ok;
      line = make_line(node_t'(1 + i % BENCH_NODE_COUNT), i, 8'h33, 9400 + i);
      u_fabric.forward_probe(node_t'(1 + (i + 1) % BENCH_NODE_COUNT), opcodes[i % 4], line, 2'(i), node_t'(i + 1),
                             i % 2 == 1, reply, ok);
      if (!ok || reply.opcode != F_ERR || reply.status != STATUS_REFUSED || reply.state != 2'd0 || reply.line != line ||
          reply.has_data)
        fail("forward refusal", $sformatf("forward %02h for line %010h that the node does not hold is answered %s",
                                          opcodes[i % 4], line, describe(reply)));
    end
    wait_cycles(200);
    if (u_fabric.reports.size() != reports_before)
      fail("error report", "a refused forward sent an error report");
  endtask

  // Each bank disabled alone: its misses are refused, its hits and forwards
  // are served, and the next bank is not affected.
  task automatic bank_walk();
    line_t held[8];
    int unsigned refusals_before;
    bit ok;

    for (int bank = 0; bank < 8; bank++) begin
      held[bank] = make_line(node_t'(2 + bank % 3), bank, 8'h90 + bank, 9500 + bank);
      u_host.issue(0, H_RD_SHARED, held[bank]);
    end
    wait_host_idle();
    refusals_before = u_host.error_replies[STATUS_REFUSED];
    for (int bank = 0; bank < 8; bank++) begin
      configure(REG_BANK_ENABLE, 32'hff & ~(32'd1 << bank));
      u_host.issue(1, bank % 2 == 0 ? H_RD_SHARED : H_RD_OWN, make_line(node_t'(2 + bank % 3), bank, 8'h98, 9510 + bank));
      u_host.issue(0, H_RD_SHARED, make_line(node_t'(2 + bank % 3), (bank + 1) % 8, 8'h99, 9520 + bank));
      u_host.issue(1, H_RD_SHARED, held[bank]);
      wait_host_idle();
      if (bank % 3 == 0)
        u_fabric.remote_read(1, held[bank], ok);
    end
    configure(REG_BANK_ENABLE, 32'hff);
    if (u_host.error_replies[STATUS_REFUSED] != refusals_before + 8)
      fail("bank enable", $sformatf("%0d of 8 misses in a disabled bank were refused",
                                    u_host.error_replies[STATUS_REFUSED] - refusals_before));
  endtask

  // A bench home that refuses the node's fetch: the socket gets H_ERR, no
  // F_DONE follows, and a later request starts a new miss.
  task automatic home_refusals();
    line_t lines[2];
    int unsigned errors_before;
    errors_before = u_host.error_replies[STATUS_REFUSED] + u_host.error_replies[STATUS_TIMEOUT] +
                    u_host.error_replies[STATUS_ECC];
    for (int i = 0; i < 2; i++) begin
      lines[i] = make_line(node_t'(3 + i), 4 + i, 8'h9a, 9530 + i);
      u_fabric.home_refuse[lines[i]] = 1;
      allow_status(lines[i], STATUS_REFUSED);
      u_host.issue(i, i == 0 ? H_RD_SHARED : H_RD_OWN, lines[i]);
    end
    wait_host_idle();
    if (u_host.error_replies[STATUS_REFUSED] + u_host.error_replies[STATUS_TIMEOUT] + u_host.error_replies[STATUS_ECC] !=
        errors_before + 2)
      fail("error reply", "a fetch that the home answered with F_ERR did not end the socket's request with H_ERR");
    u_fabric.home_refuse.delete();
    wait_cycles(200);
    foreach (lines[i]) begin
      model.get(lines[i]).allowed_status[STATUS_REFUSED] = 0;
      u_host.issue(1 - i, H_RD_SHARED, lines[i]);
    end
    wait_host_idle();
  endtask

  // Other nodes answer the node's forwards and requests with F_ERR REFUSED:
  // the socket's request ends with H_ERR.
  task automatic partner_refusals();
    line_t lines[$];
    line_t set_lines[$];
    line_t miss;
    int unsigned errors_before;
    int unsigned expected;
    bit ok;

    errors_before = u_host.error_replies[STATUS_REFUSED] + u_host.error_replies[STATUS_TIMEOUT] +
                    u_host.error_replies[STATUS_ECC];
    expected = 0;

    // F_INSERT to the old head, F_PURGE to a member, F_RECALL and F_PURGE to
    // the head of a home line
    lines.push_back(make_line(2, 1, 8'ha0, 9800));
    lines.push_back(make_line(2, 2, 8'ha1, 9801));
    lines.push_back(make_line(THIS_NODE, 3, 8'ha2, 9802));
    lines.push_back(make_line(THIS_NODE, 4, 8'ha3, 9803));
    load_home_line(lines[2]);
    load_home_line(lines[3]);
    u_fabric.remote_read(3, lines[0], ok);
    u_fabric.remote_read(3, lines[1], ok);
    u_fabric.home_read(2, lines[2], ok);
    u_fabric.home_read(3, lines[3], ok);
    foreach (lines[i]) begin
      u_fabric.forward_refuse[lines[i]] = 1;
      u_host.issue(i % 2, i % 2 == 0 ? H_RD_SHARED : H_RD_OWN, lines[i]);
      expected++;
    end
    wait_host_idle();

    // a victim's F_UNLINK refused by its home, then its F_NEIGHBOUR refused
    for (int i = 0; i < 4; i++)
      set_lines.push_back(make_line(2, 5, 8'ha4, 9810 + 8 * i));
    three_member_lists(set_lines);
    foreach (set_lines[i])
      u_fabric.home_refuse[set_lines[i]] = 1;
    miss = make_line(3, 5, 8'ha4, 9850);
    allow_status(miss, STATUS_REFUSED);
    u_host.issue(1, H_RD_SHARED, miss);
    wait_host_idle();
    expected++;
    u_fabric.home_refuse.delete();
    foreach (set_lines[i])
      u_fabric.forward_refuse[set_lines[i]] = 1;
    miss = make_line(3, 5, 8'ha4, 9858);
    allow_status(miss, STATUS_REFUSED);
    u_host.issue(1, H_RD_SHARED, miss);
    wait_host_idle();
    expected++;
    u_fabric.forward_refuse.delete();

    if (u_host.error_replies[STATUS_REFUSED] + u_host.error_replies[STATUS_TIMEOUT] + u_host.error_replies[STATUS_ECC] !=
        errors_before + expected)
      fail("error reply", $sformatf("%0d of %0d socket requests whose edit met an F_ERR from another node ended with H_ERR",
                                    u_host.error_replies[STATUS_REFUSED] + u_host.error_replies[STATUS_TIMEOUT] +
                                    u_host.error_replies[STATUS_ECC] - errors_before, expected));
  endtask

  task automatic test_config();
    int unsigned refusals_before;
    line_t reported;

    register_walk();

    // error reports from other nodes reach socket 0
    reported = make_line(3, 0, 1, 9100);
    u_fabric.send_report(3, reported, STATUS_TIMEOUT);
    wait_cycles(300);
    if (u_host.reports != 1 || u_host.last_report.line != reported || u_host.last_report.ptr != 3 ||
        u_host.last_report.status != STATUS_TIMEOUT)
      fail("error report", $sformatf("report from node 3 not passed to socket 0 (%0d reports, last %s)", u_host.reports,
                                     describe(u_host.last_report)));
    reported = make_line(4, 5, 8'hc3, 9101);
    u_fabric.send_report(6'h2d, reported, STATUS_ECC);
    wait_cycles(300);
    if (u_host.reports != 2 || u_host.last_report.line != reported || u_host.last_report.ptr != 6'h2d ||
        u_host.last_report.status != STATUS_ECC)
      fail("error report", $sformatf("report from node 45 not passed to socket 0 (%0d reports, last %s)", u_host.reports,
                                     describe(u_host.last_report)));

    forward_refusals();
    bank_walk();
    home_refusals();
    partner_refusals();

    // bank 3 disabled under traffic
    make_pools(4, 24, 3);
    foreach (remote_pool[i])
      remote_pool[i] = make_line(node_t'(1 + i % BENCH_NODE_COUNT), i % 8, 50 + i % 3, 9200 + i);
    start_traffic(6, 12, 20, 4);
    wait_cycles(500);
    refusals_before = u_host.error_replies[STATUS_REFUSED];
    configure(REG_BANK_ENABLE, 32'hf7);
    wait_cycles(2500);
    if (u_host.error_replies[STATUS_REFUSED] == refusals_before)
      note("no miss met the disabled bank");
    configure(REG_BANK_ENABLE, 32'hff);
    wait_cycles(1000);
  endtask

  // RANDOM COHERENT TRAFFIC AND PROTOCOL CASES
  task automatic test_protocol();
    make_pools(6, 16, 2);
    start_traffic(8, 10, 40, 4);
    wait_cycles(5000);

    // the same with gaps inside messages and back-pressure on host_tx
    u_host.rx_gap_percent = 20;
    u_host.tx_ready_percent = 70;
    u_fabric.send_gap_percent = 15;
    wait_cycles(5000);

    // fabric requests against a full forward channel, from a drained block
    u_host.rx_gap_percent = 0;
    u_host.tx_ready_percent = 100;
    u_fabric.send_gap_percent = 0;
    stop_traffic();
    drain(8000);
    test_fabric_share();
  endtask

  // DIRECTED CASES WHERE EDITS MEET ON ONE LINE
  // Waits until a request of this node for one of the lines waits at its home.
  task automatic wait_home_request(line_t lines[$], string what, output line_t victim, output bit found);
    int unsigned waited;
    found = 0;
    victim = '0;
    waited = 0;
    while (!found && waited < 6000) begin
      wait_cycles(1);
      waited++;
      foreach (lines[i])
        if (u_fabric.waiting_requests.exists(lines[i])) begin
          victim = lines[i];
          found = 1;
        end
    end
    if (!found)
      fail("eviction", $sformatf("no %s reached the home", what));
  endtask

  // Lists of [1, this node, 4] on four lines of one set.
  task automatic three_member_lists(line_t lines[$]);
    bit ok;
    foreach (lines[i])
      u_fabric.remote_read(4, lines[i], ok);
    foreach (lines[i])
      u_host.issue(0, H_RD_SHARED, lines[i]);
    wait_host_idle();
    foreach (lines[i])
      u_fabric.remote_read(1, lines[i], ok);
  endtask

  // Twelve lines owned by the sockets are taken by other nodes at once while
  // the sockets sit on their snoop responses: at most eight snoops may be
  // outstanding, and every request completes once the responses go.
  task automatic snoop_limit();
    line_t lines[$];
    line_t crossing[$];
    int unsigned snoops_before;
    int unsigned finished;
    for (int i = 0; i < 12; i++) begin
      lines.push_back(make_line(THIS_NODE, i % 8, 8'hb0 + i, 12800 + i));
      load_home_line(lines[i]);
      u_host.issue(i % 2, H_RD_OWN, lines[i]);
    end
    for (int i = 0; i < 8; i++) begin
      crossing.push_back(make_line(THIS_NODE, i, 8'hc0 + i, 12820 + i));
      load_home_line(crossing[i]);
      u_host.issue(0, H_RD_OWN, crossing[i]);
    end
    wait_host_idle();
    foreach (lines[i])
      u_host.snoop_hold[lines[i]] = 1;
    foreach (crossing[i])
      u_host.snoop_hold[crossing[i]] = 1;
    snoops_before = u_host.snoops;
    foreach (crossing[i])
      u_host.issue(1, H_RD_OWN, crossing[i]);
    finished = 0;
    foreach (lines[i]) begin
      automatic line_t line = lines[i];
      automatic node_t node = node_t'(2 + i % 3);
      fork
        begin
          bit ok;
          u_fabric.home_own(node, line, ok);
          finished++;
        end
      join_none
    end
    wait_cycles(400);
    note($sformatf("%0d snoops sent while the sockets hold their responses", u_host.snoops - snoops_before));
    if (u_host.snoops == snoops_before)
      fail("snoop limit", "no snoop was sent for twelve F_RD_OWN of lines the sockets own");
    u_host.release_snoops();
    while (finished < 12)
      wait_cycles(1);
    wait_host_idle();
  endtask

  // A victim dirty in socket 0 is purged while its F_UNLINK waits at the
  // home, so the purge must return the data of the victim's snoop. Other
  // misses hold table entries while the victim's edit starts and end before
  // the purge comes, so that the edit sits at a different entry each round
  // with free entries beside it.
  task automatic purged_victim_rounds();
    for (int round = 0; round < 6; round++) begin
      line_t lines[$];
      line_t blockers[$];
      line_t victim;
      bit found;
      int unsigned finished;
      int unsigned waited;
      for (int i = 0; i < 4; i++)
        lines.push_back(make_line(2, 7, 8'h58 + round, 13400 + 100 * round + 8 * i));
      foreach (lines[i])
        u_host.issue(0, i % 2 == 0 ? H_RD_OWN : H_RD_SHARED, lines[i]);
      wait_host_idle();
      for (int i = 0; i < round; i++) begin
        blockers.push_back(make_line(3, i, 8'h68 + round, 13450 + 100 * round + i));
        u_fabric.home_hold[blockers[i]] = 1;
        u_host.issue(1, H_RD_SHARED, blockers[i]);
      end
      wait_cycles(40);
      finished = 0;
      foreach (lines[i]) begin
        automatic line_t line = lines[i];
        u_fabric.edit_pause[line] = 1;
        fork
          begin
            bit done_ok;
            u_fabric.remote_own(3, line, done_ok);
            finished++;
          end
        join_none
      end
      wait_cycles(20);
      u_host.issue(1, H_RD_SHARED, make_line(4, 7, 8'h58 + round, 13490 + 100 * round));
      wait_home_request(lines, "F_UNLINK of a victim", victim, found);
      foreach (blockers[i])
        u_fabric.home_hold.delete(blockers[i]);
      waited = 0;
      while (waited < 2000) begin
        bit open;
        open = 0;
        foreach (blockers[i])
          if (u_host.is_open(1, blockers[i]))
            open = 1;
        if (!open)
          break;
        wait_cycles(1);
        waited++;
      end
      u_fabric.edit_pause.delete();
      wait_host_idle();
      while (finished < 4)
        wait_cycles(1);
    end
  endtask

  // A forward that meets a local edit's snoop of its line is served at once
  // and must still return the newest data. Socket 0 holds a remote line
  // dirty, socket 1 asks to own it and the snoop response is held, then
  // node 3 reads the line, which sends F_INSERT to this node as head. The
  // F_DATA must carry socket 0's data. Other misses hold entries while the
  // local edit starts, as above, and the forward comes at three delays.
  task automatic forward_meets_snoop_rounds();
    for (int round = 0; round < 6; round++) begin
      line_t line;
      line_t blockers[$];
      int unsigned finished;
      int unsigned waited;
      line = make_line(2, round, 8'h78 + round, 13500 + round);
      u_host.issue(0, H_RD_OWN, line);
      wait_host_idle();
      for (int i = 0; i < round; i++) begin
        blockers.push_back(make_line(4, i, 8'h88 + round, 13520 + 10 * round + i));
        u_fabric.home_hold[blockers[i]] = 1;
        u_host.issue(0, H_RD_SHARED, blockers[i]);
      end
      wait_cycles(40);
      u_host.snoop_hold[line] = 1;
      u_host.issue(1, H_RD_OWN, line);
      waited = 0;
      while (u_host.held_responses.size() == 0 && waited < 1000) begin
        wait_cycles(1);
        waited++;
      end
      if (u_host.held_responses.size() == 0)
        fail("bench", $sformatf("no snoop of socket 0 for an H_RD_OWN of line %010h", line));
      foreach (blockers[i])
        u_fabric.home_hold.delete(blockers[i]);
      waited = 0;
      while (waited < 2000) begin
        bit open;
        open = 0;
        foreach (blockers[i])
          if (u_host.is_open(0, blockers[i]))
            open = 1;
        if (!open)
          break;
        wait_cycles(1);
        waited++;
      end
      wait_cycles(30 * (round % 3));
      finished = 0;
      fork
        begin
          bit ok;
          u_fabric.remote_read(3, line, ok);
          finished++;
        end
      join_none
      wait_cycles(60);
      u_host.release_snoops();
      wait_host_idle();
      while (finished < 1)
        wait_cycles(1);
    end
  endtask

  // A forward that finds its way held by a local edit with a snoop
  // outstanding must not answer from the node's copy before that snoop is
  // answered, also when it has no socket to snoop itself. Socket 0 holds a
  // remote line in E, socket 1 reads it and the snoop response is held, and
  // an H_EVICT of socket 0 crosses the snoop and clears its sharer bit. Node
  // 3's F_PURGE then finds no sharer. Misses held at their homes put the
  // edit at each entry up to the local limit, and end before the purge.
  task automatic forward_meets_held_way_rounds();
    int unsigned host_writes;
    host_writes = u_host.write_percent;
    u_host.write_percent = 0;
    for (int edit_entry = 0; edit_entry < LOCAL_ENTRY_LIMIT; edit_entry++) begin
      line_t line;
      line_t blockers[$];
      int unsigned waited;
      bit arrived;

      // socket 0 takes the line in E
      line = make_line(2, edit_entry, 8'h98 + edit_entry, 13600 + edit_entry);
      u_host.issue(0, H_RD_SHARED, line);
      wait_host_idle();
      if (model.get(line).socket_state[0] != ST_E)
        fail("bench", $sformatf("socket 0 did not get line %010h in E", line));

      // misses below the edit
      for (int i = 0; i < edit_entry; i++) begin
        blockers.push_back(make_line(4, i, 8'ha0 + edit_entry, 13650 + 10 * edit_entry + i));
        u_fabric.home_hold[blockers[i]] = 1;
        u_host.issue(0, H_RD_SHARED, blockers[i]);
      end
      waited = 0;
      arrived = 0;
      while (!arrived && waited < 1000) begin
        arrived = 1;
        foreach (blockers[i])
          if (!u_fabric.waiting_requests.exists(blockers[i]))
            arrived = 0;
        wait_cycles(1);
        waited++;
      end
      if (!arrived)
        fail("bench", $sformatf("the %0d misses below the edit did not all reach their homes", edit_entry));

      // the edit and the crossing H_EVICT
      u_host.snoop_hold[line] = 1;
      u_host.issue(1, H_RD_SHARED, line);
      u_host.issue(0, H_EVICT, line);
      waited = 0;
      while (u_host.held_responses.size() == 0 && waited < 1000) begin
        wait_cycles(1);
        waited++;
      end
      if (u_host.held_responses.size() == 0)
        fail("bench", $sformatf("no snoop of socket 0 for an H_RD_SHARED of line %010h", line));
      else if (u_host.held_responses[0].header.txn[5:0] != 6'(edit_entry))
        fail("bench", $sformatf("the edit's snoop of line %010h carries entry %0d, expected %0d", line,
                                u_host.held_responses[0].header.txn[5:0], edit_entry));

      // The misses end one at a time from entry 0. An H_EVICT held back by the
      // local limit then takes entry 0, and the entry whose number differs
      // from the edit's in bit 1 is free when the purge comes.
      foreach (blockers[i]) begin
        u_fabric.home_hold.delete(blockers[i]);
        waited = 0;
        while (u_host.is_open(0, blockers[i]) && waited < 2000) begin
          wait_cycles(1);
          waited++;
        end
      end
      wait_cycles(40);
      purge_held_way(line, edit_entry);
    end
    held_way_below_fabric_reads();
    u_host.write_percent = host_writes;
  endtask

  // Node 3's F_PURGE of a line whose way the edit at edit_entry holds, while
  // the edit's snoop response is held.
  task automatic purge_held_way(line_t line, int unsigned edit_entry);
    int unsigned finished;
    int unsigned snoops_before;
    int unsigned sent_before;
    snoops_before = u_host.snoops;
    sent_before = u_fabric.messages_sent;
    finished = 0;
    fork
      begin
        bit ok;
        u_fabric.remote_own(3, line, ok);
        finished++;
      end
    join_none
    wait_cycles(200);
    if (u_fabric.messages_sent == sent_before || u_fabric.queued(VC_FWD) != 0)
      fail("bench", $sformatf("node 3's F_PURGE of line %010h has not left the bench", line));
    if (u_host.snoops != snoops_before)
      fail("bench", $sformatf("node 3's F_PURGE of line %010h snooped socket 0 itself", line));
    if (finished != 0)
      fail("forward", $sformatf("F_PURGE of line %010h answered while the edit at entry %0d waits for its snoop", line,
                                edit_entry));
    u_host.release_snoops();
    wait_host_idle();
    while (finished < 1)
      wait_cycles(1);
  endtask

  // The same case with fabric reads of other nodes above the misses. Fabric
  // requests take the highest free general entry, so with misses at entries
  // 0 to 5 four reads fill entries 11 down to 8. The edit must then wait for
  // six free general entries. The reads at entries 11 and 9 end first, and
  // once those at 10 and 8 end the edit takes entry 6.
  task automatic held_way_below_fabric_reads();
    line_t line;
    line_t blockers[$];
    line_t reads[$];
    int unsigned misses;
    int unsigned ended;
    int unsigned waited;
    bit arrived;

    misses = LOCAL_ENTRY_LIMIT - 1;
    line = make_line(2, 7, 8'h98 + LOCAL_ENTRY_LIMIT, 13600 + LOCAL_ENTRY_LIMIT);
    u_host.issue(0, H_RD_SHARED, line);
    wait_host_idle();
    if (model.get(line).socket_state[0] != ST_E)
      fail("bench", $sformatf("socket 0 did not get line %010h in E", line));

    // misses at entries 0 to 5
    for (int i = 0; i < misses; i++) begin
      blockers.push_back(make_line(4, i, 8'ha0 + LOCAL_ENTRY_LIMIT, 13650 + 10 * LOCAL_ENTRY_LIMIT + i));
      u_fabric.home_hold[blockers[i]] = 1;
      u_host.issue(0, H_RD_SHARED, blockers[i]);
    end
    waited = 0;
    arrived = 0;
    while (!arrived && waited < 1000) begin
      arrived = 1;
      foreach (blockers[i])
        if (!u_fabric.waiting_requests.exists(blockers[i]))
          arrived = 0;
      wait_cycles(1);
      waited++;
    end
    if (!arrived)
      fail("bench", $sformatf("the %0d misses below the edit did not all reach their homes", misses));

    // fabric reads at entries 11 down to 8, one at a time
    ended = 0;
    for (int i = 0; i < 4; i++) begin
      automatic line_t read = make_line(THIS_NODE, i, 8'he8, 13730 + i);
      automatic node_t node = node_t'(2 + i % 3);
      reads.push_back(read);
      u_fabric.done_wait[read] = 1;
      fork
        begin
          bit ok;
          u_fabric.home_read(node, read, ok);
          ended++;
        end
      join_none
      waited = 0;
      while (!u_fabric.bench_edit_active.exists(read) && waited < 1000) begin
        wait_cycles(1);
        waited++;
      end
      if (!u_fabric.bench_edit_active.exists(read))
        fail("bench", $sformatf("node %0d's F_RD_SHARED of line %010h was not answered", node, read));
    end

    // the edit and the crossing H_EVICT wait for free entries
    u_host.snoop_hold[line] = 1;
    u_host.issue(1, H_RD_SHARED, line);
    u_host.issue(0, H_EVICT, line);
    wait_cycles(100);
    if (u_host.held_responses.size() != 0)
      fail("local limit", $sformatf("the edit of line %010h started with two general entries free", line));
    u_fabric.done_wait.delete(reads[0]);
    u_fabric.done_wait.delete(reads[2]);
    waited = 0;
    while (ended < 2 && waited < 1000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(100);
    if (u_host.held_responses.size() != 0)
      fail("local limit", $sformatf("the edit of line %010h started with four general entries free", line));
    u_fabric.done_wait.delete();
    waited = 0;
    while (u_host.held_responses.size() == 0 && waited < 1000) begin
      wait_cycles(1);
      waited++;
    end
    if (u_host.held_responses.size() == 0)
      fail("bench", $sformatf("no snoop of socket 0 for an H_RD_SHARED of line %010h", line));
    else if (u_host.held_responses[0].header.txn[5:0] != 6'(misses))
      fail("bench", $sformatf("the edit's snoop of line %010h carries entry %0d, expected %0d", line,
                              u_host.held_responses[0].header.txn[5:0], misses));
    while (ended < 4)
      wait_cycles(1);

    // the misses end from entry 0, and the H_EVICT takes entry 0
    foreach (blockers[i]) begin
      u_fabric.home_hold.delete(blockers[i]);
      waited = 0;
      while (u_host.is_open(0, blockers[i]) && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end
    end
    wait_cycles(40);
    purge_held_way(line, misses);
  endtask

  // Socket 0 owns remote lines whose forwards from other nodes snoop it and
  // sit on the response. Socket 1 reads the same lines meanwhile, and must
  // get the data that socket 0 wrote, not the node's older copy.
  task automatic forward_snoop_reads();
    line_t lines[$];
    int unsigned finished;
    int unsigned waited;
    for (int i = 0; i < 8; i++) begin
      lines.push_back(make_line(node_t'(2 + i % 2), i, 8'hd8 + i, 13100 + i));
      u_host.issue(0, H_RD_OWN, lines[i]);
    end
    wait_host_idle();
    for (int round = 0; round < 2; round++) begin
      foreach (lines[i])
        u_host.snoop_hold[lines[i]] = 1;
      finished = 0;
      foreach (lines[i]) begin
        automatic line_t line = lines[i];
        automatic node_t node = node_t'(round == 0 ? 4 : 1);
        fork
          begin
            bit ok;
            u_fabric.remote_read(node, line, ok);
            finished++;
          end
        join_none
      end
      // the forward pool has four entries, so at most four snoops are held
      waited = 0;
      while (u_host.held_responses.size() < 4 && waited < 1000) begin
        wait_cycles(1);
        waited++;
      end
      if (u_host.held_responses.size() < 4)
        fail("bench", $sformatf("only %0d forwards snooped socket 0", u_host.held_responses.size()));
      foreach (lines[i])
        u_host.issue(1, H_RD_SHARED, lines[i]);
      wait_cycles(80);
      u_host.release_snoops();
      while (finished < lines.size())
        wait_cycles(1);
      wait_host_idle();

      // socket 0 takes the lines back for the next round
      foreach (lines[i])
        u_host.issue(0, H_RD_OWN, lines[i]);
      wait_host_idle();
    end
  endtask

  // ERROR REPORTS PASSED ON TO SOCKET 0
  // Each report must reach socket 0 as H_ERR with state 3, the report's
  // ptr, line and status, src NODE_ID and dst 0.
  task automatic error_src();
    node_t senders[2];
    logic [1:0] statuses[2];
    senders[0] = 1;
    senders[1] = 4;
    statuses[0] = STATUS_TIMEOUT;
    statuses[1] = STATUS_ECC;
    for (int k = 0; k < 2; k++) begin
      line_t line;
      header_t got;
      int unsigned reports_before;
      int unsigned waited;
      line = make_line(2 + k, 4, 8'h90, 14300 + k);
      reports_before = u_host.reports;
      u_fabric.send_report(senders[k], line, statuses[k]);
      waited = 0;
      while (u_host.reports == reports_before && waited < 500) begin
        wait_cycles(1);
        waited++;
      end
      got = u_host.last_report;
      if (u_host.reports != reports_before + 1 || got.opcode != H_ERR || got.socket != 0 || got.src != THIS_NODE ||
          got.dst != 0 || got.state != 2'd3 || got.ptr != senders[k] || got.line != line ||
          got.status != statuses[k] || got.has_data)
        fail("error report", $sformatf("report of node %0d for line %010h, status %0d: %0d reached socket 0, last %s",
                                       senders[k], line, statuses[k], u_host.reports - reports_before, describe(got)));
    end
  endtask

  task automatic test_cases();
    line_t lines[$];
    line_t victim;
    bit found;
    bit ok;
    int unsigned finished;


    // unlink of a member that is purged while its F_UNLINK waits at the home,
    // the oldest line dirty in socket 0 so that the purge must return the
    // victim snoop's data
    lines.delete();
    for (int i = 0; i < 4; i++)
      lines.push_back(make_line(2, 6, 8'h55, 12000 + 8 * i));
    foreach (lines[i])
      u_host.issue(0, i % 2 == 0 ? H_RD_OWN : H_RD_SHARED, lines[i]);
    wait_host_idle();
    finished = 0;
    foreach (lines[i]) begin
      automatic line_t line = lines[i];
      u_fabric.edit_pause[line] = 1;
      fork
        begin
          bit done_ok;
          u_fabric.remote_own(3, line, done_ok);
          finished++;
        end
      join_none
    end
    wait_cycles(50);
    u_host.issue(1, H_RD_SHARED, make_line(4, 6, 8'h55, 12100));
    wait_home_request(lines, "F_UNLINK of a victim", victim, found);
    u_fabric.edit_pause.delete();
    wait_host_idle();
    while (finished < 4)
      wait_cycles(1);

    // two neighbours unlink one line, the other member first
    lines.delete();
    for (int i = 0; i < 4; i++)
      lines.push_back(make_line(2, 6, 8'h56, 12200 + 8 * i));
    three_member_lists(lines);
    finished = 0;
    foreach (lines[i]) begin
      automatic line_t line = lines[i];
      u_fabric.edit_pause[line] = 1;
      fork
        begin
          bit done_ok;
          u_fabric.remote_evict(4, line, done_ok);
          finished++;
        end
      join_none
    end
    wait_cycles(50);
    u_host.issue(1, H_RD_SHARED, make_line(3, 6, 8'h56, 12300));
    wait_home_request(lines, "F_UNLINK of a victim", victim, found);
    u_fabric.edit_pause.delete();
    wait_host_idle();
    while (finished < 4)
      wait_cycles(1);

    // two neighbours unlink one line, this node first
    lines.delete();
    for (int i = 0; i < 4; i++)
      lines.push_back(make_line(2, 6, 8'h57, 12400 + 8 * i));
    three_member_lists(lines);
    foreach (lines[i])
      u_fabric.home_hold[lines[i]] = 1;
    u_host.issue(1, H_RD_SHARED, make_line(3, 6, 8'h57, 12500));
    wait_home_request(lines, "F_UNLINK of a victim", victim, found);
    finished = 0;
    if (found)
      fork
        begin
          bit done_ok;
          u_fabric.remote_evict(4, victim, done_ok);
          finished++;
        end
      join_none
    wait_cycles(50);
    u_fabric.home_hold.delete();
    wait_host_idle();
    while (found && finished < 1)
      wait_cycles(1);

    // a member purged while its own upgrade waits at the home
    begin
      line_t line;
      line = make_line(2, 2, 8'h60, 12600);
      u_fabric.remote_read(3, line, ok);
      u_host.issue(0, H_RD_SHARED, line);
      wait_host_idle();
      u_fabric.edit_pause[line] = 1;
      finished = 0;
      fork
        begin
          bit done_ok;
          u_fabric.remote_own(1, line, done_ok);
          finished++;
        end
      join_none
      wait_cycles(20);
      u_host.issue(0, H_UPGRADE, line);
      lines.delete();
      lines.push_back(line);
      wait_home_request(lines, "F_RD_OWN of the upgrade", victim, found);
      u_fabric.edit_pause.delete();
      wait_host_idle();
      while (finished < 1)
        wait_cycles(1);
    end

    // purge of a clean E head, in both directions
    begin
      line_t line;
      u_fabric.write_percent = 0;
      u_host.write_percent = 0;
      line = make_line(2, 1, 8'h62, 12650);
      u_fabric.remote_read(3, line, ok);
      u_host.issue(0, H_RD_OWN, line);
      wait_host_idle();
      line = make_line(2, 1, 8'h63, 12651);
      u_host.issue(0, H_RD_SHARED, line);
      wait_host_idle();
      if (model.get(line).node_state[model.this_node] != ST_E)
        fail("bench", "the node did not get E for the clean purge case");
      u_fabric.remote_own(3, line, ok);
      u_fabric.write_percent = 50;
      u_host.write_percent = 60;
    end

    // H_WB crossing a purge of a remote line
    for (int k = 0; k < 6; k++) begin
      automatic line_t line = make_line(2, 3, 8'h64 + k, 12660 + k);
      automatic int unsigned delay = random_below(30);
      u_host.issue(0, H_RD_OWN, line);
      wait_host_idle();
      fork
        begin
          bit done_ok;
          u_fabric.remote_own(3, line, done_ok);
        end
        begin
          wait_cycles(delay);
          if (model.get(line).socket_state[0] == ST_M)
            u_host.issue(0, H_WB, line);
        end
      join
      wait_host_idle();
      u_host.issue(1, H_RD_SHARED, line);
      wait_host_idle();
    end

    // H_UPGRADE crossing a purge of a remote line
    for (int k = 0; k < 6; k++) begin
      automatic line_t line = make_line(2, 5, 8'h6c + k, 12670 + k);
      automatic int unsigned delay = random_below(30);
      u_fabric.remote_read(4, line, ok);
      u_host.issue(0, H_RD_SHARED, line);
      wait_host_idle();
      fork
        begin
          bit done_ok;
          u_fabric.remote_own(3, line, done_ok);
        end
        begin
          wait_cycles(delay);
          u_host.issue(0, H_UPGRADE, line);
        end
      join
      wait_host_idle();
    end

    // remote read of a home line with a local sharer
    begin
      line_t line;
      line = make_line(THIS_NODE, 2, 8'h78, 12680);
      u_fabric.home_read(3, line, ok);
      u_host.issue(1, H_RD_SHARED, line);
      wait_host_idle();
      u_fabric.home_evict(3, line, ok);
      if (model.get(line).socket_state[1] != ST_S)
        fail("bench", "socket 1 does not share the home line for the local sharer case");
      u_fabric.home_read(2, line, ok);
      u_fabric.home_read(3, line, ok);
    end

    error_src();
    snoop_limit();
    forward_snoop_reads();
    purged_victim_rounds();
    forward_meets_snoop_rounds();
    forward_meets_held_way_rounds();

    // socket requests crossing snoops of a node's request for a home line
    for (int k = 0; k < 12; k++) begin
      automatic line_t line = make_line(THIS_NODE, k % 8, 8'h70 + k, 12700 + k);
      automatic int unsigned delay = random_below(40);
      automatic int kind = k % 3;
      automatic node_t node = node_t'(1 + k % BENCH_NODE_COUNT);
      if (kind == 0)
        u_host.issue(0, H_RD_OWN, line);
      else begin
        u_host.issue(0, H_RD_SHARED, line);
        u_host.issue(1, H_RD_SHARED, line);
      end
      wait_host_idle();
      finished = 0;
      fork
        begin
          bit done_ok;
          u_fabric.home_own(node, line, done_ok);
          finished++;
        end
        begin
          wait_cycles(delay);
          if (kind == 0 && model.get(line).socket_state[0] == ST_M)
            u_host.issue(0, H_WB, line);
          else if (kind == 1 && model.get(line).socket_state[0] != ST_I)
            u_host.issue(0, H_UPGRADE, line);
          else if (model.get(line).socket_state[0] != ST_I)
            u_host.issue(0, H_EVICT, line);
        end
      join
      wait_host_idle();
      u_host.issue(1, H_RD_SHARED, line);
      wait_host_idle();
    end
  endtask

  // FABRIC REQUESTS UNDER A FULL FORWARD CHANNEL
  // core_clk cycles from fab_rx to the first answer flit on fab_tx, by table depth
  localparam int SHARE_WAIT_LIMIT = TXN_DEPTH <= 16 ? 280 : TXN_DEPTH <= 32 ? 400 : TXN_DEPTH <= 48 ? 440 : 450;
  // fabric requests answered per 1000 forwards answered, by table depth
  localparam int SHARE_PERMILLE_MIN = TXN_DEPTH <= 16 ? 14 : TXN_DEPTH <= 32 ? 10 : TXN_DEPTH <= 48 ? 9 : 8;
  localparam int SHARE_WINDOW = 3000;      // core_clk cycles
  localparam int SHARE_REQUESTERS = 4;     // fabric requests kept open
  localparam int SHARE_LINES = 4;          // home lines of each requester

  typedef struct {
    line_t   line;
    realtime arrival;
    realtime memory_read;                  // first read of the line's data
    realtime memory_data;                  // last beat of it back
  } share_request_t;

  line_t          share_socket_lines[2][8];
  line_t          share_request_lines[SHARE_REQUESTERS][SHARE_LINES];
  bit             share_requests_on = 0;
  bit             share_watch_on = 0;
  bit             share_counting = 0;
  bit             share_timing = 0;
  share_request_t share_open[int];         // by source node * 256 + txn
  bit             share_forwards[int];
  int             share_tags[int];         // memory read tag to its request
  int unsigned    share_answered = 0;
  int unsigned    share_data_answers = 0;
  int unsigned    share_reads = 0;           // F_RD_SHARED arrived in the window
  int unsigned    share_owns = 0;
  int unsigned    share_forwards_answered = 0;
  int unsigned    share_waits = 0;
  real            share_wait_sum = 0.0;
  real            share_wait_max = 0.0;
  share_request_t share_worst;
  int unsigned    share_entry_reads = 0;

  function automatic void share_record(int key);
    real waited;
    waited = ($realtime - share_open[key].arrival) / core_period;
    share_waits++;
    share_wait_sum += waited;
    if (waited > share_wait_max) begin
      share_wait_max = waited;
      share_worst = share_open[key];
    end
  endfunction

  // Requests, forwards and their answers as they pass the fabric ports
  task automatic share_fabric_watch();
    int unsigned data_left;
    data_left = 0;
    while (share_watch_on) begin
      header_t header;
      int key;
      @(posedge fab_clk);
      if (fab_rx_valid === 1'b1 && fab_rx_vc != VC_RSP) begin
        header = fab_rx_flit;
        key = int'(header.src) * 256 + int'(header.txn);
        if (fab_rx_vc == VC_REQ) begin
          share_open[key] = '{line: header.line, arrival: $realtime, memory_read: 0.0, memory_data: 0.0};
          if (share_counting && header.opcode == F_RD_OWN)
            share_owns++;
          else if (share_counting)
            share_reads++;
        end else
          share_forwards[key] = 1;
      end
      if (fab_tx_valid === 1'b1) begin
        if (data_left > 0)
          data_left--;
        else begin
          header = fab_tx_flit;
          data_left = header.has_data ? 4 : 0;
          key = int'(header.dst) * 256 + int'(header.txn);
          if (fab_tx_vc == VC_RSP && header.opcode != F_DONE && share_open.exists(key)) begin
            if (share_open[key].line == header.line) begin
              if (share_counting)
                share_answered++;
              if (share_counting && header.has_data)
                share_data_answers++;
              if (share_timing)
                share_record(key);
              share_open.delete(key);
            end
          end else if (fab_tx_vc == VC_RSP && share_forwards.exists(key)) begin
            if (share_counting)
              share_forwards_answered++;
            share_forwards.delete(key);
          end
        end
      end
    end
  endtask

  // Home line reads on the memory port, by the address map
  task automatic share_memory_watch();
    while (share_watch_on) begin
      @(posedge core_clk);
      if (mem_req_valid === 1'b1 && mem_req_ready && !mem_req_write) begin
        if (u_memory.in_dir_region(mem_req_addr)) begin
          if (share_counting)
            share_entry_reads++;
        end else if (!u_memory.in_rc_region(mem_req_addr))
          foreach (share_open[key])
            if (share_open[key].line[33:0] == mem_req_addr[34:1]) begin
              if (share_open[key].memory_read == 0.0)
                share_open[key].memory_read = $realtime;
              share_tags[int'(mem_req_tag)] = key;
            end
      end
      if (mem_rsp_valid === 1'b1 && mem_rsp_ready === 1'b1 && share_tags.exists(int'(mem_rsp_tag))) begin
        int key;
        key = share_tags[int'(mem_rsp_tag)];
        share_tags.delete(int'(mem_rsp_tag));
        if (share_open.exists(key))
          share_open[key].memory_data = $realtime;
      end
    end
  endtask

  // Both sockets hit their own home lines, as the workload does on remote lines
  task automatic share_host_traffic();
    int socket;
    socket = 0;
    traffic_processes++;
    while (workload_on) begin
      line_t line;
      logic [4:0] opcode;
      if (random_percent(50)) begin
        opcode = H_UPGRADE;
        line = share_socket_lines[socket][random_below(8)];
      end else begin
        opcode = H_EVICT;
        line = share_socket_lines[1 - socket][random_below(8)];
      end
      if (!u_host.is_open(socket, line))
        u_host.issue(socket, opcode, line);
      else
        @(posedge host_clk);
      socket = 1 - socket;
    end
    traffic_processes--;
  endtask

  // One open fabric request at a time, over the requester's own lines
  task automatic share_requester(int requester);
    int unsigned turn;
    turn = 0;
    traffic_processes++;
    while (share_requests_on) begin
      line_t line;
      node_t node;
      bit ok;
      line = share_request_lines[requester][turn % SHARE_LINES];
      turn++;
      node = node_t'(1 + random_below(BENCH_NODE_COUNT));
      if (model.is_member(model.get(line), node) || random_percent(20))
        u_fabric.home_own(node, line, ok);
      else
        u_fabric.home_read(node, line, ok);
    end
    traffic_processes--;
  endtask

  task automatic test_fabric_share();
    int unsigned started;
    int unsigned finished;
    int unsigned waited;
    int unsigned unanswered;
    int unsigned share;
    int unsigned neighbour_idle;
    int unsigned slots_taken;
    int unsigned socket_replies;

    u_memory.ready_percent = 100;
    u_fabric.slot_hold_max = 0;
    u_fabric.done_delay_max = 0;
    install_workload_lines(2, 1000, 0, 0);

    // home lines in distinct sets, owned by the sockets or read once by
    // other nodes, so that their home entries are on chip
    for (int socket = 0; socket < 2; socket++)
      for (int i = 0; i < 8; i++) begin
        share_socket_lines[socket][i] = make_line(THIS_NODE, i, 8 * socket + i, 2000 + 8 * socket + i);
        u_host.issue(socket, H_RD_OWN, share_socket_lines[socket][i]);
      end
    wait_host_idle();
    started = 0;
    finished = 0;
    for (int r = 0; r < SHARE_REQUESTERS; r++)
      for (int i = 0; i < SHARE_LINES; i++) begin
        automatic line_t line = make_line(THIS_NODE, r, 16 + SHARE_LINES * r + i, 2100 + SHARE_LINES * r + i);
        automatic node_t node = node_t'(1 + i % BENCH_NODE_COUNT);
        share_request_lines[r][i] = line;
        started++;
        fork
          begin
            bit ok;
            u_fabric.home_read(node, line, ok);
            finished++;
          end
        join_none
      end
    waited = 0;
    while (finished < started && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end

    // forwards, socket hits and fabric requests together
    share_watch_on = 1;
    fork
      share_fabric_watch();
      share_memory_watch();
    join_none
    workload_on = 1;
    share_requests_on = 1;
    fork
      workload_fabric_traffic();
      share_host_traffic();
    join_none
    started = 0;
    while (started < SHARE_REQUESTERS) begin
      fork
        automatic int requester = started;
        share_requester(requester);
      join_none
      started++;
    end
    wait_cycles(400);

    // measured window
    share_counting = 1;
    share_timing = 1;
    neighbour_idle = 0;
    slots_taken = 0;
    socket_replies = u_host.replies;
    repeat (SHARE_WINDOW) begin
      @(posedge core_clk);
      if (u_fabric.queued(VC_FWD) == 0)
        neighbour_idle++;
      if (u_fabric.credits[VC_FWD] == 0)
        slots_taken++;
    end
    share_counting = 0;
    socket_replies = u_host.replies - socket_replies;

    // requests still open get the wait limit to be answered, forwards going on
    share_requests_on = 0;
    waited = 0;
    while (share_open.size() > 0 && waited < SHARE_WAIT_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    unanswered = share_open.size();
    foreach (share_open[key])
      share_record(key);
    share_timing = 0;
    share_watch_on = 0;

    u_memory.ready_percent = 85;
    u_fabric.slot_hold_max = 3;
    u_fabric.done_delay_max = 6;

    share = share_forwards_answered > 0 ? share_answered * 100 / share_forwards_answered : 0;
    $display("STATS fabric share: %0d fabric requests, %0d forwards and %0d socket requests answered in %0d core_clk cycles",
             share_answered, share_forwards_answered, socket_replies, SHARE_WINDOW);
    $display("STATS fabric share: %0d F_RD_SHARED and %0d F_RD_OWN arrived, %0d of the answers carried data",
             share_reads, share_owns, share_data_answers);
    $display("STATS fabric share: %0d requests timed, mean wait %0.1f core_clk cycles, %0d unanswered after the window",
             share_waits, share_waits > 0 ? share_wait_sum / share_waits : 0.0, unanswered);
    if (share_waits > 0 && share_worst.memory_read > 0.0 && share_worst.memory_data > 0.0)
      $display("STATS fabric share: worst wait for line %010h: %0.1f cycles to its memory read, %0.1f in memory, %0.1f to the answer",
               share_worst.line, (share_worst.memory_read - share_worst.arrival) / core_period,
               (share_worst.memory_data - share_worst.memory_read) / core_period,
               share_wait_max - (share_worst.memory_data - share_worst.arrival) / core_period);
    else if (share_waits > 0)
      $display("STATS fabric share: worst wait for line %010h, with no memory read of its data seen",
               share_worst.line);
    $display("STATS fabric share: %0d home entry reads in the window, no forward queued at the neighbour in %0d cycles, every forward slot taken in %0d",
             share_entry_reads, neighbour_idle, slots_taken);
    $display("FIGURE fabric_request_share_pct %0d", share);
    $display("FIGURE fabric_request_wait_max %0d", int'(share_wait_max));

    if (share_answered * 1000 < SHARE_PERMILLE_MIN * share_forwards_answered || share_answered == 0)
      fail("fabric share", $sformatf("%0d fabric requests answered per 1000 forwards, at least %0d expected",
                                     share_forwards_answered > 0 ? share_answered * 1000 / share_forwards_answered : 0,
                                     SHARE_PERMILLE_MIN));
    if (share_wait_max > SHARE_WAIT_LIMIT)
      fail("fabric share", $sformatf("a fabric request for line %010h waited %0.0f core_clk cycles for its answer, the limit is %0d",
                                     share_worst.line, share_wait_max, SHARE_WAIT_LIMIT));
    if (unanswered > 0)
      fail("fabric share", $sformatf("%0d fabric requests unanswered %0d core_clk cycles after the window",
                                     unanswered, SHARE_WAIT_LIMIT));
  endtask

  // SOCKET REQUESTS WHILE FABRIC REQUESTS HOLD THE TABLE
  localparam int SOCKET_WAIT_WINDOW = 800;   // core_clk cycles at each number of open fabric requests
  localparam int SOCKET_WAIT_PHASES = 4;
  localparam int SOCKET_WAIT_DONE = 75;      // fab_clk cycles from an answer to its F_DONE (60 ns)
  // Open fabric requests that leave a socket request too few general entries or general
  // staging slots, which is as many as socket requests may hold of each: 7 at TXN_DEPTH 16,
  // 23 at 48 and 64. The phases keep two fewer to one more open.
  localparam int LOCAL_SLOT_LIMIT = STAGE_SLOTS - 4 - 4 - 1;   // less forward slots, SLOT_RESERVE and one
  localparam int SOCKET_SHORT_LEVEL = LOCAL_ENTRY_LIMIT < LOCAL_SLOT_LIMIT ? LOCAL_ENTRY_LIMIT : LOCAL_SLOT_LIMIT;
  localparam int SOCKET_WAIT_STREAMS = SOCKET_SHORT_LEVEL + 1;
  // core_clk cycles from host_rx to the first answer flit on host_tx, with at most 8 or 24 open
  localparam int SOCKET_WAIT_LIMIT = SOCKET_WAIT_STREAMS <= 8 ? 500 : 1000;

  node_t       socket_wait_nodes[7] = '{6'd1, 6'd2, 6'd3, 6'd5, 6'd17, 6'd33, 6'd62};
  int unsigned socket_wait_levels[SOCKET_WAIT_PHASES] = '{SOCKET_SHORT_LEVEL - 2, SOCKET_SHORT_LEVEL - 1,
                                                         SOCKET_SHORT_LEVEL, SOCKET_SHORT_LEVEL + 1};
  line_t       socket_wait_socket_lines[2][2];
  line_t       socket_wait_fabric_lines[SOCKET_WAIT_STREAMS];
  bit          socket_wait_on = 0;
  bit          socket_wait_watch_on = 0;
  int unsigned socket_wait_open = 0;          // fabric requests kept open now
  int unsigned socket_wait_phase = 0;
  realtime     socket_wait_arrival[int];      // by socket * 256 + txn
  int unsigned socket_wait_arrival_phase[int];
  real         socket_wait_max[SOCKET_WAIT_PHASES];
  int unsigned socket_wait_answered[SOCKET_WAIT_PHASES];
  int unsigned socket_wait_fabric_done[SOCKET_WAIT_PHASES];

  function automatic void socket_wait_record(int key);
    real waited;
    int unsigned phase;
    waited = ($realtime - socket_wait_arrival[key]) / core_period;
    phase = socket_wait_arrival_phase[key];
    if (waited > socket_wait_max[phase])
      socket_wait_max[phase] = waited;
  endfunction

  // Socket requests and their answers as they pass the host ports
  task automatic socket_wait_watch();
    int unsigned rx_left;
    int unsigned tx_left;
    rx_left = 0;
    tx_left = 0;
    while (socket_wait_watch_on) begin
      header_t header;
      int key;
      @(posedge host_clk);
      if (host_rx_valid === 1'b1 && host_rx_ready === 1'b1) begin
        if (rx_left > 0)
          rx_left--;
        else begin
          header = host_rx_flit;
          rx_left = header.has_data ? DATA_FLITS : 0;
          key = int'(header.socket) * 256 + int'(header.txn);
          if (is_request_opcode(header.opcode)) begin
            socket_wait_arrival[key] = $realtime;
            socket_wait_arrival_phase[key] = socket_wait_phase;
          end
        end
      end
      if (host_tx_valid === 1'b1 && host_tx_ready === 1'b1) begin
        if (tx_left > 0)
          tx_left--;
        else begin
          header = host_tx_flit;
          tx_left = header.has_data ? DATA_FLITS : 0;
          key = int'(header.socket) * 256 + int'(header.txn);
          if (header.opcode inside {H_DATA, H_ACK, H_ERR} && socket_wait_arrival.exists(key)) begin
            socket_wait_record(key);
            socket_wait_answered[socket_wait_arrival_phase[key]]++;
            socket_wait_arrival.delete(key);
            socket_wait_arrival_phase.delete(key);
          end
        end
      end
    end
  endtask

  // One home line, requested by the seven nodes in turn: F_UNLINK from a
  // member, F_RD_SHARED from any other node
  task automatic socket_wait_stream(int stream);
    int unsigned turn;
    turn = stream;
    traffic_processes++;
    while (socket_wait_on) begin
      if (stream < socket_wait_open) begin
        line_t line;
        node_t node;
        bit ok;
        line = socket_wait_fabric_lines[stream];
        node = socket_wait_nodes[turn % 7];
        turn++;
        if (model.is_member(model.get(line), node))
          u_fabric.home_evict(node, line, ok);
        else
          u_fabric.home_read(node, line, ok);
        if (ok)
          socket_wait_fabric_done[socket_wait_phase]++;
      end else
        @(posedge fab_clk);
    end
    traffic_processes--;
  endtask

  // One socket request at a time, each socket on two lines of its own
  task automatic socket_wait_sockets();
    int unsigned turn;
    turn = 0;
    traffic_processes++;
    while (socket_wait_on) begin
      int socket;
      line_t line;
      socket = turn % 2;
      line = socket_wait_socket_lines[socket][(turn / 2) % 2];
      turn++;
      if (model.get(line).socket_state[socket] != ST_I)
        u_host.issue(socket, H_EVICT, line);
      else
        u_host.issue(socket, H_RD_SHARED, line);
      while (u_host.is_open(socket, line) && socket_wait_on)
        @(posedge host_clk);
    end
    traffic_processes--;
  endtask

  task automatic test_socket_wait();
    int unsigned waited;
    int unsigned unanswered;
    real worst;

    // Sockets given E keep the line clean, because they give it up with H_EVICT
    u_memory.ready_percent = 100;
    u_host.write_percent = 0;
    u_fabric.done_delay_min = SOCKET_WAIT_DONE;
    u_fabric.done_delay_max = SOCKET_WAIT_DONE;
    for (int socket = 0; socket < 2; socket++)
      for (int i = 0; i < 2; i++)
        socket_wait_socket_lines[socket][i] = make_line(THIS_NODE, 2 * socket + i, 120 + 2 * socket + i,
                                                        3400 + 2 * socket + i);
    for (int i = 0; i < SOCKET_WAIT_STREAMS; i++)
      socket_wait_fabric_lines[i] = make_line(THIS_NODE, i % 8, 128 + i, 3410 + i);
    for (int phase = 0; phase < SOCKET_WAIT_PHASES; phase++) begin
      socket_wait_max[phase] = 0.0;
      socket_wait_answered[phase] = 0;
      socket_wait_fabric_done[phase] = 0;
    end

    // four levels of open fabric requests, the sockets asking one at a time
    socket_wait_watch_on = 1;
    fork
      socket_wait_watch();
    join_none
    socket_wait_phase = 0;
    socket_wait_open = socket_wait_levels[0];
    socket_wait_on = 1;
    for (int stream = 0; stream < SOCKET_WAIT_STREAMS; stream++)
      fork
        automatic int index = stream;
        socket_wait_stream(index);
      join_none
    fork
      socket_wait_sockets();
    join_none
    for (int phase = 0; phase < SOCKET_WAIT_PHASES; phase++) begin
      socket_wait_phase = phase;
      socket_wait_open = socket_wait_levels[phase];
      wait_cycles(SOCKET_WAIT_WINDOW);
    end

    // no new requests; the open ones get the wait limit to be answered
    socket_wait_on = 0;
    waited = 0;
    while ((socket_wait_arrival.size() > 0 || traffic_processes > 0) && waited < SOCKET_WAIT_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    unanswered = socket_wait_arrival.size();
    foreach (socket_wait_arrival[key])
      socket_wait_record(key);
    socket_wait_watch_on = 0;

    worst = 0.0;
    for (int phase = 0; phase < SOCKET_WAIT_PHASES; phase++) begin
      $display("STATS socket wait: %0d fabric requests open, %0d socket and %0d fabric requests answered in %0d core_clk cycles, worst socket wait %0.0f cycles",
               socket_wait_levels[phase], socket_wait_answered[phase], socket_wait_fabric_done[phase],
               SOCKET_WAIT_WINDOW, socket_wait_max[phase]);
      if (socket_wait_max[phase] > worst)
        worst = socket_wait_max[phase];
    end
    $display("FIGURE socket_wait_max %0d", int'(worst));

    if (worst > SOCKET_WAIT_LIMIT)
      fail("socket wait", $sformatf("a socket request waited %0.0f core_clk cycles for its answer, the limit is %0d",
                                    worst, SOCKET_WAIT_LIMIT));
    if (unanswered > 0)
      fail("socket wait", $sformatf("%0d socket requests unanswered %0d core_clk cycles after the fabric requests stopped",
                                    unanswered, SOCKET_WAIT_LIMIT));
    if (traffic_processes > 0)
      fail("socket wait", $sformatf("%0d fabric or socket requests still open %0d core_clk cycles after the fabric requests stopped",
                                    traffic_processes, SOCKET_WAIT_LIMIT));

    u_memory.ready_percent = 85;
    u_host.write_percent = 60;
    u_fabric.done_delay_min = 0;
    u_fabric.done_delay_max = 6;
  endtask
