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
    wait_cycles(2500 + random_below(1500));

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
      probe = make_line(THIS_NODE, 1, 9, 777);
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
        home_pool[i] = make_line(THIS_NODE, random_below(8), 40 + i % 4, 400 + i);
      foreach (remote_pool[i])
        remote_pool[i] = make_line(node_t'(1 + i % BENCH_NODE_COUNT), 2 + i % 3, 40 + i % 4, 600 + i);
      allow_pool_status(STATUS_TIMEOUT);
      start_traffic(6, 12, 45, 4);
    end else begin
      pulse_reset(which);
      if (which == 1) begin
        probe = make_line(THIS_NODE, 1, 9, 778);
        if (!u_host.is_open(0, probe))
          u_host.issue(0, H_RD_SHARED, probe);
      end
    end
    wait_cycles(3000);
    if (which != 2 && u_host.probes_checked == probes)
      fail("bench", "no request was offered in the first cycle after the reset");

    // two more link resets at random points of the traffic
    if (which != 0)
      repeat (2) begin
        wait_cycles(random_below(800));
        pulse_reset(which);
        wait_cycles(1200);
      end
  endtask

  // TABLE FULL, FORWARDS AND REQUESTS FROM ANOTHER NODE
  task automatic test_table_full();
    line_t held[$];
    line_t held_by_node[$];
    int unsigned finished;
    int unsigned started;
    int unsigned waited;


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
    wait_cycles(1500);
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
    wait_cycles(2500);
    if (u_fabric.noop_replies - answered_before < 200)
      fail("credits", $sformatf("only %0d forwards answered in 2500 cycles while host_tx_ready is held low",
                                u_fabric.noop_replies - answered_before));
    u_host.tx_hold = 0;
    wait_cycles(600);

    // fabric credits held back while host hits keep flowing
    u_fabric.credit_hold = 1;
    wait_cycles(200);
    host_before = u_host.replies;
    wait_cycles(2500);
    if (u_host.replies - host_before < 200)
      fail("credits", $sformatf("only %0d host requests answered in 2500 cycles while fabric credits are held",
                                u_host.replies - host_before));
    u_fabric.credit_hold = 0;
    wait_cycles(600);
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
    wait_cycles(4000);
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
    if (u_host.error_replies[STATUS_TIMEOUT] != 1)
      fail("timeout", $sformatf("a read whose memory reply comes after the edit timeout ended with %0d TIMEOUT errors",
                                u_host.error_replies[STATUS_TIMEOUT]));
    expect_report(slow, STATUS_TIMEOUT);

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
    wait_cycles(400 + random_below(200));
    u_fabric.home_hold.delete();
    wait_host_idle();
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

    stuck_bit();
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

  task automatic stuck_bit();
    localparam int STUCK_BANK = 2;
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
      set_lines[i] = make_line(node_t'(2 + i % 2), STUCK_BANK, STUCK_SET, 9300 + 8 * i);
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
    wait_cycles(200);
    host_before = u_host.replies;
    fabric_before = u_fabric.noop_replies;
    wait_cycles(1000);
    clean_count = u_host.replies - host_before + u_fabric.noop_replies - fabric_before;

    stuck_on = 1;
    for (int i = 0; i < 4; i++)
      fork
        keep_armed(32'h8000_0000 | (STUCK_BANK << 8) | 32'd29);
      join_none
    wait_cycles(200);
    host_before = u_host.replies;
    fabric_before = u_fabric.noop_replies;
    wait_cycles(1000);
    stuck_count = u_host.replies - host_before + u_fabric.noop_replies - fabric_before;
    stuck_on = 0;
    stop_traffic();
    wait_host_idle();
    configure(REG_ECC_INJECT, 32'h0);

    $display("STATS stuck bit: %0d lookups in 1000 cycles without errors, %0d with the bit stuck (%0d arms)",
             clean_count, stuck_count, stuck_arms);
    if (u_host.error_replies[STATUS_ECC] + u_host.error_replies[STATUS_TIMEOUT] + u_host.error_replies[STATUS_REFUSED] +
        u_fabric.forward_refusals != errors_before || u_fabric.reports.size() != reports_before)
      fail("ecc", "lookups of a set with a stuck bit ended in an error reply or a report");
    if (stuck_count == 0)
      fail("ecc", "no lookup of a set with a stuck bit was answered");

    // every lookup hits, so the block sends no request or forward
    if (u_fabric.requests_received + u_fabric.forwards_served != requests_before)
      fail("ecc", $sformatf("%0d fabric requests or forwards left while every lookup of the set should hit",
                            u_fabric.requests_received + u_fabric.forwards_served - requests_before));
  endtask

  // CONFIGURATION PACKETS, ERROR REPORTS, BANK DISABLE UNDER TRAFFIC
  task automatic test_config();
    int unsigned refusals_before;
    line_t reported;


    configure(REG_NODE_ID, 32'hffff_ffc5);
    configure(REG_NODE_ID, THIS_NODE);
    configure(REG_BANK_ENABLE, 32'hffff_ff5a);
    configure(REG_BANK_ENABLE, 32'h0000_00ff);
    configure(REG_EDIT_TIMEOUT, 32'hffff_1234);
    configure(REG_EDIT_TIMEOUT, 32'h0000_0100);
    configure(REG_MGMT_NODE, 32'hffff_ffc0 | MGMT_NODE);
    configure(REG_RC_BASE, 32'hf000_0000 | RC_BASE_VALUE);
    configure(REG_DIR_BASE, 32'hf000_0000 | DIR_BASE_VALUE);
    configure(REG_ECC_INJECT, 32'h7fff_f8ff & ~32'h8000_0000);
    configure(REG_ECC_INJECT, 32'h0);
    configure(REG_HOME_READY, 32'hffff_fffe);
    probe_home_ready();
    configure(REG_HOME_READY, 32'h1);
    configure(8'h08, 32'hffff_ffff);
    configure(8'h80, 32'h1234_5678);
    configure(8'hff, 32'hffff_ffff);

    // an error report from another node reaches socket 0
    reported = make_line(3, 0, 1, 9100);
    u_fabric.send_report(3, reported, STATUS_TIMEOUT);
    wait_cycles(300);
    if (u_host.reports != 1 || u_host.last_report.line != reported || u_host.last_report.ptr != 3 ||
        u_host.last_report.status != STATUS_TIMEOUT)
      fail("error report", $sformatf("report from node 3 not passed to socket 0 (%0d reports, last %s)", u_host.reports,
                                     describe(u_host.last_report)));

    // bank 3 disabled under traffic
    make_pools(4, 24, 3);
    foreach (remote_pool[i])
      remote_pool[i] = make_line(node_t'(1 + i % BENCH_NODE_COUNT), i % 8, 50 + i % 3, 9200 + i);
    start_traffic(6, 12, 20, 4);
    wait_cycles(1500);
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
    wait_cycles(8000);

    // the same with gaps inside messages and back-pressure on host_tx
    u_host.rx_gap_percent = 20;
    u_host.tx_ready_percent = 70;
    u_fabric.send_gap_percent = 15;
    wait_cycles(8000);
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
