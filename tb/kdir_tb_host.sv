`timescale 1ns/1ps
// Two sockets and their link layer on the host link.
module kdir_tb_host
  import kdir_pkg::*;
  import kdir_ref_pkg::*;
  import kdir_tb_pkg::*;
(
  input  logic                 host_clk,
  input  logic                 host_rst_n,
  input  logic                 core_rst_n,
  output logic                 host_rx_valid,
  input  logic                 host_rx_ready,
  output logic [FLIT_BITS-1:0] host_rx_flit,
  input  logic                 host_tx_valid,
  output logic                 host_tx_ready,
  input  logic [FLIT_BITS-1:0] host_tx_flit
);

  localparam int OUTSTANDING_LIMIT = 32;
  localparam int WRITEBACK_LIMIT = 2;
  localparam int SNOOP_LIMIT = 8;

  // SETTINGS
  int unsigned tx_ready_percent = 100;
  bit          tx_hold = 0;              // withhold host_tx_ready
  int unsigned rx_gap_percent = 0;       // idle cycles before a message
  int unsigned write_percent = 60;       // a socket given E writes at once
  bit          snoop_hold[line_t];       // snoop responses for these lines wait for release_snoops()
  bit          trace = 0;                // print every message
  bit          early_sample = 0;         // take host_rx_ready input_path_ns before the edge
  real         input_path_ns = 0.3;

  // STATISTICS
  int unsigned requests_accepted = 0;    // request headers taken in the workload window
  int unsigned requests_sent = 0;
  int unsigned replies = 0;
  int unsigned snoops = 0;
  int unsigned error_replies[4];
  int unsigned reports = 0;
  int unsigned lost_requests = 0;
  int unsigned writeback_acks = 0;
  int unsigned tx_flits = 0;             // host_tx flits in the workload window
  int unsigned tx_back_to_back = 0;      // of those, taken in the cycle after another
  realtime     reply_time_sum = 0.0;     // request to reply, in the workload window
  int unsigned reply_time_count = 0;
  int unsigned writeback_refusals = 0;
  int unsigned probes_checked = 0;
  header_t     last_report;
  realtime     error_time[line_t];       // last error reply for a line

  // REQUESTS
  typedef struct {
    int         socket;
    logic [4:0] opcode;
    line_t      line;
    logic [7:0] txn;
    realtime    sent;
    longint unsigned arrival;
  } request_t;

  request_t    outstanding[int];         // by socket * 256 + txn
  longint unsigned next_arrival = 0;
  bit          forgotten[int];           // requests cut by a core reset
  bit          line_open[2][line_t];
  int unsigned writebacks_open = 0;
  logic [7:0]  next_txn[2];
  int unsigned snoops_open = 0;
  event        reply_taken;
  event        snoop_received;
  line_t       last_snoop_line;

  message_t    request_queue[$];
  message_t    response_queue[$];
  message_t    held_responses[$];
  logic [FLIT_BITS-1:0] send_flits[$];   // message being sent
  bit          send_is_response = 0;
  bit          send_started = 0;

  initial begin
    trace = $test$plusargs("trace");
    host_rx_valid = 0;
    host_rx_flit = '0;
    host_tx_ready = 0;
    next_txn[0] = 0;
    next_txn[1] = 0;
    foreach (error_replies[i])
      error_replies[i] = 0;
    last_report = '0;
  end

  function automatic int unsigned open_requests();
    return outstanding.size();
  endfunction

  function automatic bit is_open(int socket, line_t line);
    return line_open[socket].exists(line);
  endfunction

  // SOCKET REQUESTS
  // Callers post requests to one issuing process, which keeps their order
  // and holds them back at the outstanding limits.
  typedef struct {
    int          socket;
    logic [4:0]  opcode;
    line_t       line;
    int unsigned id;
  } posted_t;

  posted_t     posted[$];
  int unsigned posts = 0;
  int unsigned posts_taken = 0;
  event        post_made;
  event        post_taken;

  task automatic issue(int socket, logic [4:0] opcode, line_t line);
    posted_t item;
    item.socket = socket;
    item.opcode = opcode;
    item.line = line;
    item.id = posts;
    posts++;
    posted.push_back(item);
    ->post_made;
    while (posts_taken <= item.id)
      @(post_taken);
  endtask

  initial
    forever begin
      posted_t item;
      while (posted.size() == 0)
        @(post_made);
      item = posted.pop_front();
      issue_now(item.socket, item.opcode, item.line);
      posts_taken++;
      ->post_taken;
    end

  task automatic issue_now(int socket, logic [4:0] opcode, line_t line);
    message_t message;
    request_t request;
    kdir_ref_line entry;
    int key;

    // A reply frees its slot at once, so the next request can be offered in
    // the same cycle, as a socket at its outstanding limit would.
    while (!host_rst_n || outstanding.size() >= OUTSTANDING_LIMIT ||
           (opcode == H_WB && writebacks_open >= WRITEBACK_LIMIT) || is_open(socket, line))
      @(posedge host_clk or reply_taken);

    entry = model.get(line);

    // a snoop may have taken the line since the request was chosen
    if (opcode == H_WB && entry.socket_state[socket] != ST_M)
      return;

    do begin
      key = socket * 256 + next_txn[socket];
      next_txn[socket]++;
    end while (outstanding.exists(key));

    message = '0;
    message.header = new_header(opcode, line, key[7:0], 0, 0);
    message.header.socket = socket[0];
    if (opcode == H_WB) begin
      message.header.has_data = 1;
      message.data = model.current(entry);
      entry.socket_state[socket] = ST_I;
      entry.writeback_pending[socket] = 1;
      entry.writeback_snooped[socket] = 0;
      writebacks_open++;
      model.touch(entry);
    end
    if (opcode == H_EVICT && entry.socket_state[socket] != ST_I) begin
      entry.socket_state[socket] = ST_I;
      model.touch(entry);
    end

    request.socket = socket;
    request.opcode = opcode;
    request.line = line;
    request.txn = key[7:0];
    request.sent = $realtime;
    request.arrival = next_arrival;
    next_arrival++;
    outstanding[key] = request;
    line_open[socket][line] = 1;
    entry.socket_busy[socket] = 1;
    requests_sent++;
    request_queue.push_back(message);
  endtask

  // A request that a socket in its current state would send.
  task automatic random_request(int socket, line_t line);
    kdir_ref_line entry;
    logic [4:0] opcode;
    int unsigned pick;
    entry = model.get(line);
    pick = random_below(100);
    case (entry.socket_state[socket])
      ST_I: opcode = pick < 55 ? H_RD_SHARED : pick < 90 ? H_RD_OWN : H_EVICT;
      ST_S: opcode = pick < 40 ? H_UPGRADE : pick < 60 ? H_RD_OWN : H_EVICT;
      ST_E: opcode = pick < 50 ? H_EVICT : H_UPGRADE;
      default: opcode = pick < 70 ? H_WB : H_UPGRADE;
    endcase
    if (opcode == H_WB && writebacks_open >= WRITEBACK_LIMIT)
      opcode = H_UPGRADE;
    issue(socket, opcode, line);
  endtask

  task automatic wait_idle(int unsigned limit_cycles);
    int unsigned waited;
    waited = 0;
    while (outstanding.size() > 0 || request_queue.size() > 0 || response_queue.size() > 0 ||
           send_flits.size() > 0 || posted.size() > 0) begin
      @(posedge host_clk);
      waited++;
      if (waited > limit_cycles) begin
        report_open_requests();
        return;
      end
    end
  endtask

  function automatic void report_open_requests();
    foreach (outstanding[key]) begin
      fail("host reply", $sformatf("socket %0d request %02h for line %010h (txn %02h, sent at %0.3f ns) has no reply",
                                   outstanding[key].socket, outstanding[key].opcode, outstanding[key].line,
                                   outstanding[key].txn, outstanding[key].sent));
      break;
    end
    if (outstanding.size() == 0)
      fail("host link", "requests or responses are still queued and not taken by the block");
  endfunction

  // A request that the block takes while core_rst_n is low is discarded with
  // the link queues.
  function automatic void forget_request(header_t header);
    int key;
    kdir_ref_line entry;
    key = header.socket * 256 + header.txn;
    if (!outstanding.exists(key))
      return;
    entry = model.get(outstanding[key].line);
    model.mark_unknown(entry, "request taken during a core reset");
    entry.socket_busy[outstanding[key].socket] = 0;
    entry.writeback_pending[outstanding[key].socket] = 0;
    if (outstanding[key].opcode == H_WB)
      writebacks_open--;
    line_open[outstanding[key].socket].delete(outstanding[key].line);
    outstanding.delete(key);
    forgotten[key] = 1;
    lost_requests++;
  endfunction

  // Requests whose replies the block discards after a reset.
  function automatic void forget_open_requests(string reason, bit core);
    forgotten.delete();
    foreach (outstanding[key]) begin
      kdir_ref_line entry;
      if (core)
        forgotten[key] = 1;
      entry = model.get(outstanding[key].line);
      model.mark_unknown(entry, reason);
      entry.socket_busy[outstanding[key].socket] = 0;
      entry.writeback_pending[outstanding[key].socket] = 0;
      lost_requests++;
    end
    outstanding.delete();
    line_open[0].delete();
    line_open[1].delete();
    writebacks_open = 0;
    request_queue.delete();
    foreach (response_queue[i])
      model.mark_unknown(model.get(response_queue[i].header.line), reason);
    response_queue.delete();
    held_responses.delete();
    snoops_open = 0;
  endfunction

  // EXPECTED ERRORS
  function automatic bit refusal_possible(request_t request, kdir_ref_line entry, output bit required);
    bit possible;
    bit needs_way;
    logic [2:0] bank;
    required = 0;
    possible = 0;
    if (model.home_ready_time >= request.sent) begin
      possible = 1;
    end else if (!model.home_ready) begin
      possible = 1;
      required = 1;
    end
    needs_way = !model.is_home_line(request.line) && request.opcode inside {H_RD_SHARED, H_RD_OWN, H_UPGRADE} &&
                entry.node_state[model.this_node] == ST_I;
    bank = bank_of(request.line);
    if (needs_way) begin
      if (model.bank_enable_time >= request.sent || !model.stable_since(entry, request.sent)) begin
        if (!model.bank_enable[bank] || model.bank_enable_time >= request.sent)
          possible = 1;
      end else if (!model.bank_enable[bank]) begin
        possible = 1;
        required = 1;
      end
    end

    // an H_WB whose data went to a snoop finds the line gone from the node
    if (request.opcode == H_WB && entry.writeback_snooped[request.socket])
      possible = 1;
    return possible;
  endfunction

  // REPLIES AND SNOOPS
  function automatic void socket_writes(kdir_ref_line entry, int socket);
    entry.socket_state[socket] = ST_M;
    model.write_value(entry, random_data());
    model.touch(entry);
  endfunction

  function automatic void answer_snoop(message_t message);
    header_t header;
    message_t response;
    kdir_ref_line entry;
    int socket;
    logic [1:0] state;

    header = message.header;
    socket = header.socket;
    entry = model.get(header.line);
    snoops++;
    snoops_open++;
    last_snoop_line = header.line;
    ->snoop_received;
    if (snoops_open > SNOOP_LIMIT)
      fail("snoop limit", $sformatf("%0d snoops outstanding", snoops_open));

    state = entry.unknown ? ST_I : entry.socket_state[socket];
    response = '0;
    response.header = new_header(H_SNP_RSP, header.line, header.txn, 0, 0);
    response.header.socket = socket[0];
    if (entry.writeback_pending[socket] && !entry.unknown) begin
      state = ST_M;
      entry.writeback_snooped[socket] = 1;
    end
    response.header.state = state;
    if (state == ST_M) begin
      response.header.has_data = 1;
      response.data = model.current(entry);
    end
    entry.socket_state[socket] = ST_I;
    model.touch(entry);
    if (snoop_hold.exists(header.line))
      held_responses.push_back(response);
    else
      response_queue.push_back(response);
  endfunction

  function automatic void release_snoops();
    snoop_hold.delete();
    while (held_responses.size() > 0)
      response_queue.push_back(held_responses.pop_front());
  endfunction

  function automatic void check_reply(message_t message);
    header_t header;
    request_t request;
    kdir_ref_line entry;
    int key;
    int socket;
    bit refuse_possible;
    bit refuse_required;
    string label;

    header = message.header;
    socket = header.socket;

    // error report passed on from the fabric
    if (header.opcode == H_ERR && header.state == 2'd3) begin
      reports++;
      last_report = header;
      if (socket != 0)
        fail("error report", $sformatf("report on socket %0d: %s", socket, describe(header)));
      return;
    end

    key = socket * 256 + header.txn;
    if (!outstanding.exists(key)) begin
      if (forgotten.exists(key))
        forgotten.delete(key);
      else
        fail("host reply", $sformatf("reply to no open request: %s", describe(header)));
      return;
    end
    request = outstanding[key];
    outstanding.delete(key);
    line_open[socket].delete(request.line);
    ->reply_taken;
    if (request.opcode == H_WB)
      writebacks_open--;
    replies++;
    if (counting) begin
      reply_time_sum += $realtime - request.sent;
      reply_time_count++;
    end
    entry = model.get(request.line);
    entry.socket_busy[socket] = 0;
    label = $sformatf("socket %0d request %02h (sent at %0.3f ns)", socket, request.opcode, request.sent);

    if (header.line != request.line)
      fail("host reply", $sformatf("%s for line %010h is answered for line %010h", label, request.line, header.line));

    refuse_possible = refusal_possible(request, entry, refuse_required);
    if (request.opcode == H_WB) begin
      entry.writeback_pending[socket] = 0;
      model.touch(entry);
    end

    // Reads and ownership requests for one line on one link are served, and
    // so answered, in arrival order. H_WB and H_EVICT are left out: their
    // answer is the same in either order.
    if (header.opcode != H_ERR && !entry.unknown && request.opcode inside {H_RD_SHARED, H_RD_OWN, H_UPGRADE})
      foreach (outstanding[other])
        if (outstanding[other].line == request.line && outstanding[other].arrival < request.arrival &&
            outstanding[other].opcode inside {H_RD_SHARED, H_RD_OWN, H_UPGRADE})
          fail("host order", $sformatf("%s line %010h is answered before the older request %02h of socket %0d",
                                       label, request.line, outstanding[other].opcode, outstanding[other].socket));

    if (header.opcode == H_ERR) begin
      error_replies[header.status]++;
      error_time[request.line] = $realtime;
      if (header.status == STATUS_REFUSED) begin
        if (!refuse_possible && !entry.unknown && !entry.allowed_status[STATUS_REFUSED])
          fail("host reply", $sformatf("%s line %010h is refused", label, request.line));
        if (request.opcode == H_WB)
          writeback_refusals++;
        if (request.opcode == H_WB && !entry.unknown && !entry.writeback_snooped[socket]) begin
          entry.socket_state[socket] = ST_M;
          model.touch(entry);
        end
      end else begin
        if (!entry.unknown && !entry.allowed_status[header.status])
          fail("host reply", $sformatf("%s line %010h ends with error status %0d", label, request.line, header.status));
        model.mark_unknown(entry, $sformatf("error reply, status %0d", header.status));
      end
      return;
    end

    if (refuse_required && !entry.unknown)
      fail("host reply", $sformatf("%s line %010h is served but must be refused (HOME_READY %0d, BANK_ENABLE %02h)",
                                   label, request.line, model.home_ready, model.bank_enable));

    if (entry.unknown) begin
      if (header.opcode == H_DATA && header.state inside {ST_S, ST_E, ST_M})
        entry.socket_state[socket] = header.state;
      else if (header.opcode == H_ACK && request.opcode == H_UPGRADE)
        entry.socket_state[socket] = ST_M;
      return;
    end

    case (request.opcode)
      H_RD_SHARED: begin
        if (header.opcode != H_DATA || !(header.state inside {ST_S, ST_E}) || !header.has_data) begin
          fail("host reply", $sformatf("%s: expected H_DATA in S or E, got %s", label, describe(header)));
          return;
        end
        model.check_data(entry, message.data, request.sent, label);
        entry.socket_state[socket] = header.state;
        model.touch(entry);
        if (header.state == ST_E) begin
          model.check_exclusive(entry, socket, label);
          if (random_percent(write_percent))
            socket_writes(entry, socket);
        end else
          model.check_shared(entry, socket, label);
      end
      H_RD_OWN, H_UPGRADE: begin
        if (header.opcode == H_DATA && header.state == ST_M && header.has_data) begin
          model.check_data(entry, message.data, request.sent, label);
        end else if (request.opcode == H_UPGRADE && header.opcode == H_ACK && header.state == ST_M) begin
          if (entry.socket_state[socket] == ST_I)
            fail("host reply", $sformatf("%s line %010h: H_ACK for an upgrade of a line the socket lost to a snoop",
                                         label, request.line));
        end else begin
          fail("host reply", $sformatf("%s: expected a grant of M, got %s", label, describe(header)));
          return;
        end
        entry.socket_state[socket] = ST_M;
        model.check_exclusive(entry, socket, label);
        socket_writes(entry, socket);
      end
      H_WB, H_EVICT: begin
        if (request.opcode == H_WB)
          writeback_acks++;
        if (header.opcode != H_ACK || header.state != ST_I || header.has_data)
          fail("host reply", $sformatf("%s: expected H_ACK, got %s", label, describe(header)));
      end
      default: ;
    endcase
  endfunction

  function automatic void receive(message_t message);
    if (trace)
      $display("TRACE %0.3f ns host in  %s", $realtime, describe(message.header));
    if (message.header.src != model.this_node || message.header.dst != 0)
      fail("host message", $sformatf("src %0d dst %0d, expected %0d and 0: %s", message.header.src,
                                     message.header.dst, model.this_node, describe(message.header)));
    case (message.header.opcode)
      H_SNP_INV: answer_snoop(message);
      H_DATA, H_ACK, H_ERR: check_reply(message);
      default: fail("host link", $sformatf("unexpected message %s", describe(message.header)));
    endcase
  endfunction

  // LINK LAYER
  logic [FLIT_BITS-1:0] receive_flits[$];
  int unsigned receive_needed = 0;
  bit          host_reset_seen = 0;
  bit          core_reset_seen = 0;
  bit          last_host_rst_n = 0;
  bit          last_core_rst_n = 0;
  int unsigned host_reset_edges = 0;
  int unsigned core_reset_edges = 0;
  int unsigned cycles_since_host_release = 0;
  realtime     core_release_time = 0.0;
  bit          waiting_ready_host = 0;
  bit          waiting_ready_core = 0;
  bit          core_reset_seen_released = 0;
  bit          tx_last_valid = 0;
  bit          tx_last_ready = 0;
  logic [FLIT_BITS-1:0] tx_last_flit = '0;
  realtime     core_period = 0.952;

  // host_rst_n forces host_rx_ready low without a clock edge.
  always @(negedge host_rst_n) begin
    #0.001;
    if (!host_rst_n && host_rx_ready !== 1'b0)
      fail("host reset", $sformatf("host_rx_ready is %b right after host_rst_n falls", host_rx_ready));
  end

  // The socket's input path: with early_sample set, the socket takes the
  // ready that was on the pin input_path_ns before its clock edge.
  logic ready_delayed;

  always @(host_rx_ready)
    ready_delayed <= #(input_path_ns) host_rx_ready;

  function automatic logic ready_seen();
    return early_sample ? ready_delayed : host_rx_ready;
  endfunction

  always begin
    @(posedge host_clk);

    // RESET RULES
    // After core_rst_n falls, host_rx_ready may still take flits up to the
    // fourth host_clk edge.
    if (!host_rst_n && host_rx_ready !== 1'b0)
      fail("host reset", $sformatf("host_rx_ready is %b while host_rst_n is asserted", host_rx_ready));
    if (!core_rst_n && core_reset_edges >= 4 && host_rx_ready !== 1'b0)
      fail("core reset", $sformatf("host_rx_ready is %b after the fourth host_clk edge of a core reset", host_rx_ready));
    if (!host_rst_n) begin
      host_reset_seen = 1;
      host_reset_edges++;
      if (host_reset_edges > 3 && host_tx_valid !== 1'b0)
        fail("host reset", "host_tx_valid is not 0 three host_clk edges into a host link reset");
    end else
      host_reset_edges = 0;
    if (!core_rst_n) begin
      core_reset_seen = 1;
      core_reset_edges++;
    end else
      core_reset_edges = 0;

    // first edge after a release: the synchronizer still holds ready low
    if (host_rst_n && !last_host_rst_n && host_reset_seen) begin
      cycles_since_host_release = 0;
      // the 8-cycle bound holds only when the core is not sweeping
      waiting_ready_host = core_rst_n && !waiting_ready_core && core_reset_seen_released;
      if (host_rx_ready !== 1'b0)
        fail("host reset", "host_rx_ready is 1 in the first cycle after the host link reset ends");
      if (host_rx_valid)
        probes_checked++;
    end
    if (core_rst_n && !last_core_rst_n && core_reset_seen) begin
      core_reset_seen_released = 1;
      core_release_time = $realtime;
      waiting_ready_core = 1;
      if (host_rx_ready !== 1'b0)
        fail("core reset", "host_rx_ready is 1 in the first host cycle after the core reset ends");
      if (host_rx_valid)
        probes_checked++;
    end
    if (host_rst_n && core_rst_n) begin
      cycles_since_host_release++;
      if (host_rx_ready === 1'b1) begin
        waiting_ready_host = 0;
        waiting_ready_core = 0;
      end
      if (waiting_ready_host && cycles_since_host_release > 9) begin
        fail("host reset", "host_rx_ready has not risen 8 host_clk cycles after the host link reset");
        waiting_ready_host = 0;
      end
      if (waiting_ready_core && $realtime - core_release_time > 320.0 * core_period + 4.0) begin
        fail("core reset", "host_rx_ready has not risen 320 core_clk cycles after the core reset");
        waiting_ready_core = 0;
      end
    end
    last_host_rst_n = host_rst_n;
    last_core_rst_n = core_rst_n;

    // SOCKET TO BLOCK
    if (host_rst_n && host_reset_seen) begin
      if (host_rx_valid && ready_seen() === 1'b1) begin
        automatic header_t header;
        header = send_flits[0];
        if (!send_started) begin
          if (trace)
            $display("TRACE %0.3f ns host taken %s", $realtime, describe(header));
          if (!send_is_response && is_request_opcode(header.opcode) && counting)
            requests_accepted++;
          if (send_is_response)
            snoops_open--;
          else if (!core_rst_n)
            forget_request(header);
        end
        send_flits.pop_front();
        send_started = send_flits.size() > 0;
      end
    end

    // BLOCK TO SOCKET
    if (host_rst_n && host_reset_seen) begin
      if (tx_last_valid && !tx_last_ready && (host_tx_valid !== 1'b1 || host_tx_flit !== tx_last_flit) &&
          host_reset_edges == 0)
        fail("host link", "host_tx_valid or host_tx_flit changed before the flit was taken");
      if (receive_flits.size() > 0 && tx_last_ready && host_tx_valid !== 1'b1)
        fail("host link", "gap inside a message on host_tx");
      // a header offered for the first time starts a message
      if (host_tx_valid === 1'b1 && receive_flits.size() == 0 && !(tx_last_valid && !tx_last_ready) &&
          !core_rst_n && core_reset_edges > 4)
        fail("core reset", $sformatf("a message starts on host_tx %0d edges into a core reset: %s", core_reset_edges,
                                     describe(header_t'(host_tx_flit))));
      if (host_tx_valid === 1'b1 && host_tx_ready && counting) begin
        tx_flits++;
        if (tx_last_valid && tx_last_ready)
          tx_back_to_back++;
      end
      if (host_tx_valid === 1'b1 && host_tx_ready) begin
        if (receive_flits.size() == 0) begin
          automatic header_t header;
          header = host_tx_flit;
          receive_needed = header.has_data ? 5 : 1;
        end
        receive_flits.push_back(host_tx_flit);
        if (receive_flits.size() == receive_needed) begin
          automatic message_t message;
          message = '0;
          message.header = receive_flits[0];
          for (int k = 1; k < receive_needed; k++)
            message.data[128*(k-1) +: 128] = receive_flits[k];
          receive_flits.delete();
          receive(message);
        end
      end else if (host_tx_valid === 1'bx && core_rst_n)
        fail("host link", "host_tx_valid is unknown after reset");
    end
    tx_last_valid = host_tx_valid === 1'b1;
    tx_last_ready = host_tx_ready;
    tx_last_flit = host_tx_flit;

    // LINK RESET OR CORE RESET CLEANUP
    if (!host_rst_n) begin
      if (outstanding.size() > 0 || response_queue.size() > 0)
        forget_open_requests("host link reset", 0);
      // A link reset clears the link FIFOs, so a snoop or its response can
      // be lost in either direction, and the block and a socket may then
      // disagree on any line the socket holds.
      if (host_reset_edges == 1)
        foreach (model.lines[line])
          if (model.lines[line].socket_state[0] != ST_I || model.lines[line].socket_state[1] != ST_I)
            model.mark_unknown(model.lines[line], "held by a socket at a host link reset");
      request_queue.delete();
      send_flits.delete();
      send_started = 0;
      receive_flits.delete();
    end
    // A message not yet begun is withdrawn at the next falling edge. One
    // already begun is finished after the reset, and the block drops its
    // remaining flits.
    if (!core_rst_n && core_reset_edges == 1) begin
      forget_open_requests("core reset", 1);
      if (!send_started)
        send_flits.delete();
    end

    @(negedge host_clk);

    if (!host_rst_n) begin
      host_rx_valid = 0;
      host_tx_ready = 0;
    end else begin
      // keep a flit on offer until it is taken, and offer the next message
      // in the cycle after
      if (send_flits.size() == 0) begin
        automatic message_t message;
        automatic bit have;
        have = 0;
        if (response_queue.size() > 0) begin
          message = response_queue.pop_front();
          send_is_response = 1;
          have = 1;
        end else if (request_queue.size() > 0 && !random_percent(rx_gap_percent)) begin
          message = request_queue.pop_front();
          send_is_response = 0;
          have = 1;
        end
        if (have) begin
          if (trace)
            $display("TRACE %0.3f ns host out %s", $realtime, describe(message.header));
          send_flits.push_back(message.header);
          if (message.header.has_data)
            for (int k = 0; k < 4; k++)
              send_flits.push_back(message.data[128*k +: 128]);
        end
      end
      host_rx_valid = send_flits.size() > 0;
      host_rx_flit = send_flits.size() > 0 ? send_flits[0] : '0;
      host_tx_ready = !tx_hold && random_percent(tx_ready_percent);
    end
  end

endmodule
