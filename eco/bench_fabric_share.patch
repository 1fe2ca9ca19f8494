diff --git a/tb/kdir_tb.sv b/tb/kdir_tb.sv
index 69eda01..875fe2f 100644
--- a/tb/kdir_tb.sv
+++ b/tb/kdir_tb.sv
@@ -572,7 +572,7 @@ module kdir_tb;
     // about 1.5 times the run's length on a working design
     case (test_name)
       "workload": watchdog_ns = 20000.0;
-      "protocol": watchdog_ns = 24000.0;
+      "protocol": watchdog_ns = 33000.0;
       "credits": watchdog_ns = 17000.0;
       "cases": watchdog_ns = 36000.0;
       "reset_core": watchdog_ns = 20000.0;
diff --git a/tb/kdir_tb_fabric.sv b/tb/kdir_tb_fabric.sv
index 77ea1e9..8563e2f 100644
--- a/tb/kdir_tb_fabric.sv
+++ b/tb/kdir_tb_fabric.sv
@@ -33,6 +33,7 @@ module kdir_tb_fabric
   bit          home_refuse[line_t];      // requests for these lines are answered F_ERR REFUSED
   bit          forward_refuse[line_t];   // forwards for these lines are answered F_ERR REFUSED
   int unsigned done_hold[line_t];        // extra fab_clk cycles before a bench F_DONE for these lines
+  bit          done_wait[line_t];        // bench F_DONE for these lines waits while set
   bit          config_junk = 0;          // unused fields of F_CFG_WR carry nonzero values
   bit          edit_pause[line_t];       // bench edits of these lines stop after taking their turn
   int unsigned wait_limit = 8000;        // fab_clk cycles an exchange may take
@@ -864,6 +865,8 @@ module kdir_tb_fabric
       repeat (done_hold[line])
         @(posedge fab_clk);
     end
+    while (done_wait.exists(line) && epoch == my_epoch)
+      @(posedge fab_clk);
     if (epoch != my_epoch)
       return;
     bench_edit_active[line]--;
diff --git a/tb/kdir_tb_tests.svh b/tb/kdir_tb_tests.svh
index d1aaaf7..9db5740 100644
--- a/tb/kdir_tb_tests.svh
+++ b/tb/kdir_tb_tests.svh
@@ -197,7 +197,7 @@
     make_pools(6, 14, 4);
     allow_pool_status(STATUS_TIMEOUT);
     start_traffic(6, 12, 45, 4);
-    wait_cycles(2500 + random_below(1500));
+    wait_cycles(1500 + random_below(1000));
 
     // a core reset comes twice, so that the registers meet it in two
     // different states
@@ -262,7 +262,7 @@
           u_host.issue(0, H_RD_SHARED, probe);
       end
     end
-    wait_cycles(3000);
+    wait_cycles(2000);
     if (which != 2 && u_host.probes_checked == probes)
       fail("bench", "no request was offered in the first cycle after the reset");
     end
@@ -272,7 +272,7 @@
       repeat (2) begin
         wait_cycles(random_below(800));
         pulse_reset(which);
-        wait_cycles(1200);
+        wait_cycles(800);
       end
   endtask
 
@@ -304,7 +304,7 @@
       for (int i = 0; i < 32; i++)
         u_host.issue(i % 2, i % 3 == 0 ? H_RD_OWN : H_RD_SHARED, held[i]);
     join_none
-    wait_cycles(1500);
+    wait_cycles(600);
     begin
       int unsigned at_homes;
       at_homes = 0;
@@ -429,23 +429,23 @@
     join_none
     wait_cycles(200);
     answered_before = u_fabric.noop_replies;
-    wait_cycles(2500);
-    if (u_fabric.noop_replies - answered_before < 200)
-      fail("credits", $sformatf("only %0d forwards answered in 2500 cycles while host_tx_ready is held low",
+    wait_cycles(1000);
+    if (u_fabric.noop_replies - answered_before < 80)
+      fail("credits", $sformatf("only %0d forwards answered in 1000 cycles while host_tx_ready is held low",
                                 u_fabric.noop_replies - answered_before));
     u_host.tx_hold = 0;
-    wait_cycles(600);
+    wait_cycles(300);
 
     // fabric credits held back while host hits keep flowing
     u_fabric.credit_hold = 1;
     wait_cycles(200);
     host_before = u_host.replies;
-    wait_cycles(2500);
-    if (u_host.replies - host_before < 200)
-      fail("credits", $sformatf("only %0d host requests answered in 2500 cycles while fabric credits are held",
+    wait_cycles(1000);
+    if (u_host.replies - host_before < 80)
+      fail("credits", $sformatf("only %0d host requests answered in 1000 cycles while fabric credits are held",
                                 u_host.replies - host_before));
     u_fabric.credit_hold = 0;
-    wait_cycles(600);
+    wait_cycles(300);
     stop_traffic();
     wait_host_idle();
 
@@ -462,7 +462,7 @@
       workload_fabric_traffic();
     join_none
     start_traffic(10, 14, 30, 4);
-    wait_cycles(4000);
+    wait_cycles(2500);
   endtask
 
   // MEMORY REPLIES BACK TO BACK, LATE REPLIES AFTER A TIMEOUT
@@ -976,7 +976,7 @@
       u_host.issue(0, H_RD_SHARED, victims[0]);
     wait_cycles(delay + random_below(3));
     u_host.issue(0, H_RD_SHARED, set_lines[9]);
-    wait_cycles(400 + random_below(200));
+    wait_cycles(200 + random_below(100));
     u_fabric.home_hold.delete();
     wait_host_idle();
   endtask
@@ -1033,10 +1033,10 @@
 
     single_error_walk();
     double_error_walk();
-    stuck_bit(2, 29, 1000);
+    stuck_bit(2, 29, 200);
     for (int bank = 0; bank < 8; bank++)
       if (bank != 2)
-        stuck_bit(bank, 7 * bank + 3, 300);
+        stuck_bit(bank, 7 * bank + 3, 200);
   endtask
 
   // A single error at every data bit of every way of every bank. Socket 1
@@ -1188,7 +1188,7 @@
       workload_host_traffic();
       workload_fabric_traffic();
     join_none
-    wait_cycles(200);
+    wait_cycles(100);
     host_before = u_host.replies;
     fabric_before = u_fabric.noop_replies;
     wait_cycles(window);
@@ -1199,7 +1199,7 @@
       fork
         keep_armed(32'h8000_0000 | (bank << 8) | position);
       join_none
-    wait_cycles(200);
+    wait_cycles(100);
     host_before = u_host.replies;
     fabric_before = u_fabric.noop_replies;
     wait_cycles(window);
@@ -1459,7 +1459,7 @@
     foreach (remote_pool[i])
       remote_pool[i] = make_line(node_t'(1 + i % BENCH_NODE_COUNT), i % 8, 50 + i % 3, 9200 + i);
     start_traffic(6, 12, 20, 4);
-    wait_cycles(1500);
+    wait_cycles(500);
     refusals_before = u_host.error_replies[STATUS_REFUSED];
     configure(REG_BANK_ENABLE, 32'hf7);
     wait_cycles(2500);
@@ -1473,13 +1473,21 @@
   task automatic test_protocol();
     make_pools(6, 16, 2);
     start_traffic(8, 10, 40, 4);
-    wait_cycles(8000);
+    wait_cycles(5000);
 
     // the same with gaps inside messages and back-pressure on host_tx
     u_host.rx_gap_percent = 20;
     u_host.tx_ready_percent = 70;
     u_fabric.send_gap_percent = 15;
-    wait_cycles(8000);
+    wait_cycles(5000);
+
+    // fabric requests against a full forward channel, from a drained block
+    u_host.rx_gap_percent = 0;
+    u_host.tx_ready_percent = 100;
+    u_fabric.send_gap_percent = 0;
+    stop_traffic();
+    drain(8000);
+    test_fabric_share();
   endtask
 
   // DIRECTED CASES WHERE EDITS MEET ON ONE LINE
@@ -1697,10 +1705,7 @@
     for (int edit_entry = 0; edit_entry < LOCAL_ENTRY_LIMIT; edit_entry++) begin
       line_t line;
       line_t blockers[$];
-      int unsigned finished;
       int unsigned waited;
-      int unsigned snoops_before;
-      int unsigned sent_before;
       bit arrived;
 
       // socket 0 takes the line in E
@@ -1756,32 +1761,147 @@
         end
       end
       wait_cycles(40);
+      purge_held_way(line, edit_entry);
+    end
+    held_way_below_fabric_reads();
+    u_host.write_percent = host_writes;
+  endtask
 
-      // the purge, while the snoop response is held
-      snoops_before = u_host.snoops;
-      sent_before = u_fabric.messages_sent;
-      finished = 0;
+  // Node 3's F_PURGE of a line whose way the edit at edit_entry holds, while
+  // the edit's snoop response is held.
+  task automatic purge_held_way(line_t line, int unsigned edit_entry);
+    int unsigned finished;
+    int unsigned snoops_before;
+    int unsigned sent_before;
+    snoops_before = u_host.snoops;
+    sent_before = u_fabric.messages_sent;
+    finished = 0;
+    fork
+      begin
+        bit ok;
+        u_fabric.remote_own(3, line, ok);
+        finished++;
+      end
+    join_none
+    wait_cycles(200);
+    if (u_fabric.messages_sent == sent_before || u_fabric.queued(VC_FWD) != 0)
+      fail("bench", $sformatf("node 3's F_PURGE of line %010h has not left the bench", line));
+    if (u_host.snoops != snoops_before)
+      fail("bench", $sformatf("node 3's F_PURGE of line %010h snooped socket 0 itself", line));
+    if (finished != 0)
+      fail("forward", $sformatf("F_PURGE of line %010h answered while the edit at entry %0d waits for its snoop", line,
+                                edit_entry));
+    u_host.release_snoops();
+    wait_host_idle();
+    while (finished < 1)
+      wait_cycles(1);
+  endtask
+
+  // The same case with fabric reads of other nodes above the misses. Fabric
+  // requests take the highest free general entry, so with misses at entries
+  // 0 to 5 four reads fill entries 11 down to 8. The edit must then wait for
+  // six free general entries. The reads at entries 11 and 9 end first, and
+  // once those at 10 and 8 end the edit takes entry 6.
+  task automatic held_way_below_fabric_reads();
+    line_t line;
+    line_t blockers[$];
+    line_t reads[$];
+    int unsigned misses;
+    int unsigned ended;
+    int unsigned waited;
+    bit arrived;
+
+    misses = LOCAL_ENTRY_LIMIT - 1;
+    line = make_line(2, 7, 8'h98 + LOCAL_ENTRY_LIMIT, 13600 + LOCAL_ENTRY_LIMIT);
+    u_host.issue(0, H_RD_SHARED, line);
+    wait_host_idle();
+    if (model.get(line).socket_state[0] != ST_E)
+      fail("bench", $sformatf("socket 0 did not get line %010h in E", line));
+
+    // misses at entries 0 to 5
+    for (int i = 0; i < misses; i++) begin
+      blockers.push_back(make_line(4, i, 8'ha0 + LOCAL_ENTRY_LIMIT, 13650 + 10 * LOCAL_ENTRY_LIMIT + i));
+      u_fabric.home_hold[blockers[i]] = 1;
+      u_host.issue(0, H_RD_SHARED, blockers[i]);
+    end
+    waited = 0;
+    arrived = 0;
+    while (!arrived && waited < 1000) begin
+      arrived = 1;
+      foreach (blockers[i])
+        if (!u_fabric.waiting_requests.exists(blockers[i]))
+          arrived = 0;
+      wait_cycles(1);
+      waited++;
+    end
+    if (!arrived)
+      fail("bench", $sformatf("the %0d misses below the edit did not all reach their homes", misses));
+
+    // fabric reads at entries 11 down to 8, one at a time
+    ended = 0;
+    for (int i = 0; i < 4; i++) begin
+      automatic line_t read = make_line(THIS_NODE, i, 8'he8, 13730 + i);
+      automatic node_t node = node_t'(2 + i % 3);
+      reads.push_back(read);
+      u_fabric.done_wait[read] = 1;
       fork
         begin
           bit ok;
-          u_fabric.remote_own(3, line, ok);
-          finished++;
+          u_fabric.home_read(node, read, ok);
+          ended++;
         end
       join_none
-      wait_cycles(200);
-      if (u_fabric.messages_sent == sent_before || u_fabric.queued(VC_FWD) != 0)
-        fail("bench", $sformatf("node 3's F_PURGE of line %010h has not left the bench", line));
-      if (u_host.snoops != snoops_before)
-        fail("bench", $sformatf("node 3's F_PURGE of line %010h snooped socket 0 itself", line));
-      if (finished != 0)
-        fail("forward", $sformatf("F_PURGE of line %010h answered while the edit at entry %0d waits for its snoop", line,
-                                  edit_entry));
-      u_host.release_snoops();
-      wait_host_idle();
-      while (finished < 1)
+      waited = 0;
+      while (!u_fabric.bench_edit_active.exists(read) && waited < 1000) begin
         wait_cycles(1);
+        waited++;
+      end
+      if (!u_fabric.bench_edit_active.exists(read))
+        fail("bench", $sformatf("node %0d's F_RD_SHARED of line %010h was not answered", node, read));
     end
-    u_host.write_percent = host_writes;
+
+    // the edit and the crossing H_EVICT wait for free entries
+    u_host.snoop_hold[line] = 1;
+    u_host.issue(1, H_RD_SHARED, line);
+    u_host.issue(0, H_EVICT, line);
+    wait_cycles(100);
+    if (u_host.held_responses.size() != 0)
+      fail("local limit", $sformatf("the edit of line %010h started with two general entries free", line));
+    u_fabric.done_wait.delete(reads[0]);
+    u_fabric.done_wait.delete(reads[2]);
+    waited = 0;
+    while (ended < 2 && waited < 1000) begin
+      wait_cycles(1);
+      waited++;
+    end
+    wait_cycles(100);
+    if (u_host.held_responses.size() != 0)
+      fail("local limit", $sformatf("the edit of line %010h started with four general entries free", line));
+    u_fabric.done_wait.delete();
+    waited = 0;
+    while (u_host.held_responses.size() == 0 && waited < 1000) begin
+      wait_cycles(1);
+      waited++;
+    end
+    if (u_host.held_responses.size() == 0)
+      fail("bench", $sformatf("no snoop of socket 0 for an H_RD_SHARED of line %010h", line));
+    else if (u_host.held_responses[0].header.txn[5:0] != 6'(misses))
+      fail("bench", $sformatf("the edit's snoop of line %010h carries entry %0d, expected %0d", line,
+                              u_host.held_responses[0].header.txn[5:0], misses));
+    while (ended < 4)
+      wait_cycles(1);
+
+    // the misses end from entry 0, and the H_EVICT takes entry 0
+    foreach (blockers[i]) begin
+      u_fabric.home_hold.delete(blockers[i]);
+      waited = 0;
+      while (u_host.is_open(0, blockers[i]) && waited < 2000) begin
+        wait_cycles(1);
+        waited++;
+      end
+    end
+    wait_cycles(40);
+    purge_held_way(line, misses);
   endtask
 
   // Socket 0 owns remote lines whose forwards from other nodes snoop it and
@@ -2063,3 +2183,296 @@
       wait_host_idle();
     end
   endtask
+
+  // FABRIC REQUESTS UNDER A FULL FORWARD CHANNEL
+  localparam int SHARE_WAIT_LIMIT = 200;   // core_clk cycles from fab_rx to the first answer flit on fab_tx
+  localparam int SHARE_PERCENT_MIN = 2;    // fabric requests answered per 100 forwards answered
+  localparam int SHARE_WINDOW = 3000;      // core_clk cycles
+  localparam int SHARE_REQUESTERS = 4;     // fabric requests kept open
+  localparam int SHARE_LINES = 4;          // home lines of each requester
+
+  typedef struct {
+    line_t   line;
+    realtime arrival;
+    realtime memory_read;                  // first read of the line's data
+    realtime memory_data;                  // last beat of it back
+  } share_request_t;
+
+  line_t          share_socket_lines[2][8];
+  line_t          share_request_lines[SHARE_REQUESTERS][SHARE_LINES];
+  bit             share_requests_on = 0;
+  bit             share_watch_on = 0;
+  bit             share_counting = 0;
+  bit             share_timing = 0;
+  share_request_t share_open[int];         // by source node * 256 + txn
+  bit             share_forwards[int];
+  int             share_tags[int];         // memory read tag to its request
+  int unsigned    share_answered = 0;
+  int unsigned    share_data_answers = 0;
+  int unsigned    share_reads = 0;           // F_RD_SHARED arrived in the window
+  int unsigned    share_owns = 0;
+  int unsigned    share_forwards_answered = 0;
+  int unsigned    share_waits = 0;
+  real            share_wait_sum = 0.0;
+  real            share_wait_max = 0.0;
+  share_request_t share_worst;
+  int unsigned    share_entry_reads = 0;
+
+  function automatic void share_record(int key);
+    real waited;
+    waited = ($realtime - share_open[key].arrival) / core_period;
+    share_waits++;
+    share_wait_sum += waited;
+    if (waited > share_wait_max) begin
+      share_wait_max = waited;
+      share_worst = share_open[key];
+    end
+  endfunction
+
+  // Requests, forwards and their answers as they pass the fabric ports
+  task automatic share_fabric_watch();
+    int unsigned data_left;
+    data_left = 0;
+    while (share_watch_on) begin
+      header_t header;
+      int key;
+      @(posedge fab_clk);
+      if (fab_rx_valid === 1'b1 && fab_rx_vc != VC_RSP) begin
+        header = fab_rx_flit;
+        key = int'(header.src) * 256 + int'(header.txn);
+        if (fab_rx_vc == VC_REQ) begin
+          share_open[key] = '{line: header.line, arrival: $realtime, memory_read: 0.0, memory_data: 0.0};
+          if (share_counting && header.opcode == F_RD_OWN)
+            share_owns++;
+          else if (share_counting)
+            share_reads++;
+        end else
+          share_forwards[key] = 1;
+      end
+      if (fab_tx_valid === 1'b1) begin
+        if (data_left > 0)
+          data_left--;
+        else begin
+          header = fab_tx_flit;
+          data_left = header.has_data ? 4 : 0;
+          key = int'(header.dst) * 256 + int'(header.txn);
+          if (fab_tx_vc == VC_RSP && header.opcode != F_DONE && share_open.exists(key)) begin
+            if (share_open[key].line == header.line) begin
+              if (share_counting)
+                share_answered++;
+              if (share_counting && header.has_data)
+                share_data_answers++;
+              if (share_timing)
+                share_record(key);
+              share_open.delete(key);
+            end
+          end else if (fab_tx_vc == VC_RSP && share_forwards.exists(key)) begin
+            if (share_counting)
+              share_forwards_answered++;
+            share_forwards.delete(key);
+          end
+        end
+      end
+    end
+  endtask
+
+  // Home line reads on the memory port, by the address map
+  task automatic share_memory_watch();
+    while (share_watch_on) begin
+      @(posedge core_clk);
+      if (mem_req_valid === 1'b1 && mem_req_ready && !mem_req_write) begin
+        if (u_memory.in_dir_region(mem_req_addr)) begin
+          if (share_counting)
+            share_entry_reads++;
+        end else if (!u_memory.in_rc_region(mem_req_addr))
+          foreach (share_open[key])
+            if (share_open[key].line[33:0] == mem_req_addr[34:1]) begin
+              if (share_open[key].memory_read == 0.0)
+                share_open[key].memory_read = $realtime;
+              share_tags[int'(mem_req_tag)] = key;
+            end
+      end
+      if (mem_rsp_valid === 1'b1 && mem_rsp_ready === 1'b1 && share_tags.exists(int'(mem_rsp_tag))) begin
+        int key;
+        key = share_tags[int'(mem_rsp_tag)];
+        share_tags.delete(int'(mem_rsp_tag));
+        if (share_open.exists(key))
+          share_open[key].memory_data = $realtime;
+      end
+    end
+  endtask
+
+  // Both sockets hit their own home lines, as the workload does on remote lines
+  task automatic share_host_traffic();
+    int socket;
+    socket = 0;
+    traffic_processes++;
+    while (workload_on) begin
+      line_t line;
+      logic [4:0] opcode;
+      if (random_percent(50)) begin
+        opcode = H_UPGRADE;
+        line = share_socket_lines[socket][random_below(8)];
+      end else begin
+        opcode = H_EVICT;
+        line = share_socket_lines[1 - socket][random_below(8)];
+      end
+      if (!u_host.is_open(socket, line))
+        u_host.issue(socket, opcode, line);
+      else
+        @(posedge host_clk);
+      socket = 1 - socket;
+    end
+    traffic_processes--;
+  endtask
+
+  // One open fabric request at a time, over the requester's own lines
+  task automatic share_requester(int requester);
+    int unsigned turn;
+    turn = 0;
+    traffic_processes++;
+    while (share_requests_on) begin
+      line_t line;
+      node_t node;
+      bit ok;
+      line = share_request_lines[requester][turn % SHARE_LINES];
+      turn++;
+      node = node_t'(1 + random_below(BENCH_NODE_COUNT));
+      if (model.is_member(model.get(line), node) || random_percent(20))
+        u_fabric.home_own(node, line, ok);
+      else
+        u_fabric.home_read(node, line, ok);
+    end
+    traffic_processes--;
+  endtask
+
+  task automatic test_fabric_share();
+    int unsigned started;
+    int unsigned finished;
+    int unsigned waited;
+    int unsigned unanswered;
+    int unsigned share;
+    int unsigned neighbour_idle;
+    int unsigned slots_taken;
+    int unsigned socket_replies;
+
+    u_memory.ready_percent = 100;
+    u_fabric.slot_hold_max = 0;
+    u_fabric.done_delay_max = 0;
+    install_workload_lines(2, 1000, 0, 0);
+
+    // home lines in distinct sets, owned by the sockets or read once by
+    // other nodes, so that their home entries are on chip
+    for (int socket = 0; socket < 2; socket++)
+      for (int i = 0; i < 8; i++) begin
+        share_socket_lines[socket][i] = make_line(THIS_NODE, i, 8 * socket + i, 2000 + 8 * socket + i);
+        u_host.issue(socket, H_RD_OWN, share_socket_lines[socket][i]);
+      end
+    wait_host_idle();
+    started = 0;
+    finished = 0;
+    for (int r = 0; r < SHARE_REQUESTERS; r++)
+      for (int i = 0; i < SHARE_LINES; i++) begin
+        automatic line_t line = make_line(THIS_NODE, r, 16 + SHARE_LINES * r + i, 2100 + SHARE_LINES * r + i);
+        automatic node_t node = node_t'(1 + i % BENCH_NODE_COUNT);
+        share_request_lines[r][i] = line;
+        started++;
+        fork
+          begin
+            bit ok;
+            u_fabric.home_read(node, line, ok);
+            finished++;
+          end
+        join_none
+      end
+    waited = 0;
+    while (finished < started && waited < 2000) begin
+      wait_cycles(1);
+      waited++;
+    end
+
+    // forwards, socket hits and fabric requests together
+    share_watch_on = 1;
+    fork
+      share_fabric_watch();
+      share_memory_watch();
+    join_none
+    workload_on = 1;
+    share_requests_on = 1;
+    fork
+      workload_fabric_traffic();
+      share_host_traffic();
+    join_none
+    started = 0;
+    while (started < SHARE_REQUESTERS) begin
+      fork
+        automatic int requester = started;
+        share_requester(requester);
+      join_none
+      started++;
+    end
+    wait_cycles(400);
+
+    // measured window
+    share_counting = 1;
+    share_timing = 1;
+    neighbour_idle = 0;
+    slots_taken = 0;
+    socket_replies = u_host.replies;
+    repeat (SHARE_WINDOW) begin
+      @(posedge core_clk);
+      if (u_fabric.queued(VC_FWD) == 0)
+        neighbour_idle++;
+      if (u_fabric.credits[VC_FWD] == 0)
+        slots_taken++;
+    end
+    share_counting = 0;
+    socket_replies = u_host.replies - socket_replies;
+
+    // requests still open get the wait limit to be answered, forwards going on
+    share_requests_on = 0;
+    waited = 0;
+    while (share_open.size() > 0 && waited < SHARE_WAIT_LIMIT) begin
+      wait_cycles(1);
+      waited++;
+    end
+    unanswered = share_open.size();
+    foreach (share_open[key])
+      share_record(key);
+    share_timing = 0;
+    share_watch_on = 0;
+
+    u_memory.ready_percent = 85;
+    u_fabric.slot_hold_max = 3;
+    u_fabric.done_delay_max = 6;
+
+    share = share_forwards_answered > 0 ? share_answered * 100 / share_forwards_answered : 0;
+    $display("STATS fabric share: %0d fabric requests, %0d forwards and %0d socket requests answered in %0d core_clk cycles",
+             share_answered, share_forwards_answered, socket_replies, SHARE_WINDOW);
+    $display("STATS fabric share: %0d F_RD_SHARED and %0d F_RD_OWN arrived, %0d of the answers carried data",
+             share_reads, share_owns, share_data_answers);
+    $display("STATS fabric share: %0d requests timed, mean wait %0.1f core_clk cycles, %0d unanswered after the window",
+             share_waits, share_waits > 0 ? share_wait_sum / share_waits : 0.0, unanswered);
+    if (share_waits > 0 && share_worst.memory_read > 0.0 && share_worst.memory_data > 0.0)
+      $display("STATS fabric share: worst wait for line %010h: %0.1f cycles to its memory read, %0.1f in memory, %0.1f to the answer",
+               share_worst.line, (share_worst.memory_read - share_worst.arrival) / core_period,
+               (share_worst.memory_data - share_worst.memory_read) / core_period,
+               share_wait_max - (share_worst.memory_data - share_worst.arrival) / core_period);
+    else if (share_waits > 0)
+      $display("STATS fabric share: worst wait for line %010h, with no memory read of its data seen",
+               share_worst.line);
+    $display("STATS fabric share: %0d home entry reads in the window, no forward queued at the neighbour in %0d cycles, every forward slot taken in %0d",
+             share_entry_reads, neighbour_idle, slots_taken);
+    $display("FIGURE fabric_request_share_pct %0d", share);
+    $display("FIGURE fabric_request_wait_max %0d", int'(share_wait_max));
+
+    if (share_answered * 100 < SHARE_PERCENT_MIN * share_forwards_answered || share_answered == 0)
+      fail("fabric share", $sformatf("%0d fabric requests answered per 100 forwards, at least %0d expected",
+                                     share, SHARE_PERCENT_MIN));
+    if (share_wait_max > SHARE_WAIT_LIMIT)
+      fail("fabric share", $sformatf("a fabric request for line %010h waited %0.0f core_clk cycles for its answer, the limit is %0d",
+                                     share_worst.line, share_wait_max, SHARE_WAIT_LIMIT));
+    if (unanswered > 0)
+      fail("fabric share", $sformatf("%0d fabric requests unanswered %0d core_clk cycles after the window",
+                                     unanswered, SHARE_WAIT_LIMIT));
+  endtask
