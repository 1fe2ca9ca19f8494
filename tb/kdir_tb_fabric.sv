`timescale 1ns/1ps
// Other nodes of the fabric, seen through the fabric link.
module kdir_tb_fabric
  import kdir_pkg::*;
  import kdir_ref_pkg::*;
  import kdir_tb_pkg::*;
(
  input  logic                 fab_clk,
  input  logic                 fab_rst_n,
  input  logic                 core_rst_n,
  output logic                 fab_rx_valid,
  output logic [1:0]           fab_rx_vc,
  output logic [FLIT_BITS-1:0] fab_rx_flit,
  input  logic [2:0]           fab_rx_credit,
  input  logic                 fab_tx_valid,
  input  logic [1:0]           fab_tx_vc,
  input  logic [FLIT_BITS-1:0] fab_tx_flit,
  output logic [2:0]           fab_tx_credit
);

  localparam int NEIGHBOUR_SLOTS = 16;  // per VC, the throughput figure's neighbour

  // SETTINGS
  int unsigned slot_hold_max = 3;        // cycles a received flit keeps its slot
  bit          credit_hold = 0;          // withhold credits toward the block
  int unsigned send_gap_percent = 0;     // idle cycles inside a message
  int unsigned home_delay_min = 0;
  int unsigned home_delay_max = 10;
  int unsigned done_delay_min = 0;       // cycles before a bench requester sends F_DONE
  int unsigned done_delay_max = 6;
  int unsigned write_percent = 50;       // a bench node granted E writes at once
  bit          home_hold[line_t];        // requests for these lines wait at their home
  bit          home_drop[line_t];        // requests for these lines are never answered
  bit          home_refuse[line_t];      // requests for these lines are answered F_ERR REFUSED
  bit          forward_refuse[line_t];   // forwards for these lines are answered F_ERR REFUSED
  int unsigned done_hold[line_t];        // extra fab_clk cycles before a bench F_DONE for these lines
  bit          done_wait[line_t];        // bench F_DONE for these lines waits while set
  bit          config_junk = 0;          // unused fields of F_CFG_WR carry nonzero values
  bit          edit_pause[line_t];       // bench edits of these lines stop after taking their turn
  int unsigned wait_limit = 8000;        // fab_clk cycles an exchange may take
  bit          trace = 0;                // print every message
  bit          early_sample = 0;         // take fab_rx_credit input_path_ns before the edge
  real         input_path_ns = 0.3;
  node_t       mgmt_node = 0;

  // STATISTICS
  int unsigned forwards_accepted = 0;    // workload forwards sent in the window
  int unsigned messages_sent = 0;
  int unsigned messages_received = 0;
  int unsigned requests_served = 0;
  int unsigned requests_received = 0;
  int unsigned forwards_served = 0;
  int unsigned edits_done = 0;
  int unsigned error_replies[4];
  header_t     reports[$];
  int unsigned noops_open = 0;
  int unsigned noop_replies = 0;
  int unsigned late_messages = 0;
  int unsigned late_dones = 0;
  int unsigned forward_refusals = 0;

  // SEND QUEUES AND CREDITS
  // One queue for the three VCs, each entry with its VC. The simulator
  // mishandled both an array of queues and one queue per VC chosen by case.
  typedef struct {
    logic [1:0] vc;
    message_t   message;
  } queued_t;

  queued_t     send_queue[$];
  logic [FLIT_BITS-1:0] send_flits[$];
  logic [1:0]  send_vc = 0;
  bit          send_counted = 0;
  int          credits[3];               // credits toward the block's receive slots
  int unsigned credit_pulses[3];         // every credit the block has returned
  int          block_credits[3];         // credits the block holds toward ours
  int          returns_pending[3];
  typedef struct {
    logic [1:0]      vc;
    longint unsigned due;
  } release_t;

  release_t    slot_release[$];
  longint unsigned cycle = 0;

  // EXCHANGES
  message_t    responses[int];           // replies to bench messages, by dst * 256 + txn
  message_t    dones[longint];           // F_DONE from the block, by line, dst and txn, as a home matches them
  line_t       open_keys[int];           // open exchange and its line
  bit          aborted_keys[int];
  bit          noop_keys[int];
  logic [7:0]  next_txn[64];
  int unsigned bench_edit_active[line_t];
  message_t    request_inbox[$];
  event        request_arrived;
  int unsigned waiting_requests[line_t]; // requests of the block not yet answered
  header_t     dropped_requests[$];
  realtime     request_seen[line_t];     // when the block's last request for a line arrived

  // The block's own edit at a bench home
  typedef struct {
    logic [4:0] kind;
    logic [7:0] txn;
    node_t      home;
    logic [1:0] granted;
    bit         has_old_head;
    node_t      old_head;
    bit         inserted;
    bit         head_reply;                // F_HEAD, the line was GONE
    bit         member;
    bit         was_head;
    bit         was_tail;
    node_t      forward;
    node_t      backward;
    bit         told_backward;
    bit         told_forward;
    realtime    granted_at;
  } block_edit_t;

  block_edit_t block_edits[line_t];

  initial begin
    trace = $test$plusargs("trace");
    fab_rx_valid = 0;
    fab_rx_vc = 0;
    fab_rx_flit = '0;
    fab_tx_credit = '0;
    for (int v = 0; v < 3; v++) begin
      credits[v] = 0;
      block_credits[v] = 0;
      returns_pending[v] = 0;
    end
    foreach (next_txn[i])
      next_txn[i] = 0;
    foreach (error_replies[i])
      error_replies[i] = 0;
  end

  function automatic bit is_bench_node(node_t node);
    return node >= 1 && node <= BENCH_NODE_COUNT;
  endfunction

  function automatic int key_of(node_t node, logic [7:0] txn);
    return int'(node) * 256 + int'(txn);
  endfunction

  function automatic logic [7:0] allocate_txn(node_t node);
    logic [7:0] txn;
    do begin
      txn = next_txn[node];
      next_txn[node]++;
    end while (open_keys.exists(key_of(node, txn)) || noop_keys.exists(key_of(node, txn)));
    open_keys[key_of(node, txn)] = '0;
    aborted_keys.delete(key_of(node, txn));
    return txn;
  endfunction

  function automatic void send(message_t message, logic [1:0] vc);
    queued_t entry;
    if (trace)
      $display("TRACE %0.3f ns fabric queue vc %0d %s", $realtime, vc, describe(message.header));
    entry.vc = vc;
    entry.message = message;
    send_queue.push_back(entry);
  endfunction

  function automatic int unsigned queued(logic [1:0] vc);
    int unsigned count;
    count = 0;
    foreach (send_queue[i])
      if (send_queue[i].vc == vc)
        count++;
    return count;
  endfunction

  function automatic void flush_queues();
    send_queue.delete();
  endfunction

  function automatic void count_refusal(message_t reply);
    if (reply.header.opcode == F_ERR && reply.header.status == STATUS_REFUSED)
      forward_refusals++;
  endfunction

  function automatic message_t reply_to(header_t request, logic [4:0] opcode);
    message_t message;
    message = '0;
    message.header = new_header(opcode, request.line, request.txn, request.dst, request.src);
    return message;
  endfunction

  // Every exchange ends at a reset of the core or of this link.
  function automatic void abort_exchanges();
    foreach (open_keys[key]) begin
      aborted_keys[key] = 1;
      if (open_keys[key] != '0)
        model.mark_unknown(model.get(open_keys[key]), "exchange cut by a reset");
    end
    foreach (block_edits[line])
      model.mark_unknown(model.get(line), "edit cut by a reset");
    foreach (waiting_requests[line])
      model.mark_unknown(model.get(line), "request cut by a reset");
    foreach (bench_edit_active[line])
      model.mark_unknown(model.get(line), "edit cut by a reset");
    waiting_requests.delete();
    open_keys.delete();
    responses.delete();
    dones.delete();
    block_edits.delete();
    bench_edit_active.delete();
    request_inbox.delete();
    noop_keys.delete();
    noops_open = 0;
    foreach (model.lines[line]) begin
      model.lines[line].next_ticket = 0;
      model.lines[line].serving_ticket = 0;
    end
    epoch++;
  endfunction

  task automatic await_reply(node_t node, logic [7:0] txn, int unsigned my_epoch, output message_t message,
                             output bit ok);
    int key;
    int unsigned waited;
    key = key_of(node, txn);
    waited = 0;
    ok = 0;
    message = '0;
    while (!responses.exists(key)) begin
      @(posedge fab_clk);
      waited++;
      if (epoch != my_epoch)
        return;
      if (waited > wait_limit) begin
        line_t line;
        line = '0;
        if (open_keys.exists(key))
          line = open_keys[key];
        fail("fabric reply", $sformatf("node %0d txn %02h for line %010h has no reply after %0d fab_clk cycles (%s)",
                                       node, txn, line, waited, link_state()));
        open_keys.delete(key);
        aborted_keys[key] = 1;
        return;
      end
    end
    message = responses[key];
    responses.delete(key);
    open_keys.delete(key);
    ok = 1;
  endtask

  task automatic pause(int unsigned low, int unsigned high);
    repeat (random_range(low, high))
      @(posedge fab_clk);
  endtask

  // Bench home serialization: one edit of a line at a time, in arrival order.
  task automatic take_turn(kdir_ref_line entry, int unsigned my_epoch, output bit ok);
    int unsigned ticket;
    ticket = entry.next_ticket;
    entry.next_ticket++;
    ok = 0;
    while (entry.serving_ticket != ticket) begin
      @(posedge fab_clk);
      if (epoch != my_epoch)
        return;
    end
    ok = 1;
  endtask

  function automatic void end_turn(kdir_ref_line entry, int unsigned my_epoch);
    if (epoch == my_epoch)
      entry.serving_ticket++;
  endfunction

  // EXPECTED ERRORS
  function automatic bit error_accepted(kdir_ref_line entry, header_t reply, realtime sent, bit request);
    if (entry.unknown)
      return 1;
    if (reply.status == STATUS_REFUSED && request && (model.home_ready_time >= sent || !model.home_ready))
      return 1;
    return entry.allowed_status[reply.status];
  endfunction

  function automatic bit refusal_required(realtime sent);
    return model.home_ready_time < sent && !model.home_ready;
  endfunction

  // BLOCK REQUESTS AT BENCH HOMES
  task automatic serve_request(message_t message);
    header_t header;
    kdir_ref_line entry;
    int unsigned my_epoch;
    bit ok;
    node_t self;
    message_t reply;
    block_edit_t edit;
    int key;
    longint done_key;
    int unsigned waited;
    message_t done;

    header = message.header;
    entry = model.get(header.line);
    my_epoch = epoch;
    self = model.this_node;
    if (waiting_requests.exists(header.line))
      waiting_requests[header.line]++;
    else
      waiting_requests[header.line] = 1;

    if (header.dst != header.line[39:34])
      fail("fabric request", $sformatf("request sent to node %0d, not to the line's home: %s", header.dst, describe(header)));
    if (!is_bench_node(header.dst)) begin
      fail("fabric request", $sformatf("request to a node that no test models: %s", describe(header)));
      return;
    end

    take_turn(entry, my_epoch, ok);
    if (!ok)
      return;
    while (home_hold.exists(header.line)) begin
      @(posedge fab_clk);
      if (epoch != my_epoch)
        return;
    end
    pause(home_delay_min, home_delay_max);
    if (epoch != my_epoch)
      return;
    if (waiting_requests.exists(header.line)) begin
      waiting_requests[header.line]--;
      if (waiting_requests[header.line] == 0)
        waiting_requests.delete(header.line);
    end
    if (home_drop.exists(header.line)) begin
      note($sformatf("home %0d leaves request %02h for line %010h unanswered", header.dst, header.opcode, header.line));
      dropped_requests.push_back(header);
      end_turn(entry, my_epoch);
      return;
    end
    if (home_refuse.exists(header.line)) begin
      message_t refusal;
      refusal = reply_to(header, F_ERR);
      refusal.header.status = STATUS_REFUSED;
      send(refusal, VC_RSP);
      end_turn(entry, my_epoch);
      return;
    end
    requests_served++;

    // A line whose state a reset has lost: the home drops this node from
    // the list first, as the repair software would, so that no grant names
    // the requester as its own old head.
    if (entry.unknown && header.opcode != F_UNLINK && model.is_member(entry, self))
      model.remove_member(entry, self);

    edit = '{default: 0};
    edit.kind = header.opcode;
    edit.txn = header.txn;
    edit.home = header.dst;
    edit.granted_at = $realtime;
    reply = reply_to(header, F_DATA);

    case (header.opcode)
      F_RD_SHARED: begin
        if (model.is_member(entry, self) && !entry.unknown)
          fail("fabric request", $sformatf("F_RD_SHARED from a list member, line %010h list %s", header.line,
                                           model.list_text(entry)));
        case (model.home_state(entry))
          HOME_UNCACHED: begin
            edit.granted = entry.home_local ? ST_S : ST_E;
            reply.header.state = edit.granted;
            reply.header.last = 1;
            reply.header.has_data = 1;
            reply.data = entry.memory;
          end
          HOME_FRESH: begin
            edit.granted = ST_S;
            edit.has_old_head = 1;
            edit.old_head = entry.members[0];
            reply.header.state = ST_S;
            reply.header.ptr = entry.members[0];
            reply.header.has_data = 1;
            reply.data = entry.memory;
          end
          default: begin
            edit.granted = ST_S;
            edit.has_old_head = 1;
            edit.old_head = entry.members[0];
            reply.header.opcode = F_HEAD;
            reply.header.state = HOME_GONE;
            reply.header.ptr = entry.members[0];
            edit.head_reply = 1;
          end
        endcase
        if (!model.is_member(entry, self))
          model.insert_head(entry, self, edit.granted);
      end
      F_RD_OWN: begin
        entry.home_local = 0;
        case (model.home_state(entry))
          HOME_UNCACHED: begin
            reply.header.state = ST_M;
            reply.header.last = 1;
            reply.header.has_data = 1;
            reply.data = entry.memory;
          end
          HOME_FRESH: begin
            reply.header.state = ST_M;
            reply.header.ptr = entry.members[0];
            reply.header.has_data = 1;
            reply.data = entry.memory;
          end
          default: begin
            reply.header.opcode = F_HEAD;
            reply.header.state = HOME_GONE;
            reply.header.ptr = entry.members[0];
          end
        endcase
        edit.granted = ST_M;
        model.insert_head(entry, self, ST_M);
      end
      F_UNLINK: begin
        reply.header.opcode = F_ACK;
        edit.member = model.is_member(entry, self);
        if (edit.member) begin
          edit.forward = model.forward_of(entry, self, edit.was_tail);
          edit.backward = model.backward_of(entry, self, edit.was_head);
        end
      end
      default: ;
    endcase
    block_edits[header.line] = edit;
    send(reply, VC_RSP);

    // wait for F_DONE
    key = key_of(header.dst, header.txn);
    done_key = {header.line, 24'(key)};
    waited = 0;
    while (!dones.exists(done_key)) begin
      @(posedge fab_clk);
      waited++;
      if (epoch != my_epoch)
        return;
      if (entry.unknown && waited > 4000)
        break;
      if (waited > wait_limit) begin
        fail("fabric done", $sformatf("no F_DONE for request %02h of line %010h (txn %02h) at home %0d", header.opcode,
                                      header.line, header.txn, header.dst));
        break;
      end
    end
    if (!dones.exists(done_key)) begin
      model.mark_unknown(entry, "edit never finished");
      block_edits.delete(header.line);
      end_turn(entry, my_epoch);
      return;
    end
    done = dones[done_key];
    dones.delete(done_key);
    edit = block_edits[header.line];
    block_edits.delete(header.line);
    apply_done(entry, edit, done);
    edits_done++;
    end_turn(entry, my_epoch);
  endtask

  function automatic void apply_done(kdir_ref_line entry, block_edit_t edit, message_t done);
    header_t header;
    node_t self;
    string label;
    node_t target;
    header = done.header;
    self = model.this_node;
    label = $sformatf("F_DONE of request %02h line %010h", edit.kind, entry.line);
    if (entry.unknown) begin
      if (header.has_data)
        entry.memory = done.data;
      return;
    end

    case (edit.kind)
      F_RD_SHARED: begin
        if (header.state != (edit.granted == ST_E ? HOME_GONE : HOME_FRESH) || header.ptr != self || header.last)
          fail("fabric done", $sformatf("%s: expected state %0d ptr %0d, got %s", label,
                                        edit.granted == ST_E ? HOME_GONE : HOME_FRESH, self, describe(header)));
        if (edit.has_old_head && !edit.inserted)
          fail("fabric done", $sformatf("%s: no F_INSERT was sent to the old head %0d", label, edit.old_head));
      end
      F_RD_OWN: begin
        if (header.state != HOME_GONE || header.ptr != self || header.has_data)
          fail("fabric done", $sformatf("%s: expected GONE, ptr %0d and no data, got %s", label, self, describe(header)));
        if (model.next_purge_target(entry, self, target))
          fail("fabric done", $sformatf("%s: node %0d was never purged, list %s", label, target, model.list_text(entry)));
      end
      F_UNLINK: begin
        if (!edit.member) begin
          if (header.state != 2'd3 || header.has_data)
            fail("fabric done", $sformatf("%s: the node is not a member, expected state 3 without data, got %s",
                                          label, describe(header)));
        end else begin
          bit empty;
          empty = entry.members.size() == 1;
          if (!edit.was_head && !edit.told_backward)
            fail("fabric done", $sformatf("%s: no F_NEIGHBOUR to the backward node %0d", label, edit.backward));
          if (!edit.was_tail && !edit.told_forward)
            fail("fabric done", $sformatf("%s: no F_NEIGHBOUR to the forward node %0d", label, edit.forward));
          if (edit.was_head) begin
            if (header.state != (empty ? HOME_UNCACHED : HOME_FRESH) || header.last != empty ||
                (!empty && header.ptr != edit.forward))
              fail("fabric done", $sformatf("%s: the head leaves, expected state %0d ptr %0d last %0d, got %s", label,
                                            empty ? HOME_UNCACHED : HOME_FRESH, edit.forward, empty, describe(header)));
          end else if (header.state != 2'd3)
            fail("fabric done", $sformatf("%s: a member inside the list leaves, expected state 3, got %s", label,
                                          describe(header)));
          if (!header.has_data && model.current(entry) !== entry.memory)
            fail("data", $sformatf("%s: the node leaves without data while it holds the only copy of the last value",
                                   label));
          if (header.has_data && entry.node_state[self] == ST_S)
            fail("fabric done", $sformatf("%s: the node leaves a line it holds in S, expected no data, got %s", label,
                                          describe(header)));
          model.check_sockets_clear(entry, label);
          model.remove_member(entry, self);
        end
      end
      default: ;
    endcase

    if (edit.kind == F_RD_SHARED && header.has_data != edit.head_reply)
      fail("fabric done", $sformatf("%s: has_data %0d, expected %0d (data from the old head in GONE)", label,
                                    header.has_data, edit.head_reply));
    if (header.has_data) begin
      model.check_data(entry, done.data, edit.granted_at, label);
      entry.memory = done.data;
    end
  endfunction

  // An associative array entry is read only where it exists: the simulator
  // may evaluate both sides of || and would add an entry for a missing key.
  function automatic bit edit_open(line_t line, logic [4:0] kind);
    if (!block_edits.exists(line))
      return 0;
    return block_edits[line].kind == kind;
  endfunction

  function automatic bit insert_expected(line_t line, node_t target);
    if (!edit_open(line, F_RD_SHARED))
      return 0;
    return block_edits[line].has_old_head && block_edits[line].old_head == target && !block_edits[line].inserted;
  endfunction

  function automatic bit unlink_of_member(line_t line);
    if (!edit_open(line, F_UNLINK))
      return 0;
    return block_edits[line].member;
  endfunction

  function automatic bit done_expected(header_t header);
    if (!block_edits.exists(header.line))
      return 0;
    return block_edits[header.line].txn == header.txn && block_edits[header.line].home == header.dst;
  endfunction

  // FORWARDS FROM THE BLOCK AT BENCH MEMBERS
  function automatic void serve_forward(message_t message);
    header_t header;
    kdir_ref_line entry;
    node_t target;
    node_t self;
    message_t reply;
    string label;
    bit lenient;

    header = message.header;
    entry = model.get(header.line);
    target = header.dst;
    self = model.this_node;
    lenient = entry.unknown;
    label = $sformatf("forward %02h to node %0d, line %010h", header.opcode, target, header.line);
    forwards_served++;
    if (!is_bench_node(target)) begin
      fail("fabric forward", $sformatf("forward to a node that no test models: %s", describe(header)));
      return;
    end
    if (forward_refuse.exists(header.line)) begin
      reply = reply_to(header, F_ERR);
      reply.header.status = STATUS_REFUSED;
      model.mark_unknown(entry, "forward refused by a member");
      send(reply, VC_RSP);
      return;
    end
    if (model.is_home_line(header.line) && bench_edit_active.exists(header.line) && !lenient)
      fail("fabric forward", $sformatf("%s while node's own edit of the line is open at this home", label));

    reply = reply_to(header, F_ACK);
    case (header.opcode)
      F_INSERT: begin
        if (!lenient && (model.is_home_line(header.line) || !insert_expected(header.line, target)))
          fail("fabric forward", $sformatf("%s: no read edit of this node expects it (list %s)", label,
                                           model.list_text(entry)));
        if (block_edits.exists(header.line))
          block_edits[header.line].inserted = 1;
        if (entry.node_state[target] inside {ST_E, ST_M}) begin
          reply.header.opcode = F_DATA;
          reply.header.state = ST_S;
          reply.header.has_data = 1;
          reply.data = model.current(entry);
          entry.node_state[target] = ST_S;
          model.touch(entry);
        end
      end
      F_PURGE: begin
        node_t expected;
        bit last;
        node_t next;
        if (model.is_home_line(header.line)) begin
          if (!lenient && (entry.members.size() == 0 || entry.members[0] != target))
            fail("fabric forward", $sformatf("%s: expected the head of list %s", label, model.list_text(entry)));
        end else begin
          if (!lenient && !edit_open(header.line, F_RD_OWN))
            fail("fabric forward", $sformatf("%s: no ownership edit of this node is open", label));
          else if (!lenient && (!model.next_purge_target(entry, self, expected) || expected != target))
            fail("fabric forward", $sformatf("%s: the purge walk should reach node %0d next, list %s", label, expected,
                                             model.list_text(entry)));
        end
        if (!model.is_member(entry, target)) begin
          if (!lenient)
            fail("fabric forward", $sformatf("%s: the node is not a member", label));
          reply.header.opcode = F_ERR;
          reply.header.status = STATUS_REFUSED;
        end else begin
          next = model.forward_of(entry, target, last);
          reply.header.ptr = next;
          reply.header.last = last;
          reply.header.state = entry.node_state[target];
          if (entry.node_state[target] inside {ST_E, ST_M}) begin
            reply.header.has_data = 1;
            reply.data = model.current(entry);
          end
          model.remove_member(entry, target);
        end
      end
      F_NEIGHBOUR: begin
        bit ok_target;
        ok_target = 0;
        if (unlink_of_member(header.line)) begin
          block_edit_t edit;
          edit = block_edits[header.line];
          if (header.state == 2'd1 && !edit.was_head && target == edit.backward && !edit.told_backward) begin
            ok_target = 1;
            block_edits[header.line].told_backward = 1;
            if (header.last != edit.was_tail || (!edit.was_tail && header.ptr != edit.forward))
              fail("fabric forward", $sformatf("%s: expected ptr %0d last %0d, got %s", label, edit.forward,
                                               edit.was_tail, describe(header)));
          end
          if (header.state == 2'd0 && !edit.was_tail && target == edit.forward && !edit.told_forward) begin
            ok_target = 1;
            block_edits[header.line].told_forward = 1;
            if (header.last != edit.was_head || (!edit.was_head && header.ptr != edit.backward))
              fail("fabric forward", $sformatf("%s: expected ptr %0d last %0d, got %s", label, edit.backward,
                                               edit.was_head, describe(header)));
          end
        end
        if (!ok_target && !lenient)
          fail("fabric forward", $sformatf("%s: no unlink of this node expects it: %s, list %s", label,
                                           describe(header), model.list_text(entry)));
      end
      F_RECALL: begin
        if (!lenient && (!model.is_home_line(header.line) || model.home_state(entry) != HOME_GONE ||
                         entry.members[0] != target))
          fail("fabric forward", $sformatf("%s: the node is not the only owner, list %s", label, model.list_text(entry)));
        reply.header.opcode = F_DATA;
        reply.header.state = ST_S;
        reply.header.has_data = 1;
        reply.data = model.current(entry);
        if (entry.node_state[target] != ST_I)
          entry.node_state[target] = ST_S;
        model.touch(entry);
      end
      default: ;
    endcase
    send(reply, VC_RSP);
  endfunction

  // MESSAGES FROM THE BLOCK
  function automatic void receive(message_t message, logic [1:0] vc);
    header_t header;
    int key;
    header = message.header;
    messages_received++;
    key = key_of(header.dst, header.txn);
    if (trace)
      $display("TRACE %0.3f ns fabric in  vc %0d %s", $realtime, vc, describe(header));

    if (header.src != model.this_node && header.opcode != F_CFG_ACK)
      fail("fabric message", $sformatf("src is not this node (%0d): %s", model.this_node, describe(header)));
    if (header.socket != 0)
      fail("fabric message", $sformatf("socket bit set on the fabric: %s", describe(header)));
    if (header.spare != 0 && header.opcode != F_CFG_ACK)
      fail("fabric message", $sformatf("spare bits set: %s", describe(header)));

    case (header.opcode)
      F_RD_SHARED, F_RD_OWN, F_UNLINK: begin
        if (vc != VC_REQ)
          fail("fabric message", $sformatf("request on VC %0d: %s", vc, describe(header)));
        requests_received++;
        request_seen[header.line] = $realtime;
        request_inbox.push_back(message);
        ->request_arrived;
      end
      F_INSERT, F_PURGE, F_NEIGHBOUR, F_RECALL: begin
        if (vc != VC_FWD)
          fail("fabric message", $sformatf("forward on VC %0d: %s", vc, describe(header)));
        serve_forward(message);
      end
      F_HEAD, F_DATA, F_ACK, F_DONE, F_ERR, F_CFG_ACK: begin
        if (vc != VC_RSP)
          fail("fabric message", $sformatf("response on VC %0d: %s", vc, describe(header)));
        if (header.opcode == F_ERR && header.state == 2'd3) begin
          kdir_ref_line entry;
          entry = model.get(header.line);
          reports.push_back(header);
          if (header.dst != mgmt_node)
            fail("error report", $sformatf("report not sent to the management node %0d: %s", mgmt_node, describe(header)));
          if (header.status == STATUS_OK || (!entry.unknown && !entry.allowed_status[header.status]))
            fail("error report", $sformatf("unexpected report: %s", describe(header)));
          model.mark_unknown(entry, $sformatf("error report, status %0d", header.status));
        end else if (header.opcode == F_DONE) begin
          if (dones.exists({header.line, 24'(key)}))
            fail("fabric done", $sformatf("second F_DONE: %s", describe(header)));
          else if (!done_expected(header)) begin
            if (!model.get(header.line).unknown)
              fail("fabric done", $sformatf("F_DONE matches no open edit: %s", describe(header)));
            late_dones++;
          end else
            dones[{header.line, 24'(key)}] = message;
        end else if (noop_keys.exists(key)) begin
          noop_keys.delete(key);
          noops_open--;
          noop_replies++;
          if (header.opcode != F_ACK)
            fail("fabric reply", $sformatf("F_NEIGHBOUR answered with %s", describe(header)));
        end else if (open_keys.exists(key)) begin
          if (responses.exists(key))
            fail("fabric reply", $sformatf("second reply: %s", describe(header)));
          responses[key] = message;
        end else if (aborted_keys.exists(key)) begin
          late_messages++;
        end else
          fail("fabric reply", $sformatf("reply to no open exchange: %s", describe(header)));
      end
      default: fail("fabric message", $sformatf("unknown opcode: %s", describe(header)));
    endcase
  endfunction

  // BENCH EDITS OF HOME LINES OF THE BLOCK
  task automatic edit_home_read(node_t node, line_t line, output bit ok);
    kdir_ref_line entry;
    message_t request;
    message_t reply;
    message_t done;
    header_t header;
    logic [7:0] txn;
    int unsigned my_epoch;
    realtime sent;
    logic [1:0] granted;
    bit strict_shared;
    bit strict_exclusive;
    string label;

    entry = model.get(line);
    my_epoch = epoch;
    ok = 0;
    txn = allocate_txn(node);
    open_keys[key_of(node, txn)] = line;
    request = '0;
    request.header = new_header(F_RD_SHARED, line, txn, node, model.this_node);
    sent = $realtime;
    send(request, VC_REQ);
    await_reply(node, txn, my_epoch, reply, ok);
    if (!ok)
      return;
    ok = 0;
    header = reply.header;
    label = $sformatf("node %0d F_RD_SHARED line %010h (sent at %0.3f ns)", node, line, sent);
    if (header.opcode == F_ERR) begin
      error_replies[header.status]++;
      if (!error_accepted(entry, header, sent, 1))
        fail("fabric reply", $sformatf("%s ends with %s", label, describe(header)));
      if (header.status != STATUS_REFUSED)
        model.mark_unknown(entry, "error reply");
      return;
    end
    if (refusal_required(sent) && !entry.unknown)
      fail("fabric reply", $sformatf("%s is served while HOME_READY is 0", label));
    if (entry.unknown) begin
      done = '0;
      done.header = new_header(F_DONE, line, txn, node, model.this_node);
      done.header.ptr = node;
      done.header.state = header.opcode == F_DATA && header.last && header.state == ST_E ? HOME_GONE : HOME_FRESH;
      if (header.opcode == F_HEAD) begin
        done.header.has_data = 1;
        done.data = model.current(entry);
      end
      send(done, VC_RSP);
      return;
    end
    bench_edit_active[line]++;

    strict_shared = 0;
    strict_exclusive = 1;
    for (int socket = 0; socket < 2; socket++) begin
      if (entry.socket_state[socket] == ST_S && !entry.socket_busy[socket])
        strict_shared = 1;
      if (entry.socket_state[socket] != ST_I || entry.socket_busy[socket])
        strict_exclusive = 0;
    end
    if (!model.stable_since(entry, sent))
      strict_exclusive = 0;
    model.check_sockets_not_owner(entry, label);

    case (model.home_state(entry))
      HOME_UNCACHED: begin
        if (header.opcode != F_DATA || !header.last || !header.has_data || !(header.state inside {ST_S, ST_E}) ||
            (strict_shared && header.state != ST_S) || (strict_exclusive && header.state != ST_E))
          fail("fabric reply", $sformatf("%s: line UNCACHED (sockets %s %s), got %s", label,
                                         state_name(entry.socket_state[0]), state_name(entry.socket_state[1]),
                                         describe(header)));
      end
      HOME_FRESH: begin
        if (header.opcode != F_DATA || header.last || !header.has_data || header.state != ST_S ||
            header.ptr != entry.members[0])
          fail("fabric reply", $sformatf("%s: line FRESH, list %s, got %s", label, model.list_text(entry),
                                         describe(header)));
      end
      default: begin
        if (header.opcode != F_HEAD || header.ptr != entry.members[0])
          fail("fabric reply", $sformatf("%s: line GONE, list %s, got %s", label, model.list_text(entry),
                                         describe(header)));
      end
    endcase
    if (header.opcode == F_DATA && header.has_data)
      model.check_data(entry, reply.data, sent, label);

    // insert at the head; the old owner gives the data
    granted = ST_S;
    done = '0;
    done.header = new_header(F_DONE, line, txn, node, model.this_node);
    if (header.opcode == F_HEAD) begin
      if (entry.members.size() > 0)
        entry.node_state[entry.members[0]] = ST_S;
      done.header.has_data = 1;
      done.data = model.current(entry);
    end else if (header.last)
      granted = header.state;
    model.insert_head(entry, node, granted);
    if (granted == ST_E) begin
      model.check_exclusive(entry, HOLDER_NODE + node, label);
      if (random_percent(write_percent)) begin
        entry.node_state[node] = ST_M;
        model.write_value(entry, random_data());
      end
    end else
      model.check_shared(entry, HOLDER_NODE + node, label);
    done.header.state = granted == ST_E ? HOME_GONE : HOME_FRESH;
    done.header.ptr = node;
    pause(done_delay_min, done_delay_max);
    if (done_hold.exists(line)) begin
      // the home may end its edit with an error reply before the F_DONE
      aborted_keys[key_of(node, txn)] = 1;
      repeat (done_hold[line])
        @(posedge fab_clk);
    end
    while (done_wait.exists(line) && epoch == my_epoch)
      @(posedge fab_clk);
    if (epoch != my_epoch)
      return;
    bench_edit_active[line]--;
    if (bench_edit_active[line] == 0)
      bench_edit_active.delete(line);
    send(done, VC_RSP);
    ok = 1;
  endtask

  task automatic edit_home_own(node_t node, line_t line, output bit ok);
    kdir_ref_line entry;
    message_t request;
    message_t reply;
    message_t done;
    header_t header;
    logic [7:0] txn;
    int unsigned my_epoch;
    realtime sent;
    string label;
    bit head_ok;

    entry = model.get(line);
    my_epoch = epoch;
    ok = 0;
    txn = allocate_txn(node);
    open_keys[key_of(node, txn)] = line;
    request = '0;
    request.header = new_header(F_RD_OWN, line, txn, node, model.this_node);
    sent = $realtime;
    send(request, VC_REQ);
    await_reply(node, txn, my_epoch, reply, ok);
    if (!ok)
      return;
    ok = 0;
    header = reply.header;
    label = $sformatf("node %0d F_RD_OWN line %010h (sent at %0.3f ns)", node, line, sent);
    if (header.opcode == F_ERR) begin
      error_replies[header.status]++;
      if (!error_accepted(entry, header, sent, 1))
        fail("fabric reply", $sformatf("%s ends with %s", label, describe(header)));
      if (header.status != STATUS_REFUSED)
        model.mark_unknown(entry, "error reply");
      return;
    end
    if (refusal_required(sent) && !entry.unknown)
      fail("fabric reply", $sformatf("%s is served while HOME_READY is 0", label));
    if (entry.unknown) begin
      done = '0;
      done.header = new_header(F_DONE, line, txn, node, model.this_node);
      done.header.state = HOME_GONE;
      done.header.ptr = node;
      send(done, VC_RSP);
      return;
    end
    bench_edit_active[line]++;
    model.check_sockets_clear(entry, label);

    case (model.home_state(entry))
      HOME_UNCACHED: head_ok = header.opcode == F_DATA && header.last && header.has_data && header.state == ST_M;
      HOME_FRESH: head_ok = header.opcode == F_DATA && !header.last && header.has_data && header.state == ST_M &&
                            header.ptr == entry.members[0];
      default: head_ok = header.opcode == F_HEAD && header.ptr == entry.members[0];
    endcase
    if (!head_ok)
      fail("fabric reply", $sformatf("%s: list %s, got %s", label, model.list_text(entry), describe(header)));
    if (header.opcode == F_DATA && header.has_data)
      model.check_data(entry, reply.data, sent, label);

    // purge every other member
    while (entry.members.size() > 0 && !(entry.members.size() == 1 && entry.members[0] == node)) begin
      node_t target;
      void'(model.next_purge_target(entry, node, target));
      model.remove_member(entry, target);
    end
    model.insert_head(entry, node, ST_M);
    model.check_exclusive(entry, HOLDER_NODE + node, label);
    model.write_value(entry, random_data());

    done = '0;
    done.header = new_header(F_DONE, line, txn, node, model.this_node);
    done.header.state = HOME_GONE;
    done.header.ptr = node;
    pause(done_delay_min, done_delay_max);
    if (epoch != my_epoch)
      return;
    bench_edit_active[line]--;
    if (bench_edit_active[line] == 0)
      bench_edit_active.delete(line);
    send(done, VC_RSP);
    ok = 1;
  endtask

  task automatic edit_home_evict(node_t node, line_t line, output bit ok);
    kdir_ref_line entry;
    message_t request;
    message_t reply;
    message_t done;
    logic [7:0] txn;
    int unsigned my_epoch;
    realtime sent;
    bit was_head;
    bit was_tail;
    node_t forward;
    node_t backward;
    string label;

    entry = model.get(line);
    my_epoch = epoch;
    ok = 0;
    txn = allocate_txn(node);
    open_keys[key_of(node, txn)] = line;
    request = '0;
    request.header = new_header(F_UNLINK, line, txn, node, model.this_node);
    sent = $realtime;
    send(request, VC_REQ);
    await_reply(node, txn, my_epoch, reply, ok);
    if (!ok)
      return;
    ok = 0;
    label = $sformatf("node %0d F_UNLINK line %010h (sent at %0.3f ns)", node, line, sent);
    if (reply.header.opcode == F_ERR) begin
      error_replies[reply.header.status]++;
      if (!error_accepted(entry, reply.header, sent, 1))
        fail("fabric reply", $sformatf("%s ends with %s", label, describe(reply.header)));
      if (reply.header.status != STATUS_REFUSED)
        model.mark_unknown(entry, "error reply");
      return;
    end
    if (reply.header.opcode != F_ACK && !entry.unknown)
      fail("fabric reply", $sformatf("%s: expected F_ACK, got %s", label, describe(reply.header)));
    if (refusal_required(sent) && !entry.unknown)
      fail("fabric reply", $sformatf("%s is served while HOME_READY is 0", label));
    if (entry.unknown) begin
      done = '0;
      done.header = new_header(F_DONE, line, txn, node, model.this_node);
      done.header.state = 2'd3;
      send(done, VC_RSP);
      return;
    end
    bench_edit_active[line]++;

    done = '0;
    done.header = new_header(F_DONE, line, txn, node, model.this_node);
    if (!model.is_member(entry, node)) begin
      done.header.state = 2'd3;
    end else begin
      forward = model.forward_of(entry, node, was_tail);
      backward = model.backward_of(entry, node, was_head);
      if (entry.node_state[node] == ST_M) begin
        done.header.has_data = 1;
        done.data = model.current(entry);
      end
      model.remove_member(entry, node);
      if (was_head) begin
        done.header.state = entry.members.size() == 0 ? HOME_UNCACHED : HOME_FRESH;
        done.header.ptr = forward;
        done.header.last = entry.members.size() == 0;
      end else
        done.header.state = 2'd3;
    end
    pause(done_delay_min, done_delay_max);
    if (epoch != my_epoch)
      return;
    bench_edit_active[line]--;
    if (bench_edit_active[line] == 0)
      bench_edit_active.delete(line);
    send(done, VC_RSP);
    ok = 1;
  endtask

  // BENCH EDITS OF LINES HOMED AT BENCH NODES
  task automatic exchange(node_t node, logic [4:0] opcode, line_t line, logic [1:0] vc, header_t fields,
                          output message_t reply, output realtime sent, output bit ok);
    message_t request;
    logic [7:0] txn;
    int unsigned my_epoch;
    my_epoch = epoch;
    txn = allocate_txn(node);
    open_keys[key_of(node, txn)] = line;
    request = '0;
    request.header = fields;
    request.header.opcode = opcode;
    request.header.line = line;
    request.header.txn = txn;
    request.header.src = node;
    request.header.dst = model.this_node;
    sent = $realtime;
    send(request, vc);
    await_reply(node, txn, my_epoch, reply, ok);
    if (ok)
      count_refusal(reply);
  endtask

  task automatic edit_remote_read(node_t node, line_t line, output bit ok);
    kdir_ref_line entry;
    int unsigned my_epoch;
    message_t reply;
    realtime sent;
    logic [1:0] granted;
    node_t self;
    string label;
    bit turn;

    entry = model.get(line);
    my_epoch = epoch;
    self = model.this_node;
    ok = 0;
    take_turn(entry, my_epoch, turn);
    if (!turn)
      return;
    while (edit_pause.exists(line)) begin
      @(posedge fab_clk);
      if (epoch != my_epoch)
        return;
    end
    if (entry.unknown || model.is_member(entry, node)) begin
      end_turn(entry, my_epoch);
      return;
    end
    if (entry.members.size() > 0 && entry.members[0] == self) begin
      logic [1:0] old_state;
      old_state = entry.node_state[self];
      exchange(node, F_INSERT, line, VC_FWD, '0, reply, sent, ok);
      if (!ok)
        return;
      ok = 0;
      label = $sformatf("node %0d reads line %010h with F_INSERT sent at %0.3f ns", node, line, sent);
      if (reply.header.opcode == F_ERR) begin
        if (!entry.unknown && !entry.allowed_status[reply.header.status])
          fail("fabric reply", $sformatf("%s: %s", label, describe(reply.header)));
        model.mark_unknown(entry, "error reply to F_INSERT");
        end_turn(entry, my_epoch);
        return;
      end
      if (!entry.unknown) begin
        if (old_state inside {ST_E, ST_M}) begin
          if (reply.header.opcode != F_DATA || !reply.header.has_data || reply.header.state != ST_S)
            fail("fabric reply", $sformatf("%s: the node held %s, expected F_DATA in S, got %s", label,
                                           state_name(old_state), describe(reply.header)));
        end else if (reply.header.opcode != F_ACK || reply.header.has_data)
          fail("fabric reply", $sformatf("%s: the node held S, expected F_ACK, got %s", label, describe(reply.header)));
        if (reply.header.has_data) begin
          model.check_data(entry, reply.data, sent, label);
          entry.memory = reply.data;
        end
        model.check_sockets_not_owner(entry, label);
        entry.node_state[self] = ST_S;
      end
    end else if (entry.members.size() > 0 && entry.node_state[entry.members[0]] inside {ST_E, ST_M}) begin
      entry.node_state[entry.members[0]] = ST_S;
      entry.memory = model.current(entry);
    end
    label = $sformatf("node %0d reads line %010h", node, line);
    granted = entry.members.size() == 0 && !entry.home_local ? ST_E : ST_S;
    if (entry.members.size() == 0 && entry.home_local)
      granted = ST_S;
    model.insert_head(entry, node, granted);
    if (granted == ST_E) begin
      model.check_exclusive(entry, HOLDER_NODE + node, label);
      if (random_percent(write_percent)) begin
        entry.node_state[node] = ST_M;
        model.write_value(entry, random_data());
      end
    end else
      model.check_shared(entry, HOLDER_NODE + node, label);
    edits_done++;
    end_turn(entry, my_epoch);
    ok = 1;
  endtask

  task automatic edit_remote_own(node_t node, line_t line, output bit ok);
    kdir_ref_line entry;
    int unsigned my_epoch;
    message_t reply;
    realtime sent;
    node_t self;
    node_t target;
    string label;
    bit turn;

    entry = model.get(line);
    my_epoch = epoch;
    self = model.this_node;
    ok = 0;
    take_turn(entry, my_epoch, turn);
    if (!turn)
      return;
    while (edit_pause.exists(line)) begin
      @(posedge fab_clk);
      if (epoch != my_epoch)
        return;
    end
    if (entry.unknown) begin
      end_turn(entry, my_epoch);
      return;
    end
    entry.home_local = 0;
    while (model.next_purge_target(entry, node, target)) begin
      if (target == self) begin
        bit last;
        node_t next;
        logic [1:0] old_state;
        next = model.forward_of(entry, self, last);
        old_state = entry.node_state[self];
        exchange(node, F_PURGE, line, VC_FWD, '0, reply, sent, ok);
        if (!ok)
          return;
        ok = 0;
        label = $sformatf("node %0d takes line %010h", node, line);
        if (reply.header.opcode == F_ERR) begin
          if (!entry.unknown && !entry.allowed_status[reply.header.status])
            fail("fabric reply", $sformatf("%s: F_PURGE sent at %0.3f ns: %s", label, sent, describe(reply.header)));
          model.mark_unknown(entry, "error reply to F_PURGE");
          end_turn(entry, my_epoch);
          return;
        end
        if (!entry.unknown) begin
          string purge_label;
          purge_label = $sformatf("%s, F_PURGE sent at %0.3f ns", label, sent);
          if (reply.header.opcode != F_ACK || reply.header.last != last || (!last && reply.header.ptr != next))
            fail("fabric reply", $sformatf("%s: expected F_ACK with ptr %0d last %0d, list %s, got %s", purge_label,
                                           next, last, model.list_text(entry), describe(reply.header)));
          if (old_state == ST_S && (reply.header.state != ST_S || reply.header.has_data))
            fail("fabric reply", $sformatf("%s: the node held S, got %s", purge_label, describe(reply.header)));
          if (old_state inside {ST_E, ST_M} && (!(reply.header.state inside {ST_E, ST_M}) || !reply.header.has_data))
            fail("fabric reply", $sformatf("%s: the node held %s, expected F_ACK with data in E or M, got %s",
                                           purge_label, state_name(old_state), describe(reply.header)));
          if (reply.header.has_data)
            model.check_data(entry, reply.data, sent, purge_label);
          model.check_sockets_clear(entry, purge_label);
        end
        model.remove_member(entry, self);
      end else
        model.remove_member(entry, target);
    end
    model.insert_head(entry, node, ST_M);
    label = $sformatf("node %0d takes line %010h", node, line);
    model.check_exclusive(entry, HOLDER_NODE + node, label);
    model.write_value(entry, random_data());
    edits_done++;
    end_turn(entry, my_epoch);
    ok = 1;
  endtask

  task automatic edit_remote_evict(node_t node, line_t line, output bit ok);
    kdir_ref_line entry;
    int unsigned my_epoch;
    message_t reply;
    realtime sent;
    node_t self;
    node_t forward;
    node_t backward;
    bit was_head;
    bit was_tail;
    header_t fields;
    string label;
    bit turn;

    entry = model.get(line);
    my_epoch = epoch;
    self = model.this_node;
    ok = 0;
    take_turn(entry, my_epoch, turn);
    if (!turn)
      return;
    while (edit_pause.exists(line)) begin
      @(posedge fab_clk);
      if (epoch != my_epoch)
        return;
    end
    if (entry.unknown || !model.is_member(entry, node)) begin
      end_turn(entry, my_epoch);
      return;
    end
    forward = model.forward_of(entry, node, was_tail);
    backward = model.backward_of(entry, node, was_head);
    for (int side = 0; side < 2; side++) begin
      bit tell;
      fields = '0;
      if (side == 0) begin
        tell = !was_head && backward == self;
        fields.state = 2'd1;
        fields.ptr = was_tail ? node_t'(0) : forward;
        fields.last = was_tail;
      end else begin
        tell = !was_tail && forward == self;
        fields.state = 2'd0;
        fields.ptr = was_head ? node_t'(0) : backward;
        fields.last = was_head;
      end
      if (tell) begin
        exchange(node, F_NEIGHBOUR, line, VC_FWD, fields, reply, sent, ok);
        if (!ok)
          return;
        ok = 0;
        if (reply.header.opcode != F_ACK && !entry.unknown)
          fail("fabric reply", $sformatf("node %0d leaves line %010h: F_NEIGHBOUR sent at %0.3f ns answered with %s",
                                         node, line, sent, describe(reply.header)));
        if (reply.header.opcode == F_ERR)
          model.mark_unknown(entry, "error reply to F_NEIGHBOUR");
      end
    end
    if (entry.node_state[node] == ST_M)
      entry.memory = model.current(entry);
    model.remove_member(entry, node);
    edits_done++;
    end_turn(entry, my_epoch);
    ok = 1;
  endtask

  // The home's own socket reads a line that this node owns.
  task automatic edit_remote_recall(line_t line, output bit ok);
    kdir_ref_line entry;
    int unsigned my_epoch;
    message_t reply;
    realtime sent;
    node_t self;
    string label;
    bit turn;

    entry = model.get(line);
    my_epoch = epoch;
    self = model.this_node;
    ok = 0;
    take_turn(entry, my_epoch, turn);
    if (!turn)
      return;
    while (edit_pause.exists(line)) begin
      @(posedge fab_clk);
      if (epoch != my_epoch)
        return;
    end
    if (entry.unknown || model.home_state(entry) != HOME_GONE || entry.members[0] != self) begin
      end_turn(entry, my_epoch);
      return;
    end
    exchange(entry.home, F_RECALL, line, VC_FWD, '0, reply, sent, ok);
    if (!ok)
      return;
    ok = 0;
    label = $sformatf("home %0d recalls line %010h (sent at %0.3f ns)", entry.home, line, sent);
    if (!entry.unknown) begin
      if (reply.header.opcode != F_DATA || !reply.header.has_data || reply.header.state != ST_S) begin
        fail("fabric reply", $sformatf("%s: expected F_DATA in S, got %s", label, describe(reply.header)));
        model.mark_unknown(entry, "bad reply to F_RECALL");
      end else begin
        model.check_data(entry, reply.data, sent, label);
        model.check_sockets_not_owner(entry, label);
        entry.memory = reply.data;
        entry.node_state[self] = ST_S;
        entry.home_local = 1;
        model.touch(entry);
      end
    end
    edits_done++;
    end_turn(entry, my_epoch);
    ok = 1;
  endtask

  // Workload forward that leaves the node's pointers as they are.
  task automatic neighbour_noop(node_t node, line_t line);
    message_t request;
    logic [7:0] txn;
    kdir_ref_line entry;
    bit last;
    node_t pointer;
    entry = model.get(line);
    txn = allocate_txn(node);
    open_keys.delete(key_of(node, txn));
    noop_keys[key_of(node, txn)] = 1;
    noops_open++;
    request = '0;
    request.header = new_header(F_NEIGHBOUR, line, txn, node, model.this_node);
    if (random_percent(50)) begin
      request.header.state = 2'd1;
      pointer = model.forward_of(entry, model.this_node, last);
    end else begin
      request.header.state = 2'd0;
      pointer = model.backward_of(entry, model.this_node, last);
    end
    request.header.ptr = pointer;
    request.header.last = last;
    send(request, VC_FWD);
  endtask

  // CONFIGURATION
  task automatic edit_config_write(node_t source, logic [7:0] address, logic [31:0] value, output logic [31:0] result,
                                   output bit ok);
    message_t request;
    message_t reply;
    logic [7:0] txn;
    int unsigned my_epoch;
    logic [31:0] expected;
    node_t node;

    node = source == 0 ? MGMT_NODE : source;
    my_epoch = epoch;
    txn = allocate_txn(node);
    request = '0;
    request.header = new_header(F_CFG_WR, {32'd0, address}, txn, node, model.this_node);
    if (config_junk) begin
      request.header.line[39:8] = random32();
      request.header.ptr = node_t'(random32());
      request.header.last = 1;
      request.header.state = 2'(random32());
      request.header.status = 2'(random32());
    end
    request.header.spare[49:18] = value;
    send(request, VC_RSP);
    await_reply(node, txn, my_epoch, reply, ok);
    result = 0;
    if (!ok)
      return;
    result = reply.header.spare[49:18];
    expected = value & register_mask(address);
    if (address == REG_ECC_INJECT)
      result[31] = expected[31];
    if (reply.header.opcode != F_CFG_ACK || reply.header.line[7:0] != address || result != expected ||
        reply.header.dst != node)
      fail("configuration", $sformatf("write %08h to register %02h: expected value %08h, got %s value %08h",
                                      value, address, expected, describe(reply.header), reply.header.spare[49:18]));
    if (address == REG_NODE_ID)
      model.this_node = expected[5:0];
    if (reply.header.src != model.this_node)
      fail("configuration", $sformatf("F_CFG_ACK src %0d, expected NODE_ID %0d", reply.header.src, model.this_node));
    case (address)
      REG_HOME_READY: begin
        if (model.home_ready != expected[0])
          model.home_ready_time = $realtime;
        model.home_ready = expected[0];
      end
      REG_BANK_ENABLE: begin
        if (model.bank_enable != expected[7:0])
          model.bank_enable_time = $realtime;
        model.bank_enable = expected[7:0];
      end
      REG_MGMT_NODE: mgmt_node = expected[5:0];
      default: ;
    endcase
  endtask

  // Error report from another node, passed on to socket 0.
  task automatic send_report(node_t node, line_t line, logic [1:0] status);
    message_t report;
    report = '0;
    report.header = new_header(F_ERR, line, 8'h5a, node, model.this_node);
    report.header.state = 2'd3;
    report.header.status = status;
    report.header.ptr = node;
    send(report, VC_RSP);
  endtask

  // COMMANDS
  // Tests and traffic ask a pool of workers for bench edits, so that each
  // edit's code exists once however many callers use it.
  typedef enum int {
    DO_HOME_READ, DO_HOME_OWN, DO_HOME_EVICT, DO_REMOTE_READ, DO_REMOTE_OWN, DO_REMOTE_EVICT, DO_REMOTE_RECALL,
    DO_CONFIG, DO_FORWARD_PROBE
  } command_kind_t;

  typedef struct {
    command_kind_t kind;
    node_t         node;
    line_t         line;
    logic [7:0]    address;
    logic [31:0]   value;
    header_t       fields;
    int unsigned   id;
  } command_t;

  typedef struct {
    bit          ok;
    logic [31:0] value;
    header_t     header;
  } result_t;

  localparam int WORKERS = 48;

  command_t    commands[$];
  result_t     results[int unsigned];
  int unsigned next_command = 0;
  event        command_posted;

  task automatic run(command_kind_t kind, node_t node, line_t line, logic [7:0] address, logic [31:0] value,
                     output result_t result, input header_t fields = '0);
    command_t command;
    command.fields = fields;
    command.kind = kind;
    command.node = node;
    command.line = line;
    command.address = address;
    command.value = value;
    command.id = next_command;
    next_command++;
    commands.push_back(command);
    ->command_posted;
    while (!results.exists(command.id))
      @(posedge fab_clk);
    result = results[command.id];
    results.delete(command.id);
  endtask

  task automatic worker();
    forever begin
      command_t command;
      result_t result;
      message_t reply;
      realtime sent;
      while (commands.size() == 0)
        @(command_posted);
      command = commands.pop_front();
      result = '{default: 0};
      case (command.kind)
        DO_HOME_READ:     edit_home_read(command.node, command.line, result.ok);
        DO_HOME_OWN:      edit_home_own(command.node, command.line, result.ok);
        DO_HOME_EVICT:    edit_home_evict(command.node, command.line, result.ok);
        DO_REMOTE_READ:   edit_remote_read(command.node, command.line, result.ok);
        DO_REMOTE_OWN:    edit_remote_own(command.node, command.line, result.ok);
        DO_REMOTE_EVICT:  edit_remote_evict(command.node, command.line, result.ok);
        DO_REMOTE_RECALL: edit_remote_recall(command.line, result.ok);
        DO_CONFIG:        edit_config_write(command.node, command.address, command.value, result.value, result.ok);
        default: begin
          exchange(command.node, command.address == 0 ? F_PURGE : 5'(command.address), command.line, VC_FWD,
                   command.fields, reply, sent, result.ok);
          result.header = reply.header;
        end
      endcase
      results[command.id] = result;
    end
  endtask

  // A loop with a variable bound keeps the workers' code from being copied.
  int unsigned worker_count = 0;

  initial begin
    worker_count = WORKERS;
    while (worker_count > 0) begin
      fork
        worker();
      join_none
      worker_count--;
    end
  end

  task automatic home_read(node_t node, line_t line, output bit ok);
    result_t result;
    run(DO_HOME_READ, node, line, 0, 0, result);
    ok = result.ok;
  endtask

  task automatic home_own(node_t node, line_t line, output bit ok);
    result_t result;
    run(DO_HOME_OWN, node, line, 0, 0, result);
    ok = result.ok;
  endtask

  task automatic home_evict(node_t node, line_t line, output bit ok);
    result_t result;
    run(DO_HOME_EVICT, node, line, 0, 0, result);
    ok = result.ok;
  endtask

  task automatic remote_read(node_t node, line_t line, output bit ok);
    result_t result;
    run(DO_REMOTE_READ, node, line, 0, 0, result);
    ok = result.ok;
  endtask

  task automatic remote_own(node_t node, line_t line, output bit ok);
    result_t result;
    run(DO_REMOTE_OWN, node, line, 0, 0, result);
    ok = result.ok;
  endtask

  task automatic remote_evict(node_t node, line_t line, output bit ok);
    result_t result;
    run(DO_REMOTE_EVICT, node, line, 0, 0, result);
    ok = result.ok;
  endtask

  task automatic remote_recall(line_t line, output bit ok);
    result_t result;
    run(DO_REMOTE_RECALL, 0, line, 0, 0, result);
    ok = result.ok;
  endtask

  task automatic config_write(logic [7:0] address, logic [31:0] value, output logic [31:0] answer, output bit ok);
    result_t result;
    run(DO_CONFIG, 0, '0, address, value, result);
    answer = result.value;
    ok = result.ok;
  endtask

  task automatic config_write_from(node_t node, logic [7:0] address, logic [31:0] value, output logic [31:0] answer,
                                   output bit ok);
    result_t result;
    run(DO_CONFIG, node, '0, address, value, result);
    answer = result.value;
    ok = result.ok;
  endtask

  // F_PURGE from a node, answered with the reply header.
  task automatic purge_probe(node_t node, line_t line, output header_t header, output bit ok);
    result_t result;
    run(DO_FORWARD_PROBE, node, line, 0, 0, result);
    header = result.header;
    ok = result.ok;
  endtask

  // Any forward from a node with the given fields, answered with the reply header.
  task automatic forward_probe(node_t node, logic [4:0] opcode, line_t line, logic [1:0] state, node_t pointer,
                               bit last, output header_t header, output bit ok);
    result_t result;
    header_t fields;
    fields = '0;
    fields.state = state;
    fields.ptr = pointer;
    fields.last = last;
    run(DO_FORWARD_PROBE, node, line, 8'(opcode), 0, result, fields);
    header = result.header;
    ok = result.ok;
  endtask

  // REQUEST DISPATCH
  initial begin
    forever begin
      @(request_arrived);
      while (request_inbox.size() > 0) begin
        message_t message;
        message = request_inbox.pop_front();
        fork
          serve_request(message);
        join_none
      end
    end
  end

  // LINK LAYER
  logic [FLIT_BITS-1:0] receive_flits[$];
  logic [1:0]  receive_vc = 0;
  int unsigned receive_needed = 0;
  bit          fab_reset_seen = 0;
  bit          core_reset_seen = 0;
  int unsigned fab_reset_edges = 0;
  int unsigned core_reset_edges = 0;
  bit          send_started = 0;

  function automatic string link_state();
    return $sformatf("credits toward the block %0d %0d %0d, queued %0d %0d %0d, credits held by the block %0d %0d %0d",
                     credits[0], credits[1], credits[2], queued(VC_REQ), queued(VC_FWD), queued(VC_RSP),
                     block_credits[0], block_credits[1], block_credits[2]);
  endfunction

  // fab_rst_n forces fab_rx_credit low without a clock edge.
  always @(negedge fab_rst_n) begin
    #0.001;
    if (!fab_rst_n && fab_rx_credit !== 3'b000)
      fail("fabric reset", $sformatf("fab_rx_credit is %b right after fab_rst_n falls", fab_rx_credit));
  end

  // The neighbour's input path: with early_sample set, it takes the credits
  // that were on the pins input_path_ns before its clock edge.
  logic [2:0] credit_delayed;

  always @(fab_rx_credit)
    credit_delayed <= #(input_path_ns) fab_rx_credit;

  function automatic logic [2:0] credit_seen();
    return early_sample ? credit_delayed : fab_rx_credit;
  endfunction

  always begin
    @(posedge fab_clk);
    cycle++;

    // RESET RULES
    // After core_rst_n falls, credits may still come up to the fourth
    // fab_clk edge.
    if (!fab_rst_n && fab_rx_credit !== 3'b000)
      fail("fabric reset", $sformatf("fab_rx_credit is %b while fab_rst_n is asserted", fab_rx_credit));
    if (!core_rst_n && core_reset_edges >= 4 && fab_rx_credit !== 3'b000)
      fail("core reset", $sformatf("fab_rx_credit is %b after the fourth fab_clk edge of a core reset", fab_rx_credit));
    if (!fab_rst_n) begin
      fab_reset_seen = 1;
      fab_reset_edges++;
      if (fab_reset_edges > 3 && fab_tx_valid !== 1'b0)
        fail("fabric reset", "fab_tx_valid is not 0 three fab_clk edges into a fabric link reset");
    end else
      fab_reset_edges = 0;
    if (!core_rst_n) begin
      core_reset_seen = 1;
      core_reset_edges++;
    end else
      core_reset_edges = 0;

    if (fab_rst_n && fab_reset_seen) begin
      // credits from the block
      automatic logic [2:0] credit_in;
      credit_in = credit_seen();
      for (int v = 0; v < 3; v++)
        if (credit_in[v] === 1'b1) begin
          credits[v]++;
          credit_pulses[v]++;
          if (credits[v] > receive_depth(v))
            fail("fabric credit", $sformatf("the block returns more than %0d credits on VC %0d", receive_depth(v), v));
        end else if (credit_in[v] !== 1'b0 && core_rst_n)
          fail("fabric credit", $sformatf("fab_rx_credit[%0d] is unknown", v));

      // flits from the block
      if (fab_tx_valid === 1'b1) begin
        automatic logic [1:0] vc;
        vc = fab_tx_vc;
        if (vc > 2)
          fail("fabric link", $sformatf("flit on VC %0d", vc));
        else begin
          if (block_credits[vc] <= 0)
            fail("fabric credit", $sformatf("the block sends on VC %0d without a credit", vc));
          block_credits[vc]--;
          begin
            automatic release_t slot;
            slot.vc = vc;
            slot.due = cycle + random_range(0, slot_hold_max);
            slot_release.push_back(slot);
          end
          if (receive_flits.size() == 0) begin
            automatic header_t header;
            header = fab_tx_flit;
            if (!core_rst_n && core_reset_edges > 4)
              fail("core reset", $sformatf("a message starts on fab_tx %0d edges into a core reset: %s",
                                           core_reset_edges, describe(header)));
            receive_needed = header.has_data ? 5 : 1;
            receive_vc = vc;
          end else if (vc != receive_vc)
            fail("fabric link", "the flits of one message change VC");
          receive_flits.push_back(fab_tx_flit);
          if (receive_flits.size() == receive_needed) begin
            automatic message_t message;
            message = '0;
            message.header = receive_flits[0];
            for (int k = 1; k < receive_needed; k++)
              message.data[128*(k-1) +: 128] = receive_flits[k];
            receive_flits.delete();
            if (core_rst_n)
              receive(message, receive_vc);
          end
        end
      end else if (receive_flits.size() > 0)
        fail("fabric link", "gap inside a message on fab_tx");
      else if (fab_tx_valid !== 1'b0 && core_rst_n)
        fail("fabric link", "fab_tx_valid is unknown after reset");

      // our flit of this cycle
      if (fab_rx_valid) begin
        automatic header_t header;
        header = send_flits[0];
        if (!send_counted && counting && header.opcode == F_NEIGHBOUR)
          forwards_accepted++;
        send_counted = 1;
        send_flits.pop_front();
        send_started = send_flits.size() > 0;
        if (send_flits.size() == 0)
          send_counted = 0;
      end
    end

    // RESET CLEANUP
    if (!fab_rst_n) begin
      if (fab_reset_edges == 1)
        abort_exchanges();
      for (int v = 0; v < 3; v++) begin
        credits[v] = 0;
        block_credits[v] = 0;
        returns_pending[v] = NEIGHBOUR_SLOTS;
      end
      slot_release.delete();
      flush_queues();
      send_flits.delete();
      send_started = 0;
      send_counted = 0;
      receive_flits.delete();
    end
    if (!core_rst_n && core_reset_edges == 1) begin
      abort_exchanges();
      flush_queues();
      if (!send_started)
        send_flits.delete();
    end

    @(negedge fab_clk);

    if (!fab_rst_n) begin
      fab_rx_valid = 0;
      fab_tx_credit = '0;
    end else begin
      // free slots and return credits, one pulse per cycle per VC
      for (int i = slot_release.size() - 1; i >= 0; i--)
        if (slot_release[i].due <= cycle) begin
          returns_pending[slot_release[i].vc]++;
          slot_release.delete(i);
        end
      for (int v = 0; v < 3; v++) begin
        fab_tx_credit[v] = 0;
        if (returns_pending[v] > 0 && !credit_hold) begin
          fab_tx_credit[v] = 1;
          returns_pending[v]--;
          block_credits[v]++;
        end
      end

      // next flit
      fab_rx_valid = 0;
      if (send_flits.size() == 0) begin
        automatic int choices[$];
        automatic bit seen[3];
        seen = '{0, 0, 0};
        // the oldest message of each VC that has credits for all its flits
        foreach (send_queue[i])
          if (!seen[send_queue[i].vc]) begin
            seen[send_queue[i].vc] = 1;
            if (credits[send_queue[i].vc] >= (send_queue[i].message.header.has_data ? 5 : 1))
              choices.push_back(i);
          end
        if (choices.size() > 0) begin
          automatic message_t message;
          automatic int pick;
          pick = choices[random_below(choices.size())];
          send_vc = send_queue[pick].vc;
          message = send_queue[pick].message;
          send_queue.delete(pick);
          if (trace)
            $display("TRACE %0.3f ns fabric out vc %0d %s", $realtime, send_vc, describe(message.header));
          send_flits.push_back(message.header);
          if (message.header.has_data)
            for (int k = 0; k < 4; k++)
              send_flits.push_back(message.data[128*k +: 128]);
          messages_sent++;
        end
      end
      if (send_flits.size() > 0 && credits[send_vc] > 0 &&
          !(send_started && random_percent(send_gap_percent))) begin
        fab_rx_valid = 1;
        fab_rx_vc = send_vc;
        fab_rx_flit = send_flits[0];
        credits[send_vc]--;
      end
    end
  end

endmodule
