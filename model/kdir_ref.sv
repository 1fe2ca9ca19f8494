`timescale 1ns/1ps
// Reference model of the coherence state around the directory engine.
package kdir_ref_pkg;
  import kdir_pkg::*;

  typedef logic [LINE_BITS-1:0] line_t;
  typedef logic [511:0]         line_data_t;
  typedef logic [NODE_BITS-1:0] node_t;

  typedef struct packed {
    line_data_t data;
    header_t    header;
  } message_t;

  // Holders of a copy, as used by the ownership checks
  localparam int HOLDER_SOCKET0    = 0;
  localparam int HOLDER_SOCKET1    = 1;
  localparam int HOLDER_HOME_LOCAL = 2;
  localparam int HOLDER_NODE       = 64;   // HOLDER_NODE + node ID

  // REPORTING AND RANDOM NUMBERS
  // The bodies sit in methods of one object, which the simulator compiles
  // once instead of expanding them at every call.
  int unsigned failures = 0;
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  class kdir_ref_util;
    function void fail(string check, string text);
      failures++;
      if (failures <= 40)
        $display("BENCH FAIL %0.3f ns %s: %s", $realtime, check, text);
      if (failures == 500) begin
        $display("BENCH FAIL stopped after %0d failed checks", failures);
        $finish;
      end
    endfunction

    function void note(string text);
      $display("NOTE %0.3f ns %s", $realtime, text);
    endfunction

    // Own generator, so that a seed gives the same stimulus in every simulator.
    function void seed_random(longint unsigned seed);
      random_state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (random_state == 0)
        random_state = 64'h1;
    endfunction

    function int unsigned random32();
      random_state ^= random_state >> 12;
      random_state ^= random_state << 25;
      random_state ^= random_state >> 27;
      return 32'((random_state * 64'h2545_f491_4f6c_dd1d) >> 32);
    endfunction

    function line_data_t random_data();
      line_data_t value;
      for (int i = 0; i < 16; i++)
        value[32*i +: 32] = random32();
      return value;
    endfunction

    function logic [255:0] beat_pattern(logic [MEM_ADDR_BITS-1:0] address);
      logic [63:0] mix;
      logic [255:0] beat;
      mix = {23'd0, address} * 64'hff51_afd7_ed55_8ccd + 64'h1234_5678_9abc_def1;
      for (int i = 0; i < 4; i++) begin
        mix ^= mix >> 29;
        mix *= 64'hc4ce_b9fe_1a85_ec53;
        mix ^= mix >> 32;
        beat[64*i +: 64] = mix;
      end
      return beat;
    endfunction

    function string state_name(logic [1:0] state);
      case (state)
        ST_I: return "I";
        ST_S: return "S";
        ST_E: return "E";
        default: return "M";
      endcase
    endfunction

    function string describe(header_t header);
      return $sformatf("op %02h line %010h txn %02h src %0d dst %0d ptr %0d last %0d state %0d status %0d socket %0d data %0d",
                       header.opcode, header.line, header.txn, header.src, header.dst, header.ptr,
                       header.last, header.state, header.status, header.socket, header.has_data);
    endfunction
  endclass

  kdir_ref_util util = new();

  function automatic void fail(string check, string text);
    util.fail(check, text);
  endfunction

  function automatic void note(string text);
    util.note(text);
  endfunction

  function automatic void seed_random(longint unsigned seed);
    util.seed_random(seed);
  endfunction

  function automatic int unsigned random32();
    return util.random32();
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return limit == 0 ? 0 : util.random32() % limit;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit random_percent(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  function automatic line_data_t random_data();
    return util.random_data();
  endfunction

  function automatic logic [255:0] beat_pattern(logic [MEM_ADDR_BITS-1:0] address);
    return util.beat_pattern(address);
  endfunction

  // Home line beats sit at (LA[33:0] << 1) | b in the home node's DRAM.
  function automatic line_data_t line_pattern(line_t line);
    logic [MEM_ADDR_BITS-1:0] address;
    address = {6'd0, line[33:0], 1'b0};
    return {beat_pattern(address | 41'd1), beat_pattern(address)};
  endfunction

  function automatic string state_name(logic [1:0] state);
    return util.state_name(state);
  endfunction

  function automatic string describe(header_t header);
    return util.describe(header);
  endfunction

  // ONE LINE
  class kdir_ref_line;
    line_t       line;
    node_t       home;
    node_t       members[$];           // sharing list, head first
    logic [1:0]  node_state[64];       // every node, this node included
    logic [1:0]  socket_state[2];      // this node's sockets
    bit          writeback_pending[2];
    bit          socket_busy[2];       // a socket request is open
    bit          writeback_snooped[2]; // a snoop took the data of a pending H_WB
    bit          home_local;           // the bench home's own sockets hold S
    line_data_t  memory;               // home DRAM copy of a bench-home line
    line_data_t  values[$];            // every value the line has held
    realtime     value_times[$];
    realtime     last_change;
    bit          unknown;              // state lost after an error or a reset
    bit [3:0]    allowed_status;       // error statuses a test accepts for this line
    int unsigned next_ticket;          // bench home serialization
    int unsigned serving_ticket;

    function new(line_t address);
      line = address;
      home = address[39:34];
      foreach (node_state[i])
        node_state[i] = ST_I;
      socket_state[0] = ST_I;
      socket_state[1] = ST_I;
      writeback_pending[0] = 0;
      writeback_pending[1] = 0;
      socket_busy[0] = 0;
      socket_busy[1] = 0;
      writeback_snooped[0] = 0;
      writeback_snooped[1] = 0;
      home_local = 0;
      memory = line_pattern(address);
      values.push_back(memory);
      value_times.push_back(0.0);
      last_change = 0.0;
      unknown = 0;
      allowed_status = 0;
      next_ticket = 0;
      serving_ticket = 0;
    endfunction
  endclass

  // SYSTEM STATE
  class kdir_ref;
    node_t        this_node;
    bit           home_ready;
    logic [7:0]   bank_enable;
    realtime      home_ready_time;     // time of the last HOME_READY change
    realtime      bank_enable_time;
    kdir_ref_line lines[line_t];

    function new();
      this_node = 0;
      home_ready = 0;
      bank_enable = 8'hff;
      home_ready_time = 0.0;
      bank_enable_time = 0.0;
    endfunction

    function kdir_ref_line get(line_t line);
      if (!lines.exists(line))
        lines[line] = new(line);
      return lines[line];
    endfunction

    function bit is_home_line(line_t line);
      return line[39:34] == this_node;
    endfunction

    function void touch(kdir_ref_line entry);
      entry.last_change = $realtime;
    endfunction

    // LIST
    function int position(kdir_ref_line entry, node_t node);
      foreach (entry.members[i])
        if (entry.members[i] == node)
          return i;
      return -1;
    endfunction

    function bit is_member(kdir_ref_line entry, node_t node);
      return position(entry, node) >= 0;
    endfunction

    // Next member toward the tail; last is set when node is the tail.
    function node_t forward_of(kdir_ref_line entry, node_t node, output bit last);
      int index;
      index = position(entry, node);
      last = index < 0 || index + 1 >= entry.members.size();
      return last ? node_t'(0) : entry.members[index + 1];
    endfunction

    function node_t backward_of(kdir_ref_line entry, node_t node, output bit first);
      int index;
      index = position(entry, node);
      first = index <= 0;
      return first ? node_t'(0) : entry.members[index - 1];
    endfunction

    function void insert_head(kdir_ref_line entry, node_t node, logic [1:0] state);
      if (!is_member(entry, node))
        entry.members.push_front(node);
      entry.node_state[node] = state;
      touch(entry);
    endfunction

    function void remove_member(kdir_ref_line entry, node_t node);
      int index;
      index = position(entry, node);
      if (index >= 0)
        entry.members.delete(index);
      entry.node_state[node] = ST_I;
      touch(entry);
    endfunction

    function logic [1:0] home_state(kdir_ref_line entry);
      if (entry.members.size() == 0)
        return HOME_UNCACHED;
      if (entry.members.size() == 1 && entry.node_state[entry.members[0]] inside {ST_E, ST_M})
        return HOME_GONE;
      return HOME_FRESH;
    endfunction

    // First member other than this node, for a purge walk that skips itself.
    function bit next_purge_target(kdir_ref_line entry, node_t skip, output node_t target);
      foreach (entry.members[i])
        if (entry.members[i] != skip) begin
          target = entry.members[i];
          return 1;
        end
      target = 0;
      return 0;
    endfunction

    function string list_text(kdir_ref_line entry);
      string text;
      text = "[";
      foreach (entry.members[i])
        text = {text, $sformatf(" %0d:%s", entry.members[i], state_name(entry.node_state[entry.members[i]]))};
      return {text, " ]"};
    endfunction

    // VALUES
    function line_data_t current(kdir_ref_line entry);
      return entry.values[entry.values.size() - 1];
    endfunction

    function void write_value(kdir_ref_line entry, line_data_t value);
      entry.values.push_back(value);
      entry.value_times.push_back($realtime);
      if (entry.values.size() > 64) begin
        entry.values.pop_front();
        entry.value_times.pop_front();
      end
    endfunction

    // A read is correct when it returns the value current at some time
    // between the request and the reply.
    function bit value_seen_since(kdir_ref_line entry, line_data_t data, realtime since);
      int first;
      first = 0;
      foreach (entry.value_times[i])
        if (entry.value_times[i] <= since)
          first = i;
      for (int i = first; i < entry.values.size(); i++)
        if (entry.values[i] === data)
          return 1;
      return 0;
    endfunction

    function void check_data(kdir_ref_line entry, line_data_t data, realtime since, string label);
      if (entry.unknown)
        return;
      if (!value_seen_since(entry, data, since)) begin
        int wrong_bytes;
        line_data_t expected;
        expected = current(entry);
        wrong_bytes = 0;
        for (int i = 0; i < 64; i++)
          if (data[8*i +: 8] !== expected[8*i +: 8])
            wrong_bytes++;
        fail("data", $sformatf("%s line %010h: %0d bytes differ from the last written value (got %h.. expected %h..)",
                               label, entry.line, wrong_bytes, data[511:448], expected[511:448]));
      end
    endfunction

    // OWNERSHIP
    function logic [1:0] holder_state(kdir_ref_line entry, int holder);
      if (holder == HOLDER_SOCKET0 || holder == HOLDER_SOCKET1)
        return entry.socket_state[holder];
      if (holder == HOLDER_HOME_LOCAL)
        return entry.home_local ? ST_S : ST_I;
      return entry.node_state[holder - HOLDER_NODE];
    endfunction

    function string holder_name(int holder);
      if (holder == HOLDER_SOCKET0 || holder == HOLDER_SOCKET1)
        return $sformatf("socket %0d", holder);
      if (holder == HOLDER_HOME_LOCAL)
        return "home socket";
      return $sformatf("node %0d", holder - HOLDER_NODE);
    endfunction

    // This node's own state summarizes its sockets, so it is not compared
    // with them.
    function bit conflicts(int holder, int other);
      int own_node;
      own_node = HOLDER_NODE + this_node;
      if (holder == other)
        return 0;
      if (holder <= HOLDER_SOCKET1 && other == own_node)
        return 0;
      if (other <= HOLDER_SOCKET1 && holder == own_node)
        return 0;
      return 1;
    endfunction

    function void check_exclusive(kdir_ref_line entry, int holder, string label);
      int others[$];
      if (entry.unknown)
        return;
      others = '{HOLDER_SOCKET0, HOLDER_SOCKET1, HOLDER_HOME_LOCAL};
      for (int node = 0; node < 64; node++)
        others.push_back(HOLDER_NODE + node);
      foreach (others[i])
        if (conflicts(holder, others[i]) && holder_state(entry, others[i]) != ST_I)
          fail("ownership", $sformatf("%s line %010h: %s is granted %s while %s holds %s",
                                      label, entry.line, holder_name(holder), "E or M",
                                      holder_name(others[i]), state_name(holder_state(entry, others[i]))));
    endfunction

    function void check_shared(kdir_ref_line entry, int holder, string label);
      int others[$];
      if (entry.unknown)
        return;
      others = '{HOLDER_SOCKET0, HOLDER_SOCKET1, HOLDER_HOME_LOCAL};
      for (int node = 0; node < 64; node++)
        others.push_back(HOLDER_NODE + node);
      foreach (others[i])
        if (conflicts(holder, others[i]) && holder_state(entry, others[i]) inside {ST_E, ST_M})
          fail("ownership", $sformatf("%s line %010h: %s is granted S while %s holds %s",
                                      label, entry.line, holder_name(holder),
                                      holder_name(others[i]), state_name(holder_state(entry, others[i]))));
    endfunction

    // Inclusion: a remote line leaves this node only after its sockets.
    function void check_sockets_clear(kdir_ref_line entry, string label);
      if (entry.unknown)
        return;
      for (int socket = 0; socket < 2; socket++)
        if (entry.socket_state[socket] != ST_I)
          fail("ownership", $sformatf("%s line %010h: socket %0d still holds %s",
                                      label, entry.line, socket, state_name(entry.socket_state[socket])));
    endfunction

    function void check_sockets_not_owner(kdir_ref_line entry, string label);
      if (entry.unknown)
        return;
      for (int socket = 0; socket < 2; socket++)
        if (entry.socket_state[socket] inside {ST_E, ST_M})
          fail("ownership", $sformatf("%s line %010h: socket %0d still holds %s",
                                      label, entry.line, socket, state_name(entry.socket_state[socket])));
    endfunction

    function void mark_unknown(kdir_ref_line entry, string reason);
      if (!entry.unknown)
        note($sformatf("line %010h is no longer tracked (%s)", entry.line, reason));
      entry.unknown = 1;
    endfunction

    // A state that did not change since a time is known to the sender.
    function bit stable_since(kdir_ref_line entry, realtime since);
      return entry.last_change < since;
    endfunction
  endclass

endpackage
