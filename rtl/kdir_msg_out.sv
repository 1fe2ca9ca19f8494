// Message builder: host messages in the order their edits end, fabric messages per virtual channel with credit.
module kdir_msg_out
  import kdir_pkg::*;
#(
  parameter int TXN_DEPTH = 48
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [NODE_BITS-1:0]          node_id,
  input  logic                          host_link_up,
  input  logic                          fab_link_up,

  // OUTBOX OF EVERY ENTRY
  input  logic [TXN_DEPTH-1:0]          out_fab,
  input  logic [TXN_DEPTH-1:0][1:0]     out_vc,
  input  logic [TXN_DEPTH-1:0][32:0]    out_fields,
  input  logic [TXN_DEPTH-1:0]          out_drop,      // reply is not wanted any more
  input  logic [TXN_DEPTH-1:0][LINE_BITS-1:0] entry_line,
  input  logic [TXN_DEPTH-1:0][TAG_BITS-1:0]  entry_victim,
  input  logic [TXN_DEPTH-1:0][4:0]     entry_slot,

  // HOST ORDER, PUSHED WHEN AN EDIT ENDS ITS STEP
  input  logic [1:0]                    host_push,
  input  logic [1:0][5:0]               host_push_entry,
  input  logic                          host_hold_valid,    // H_WB whose data is still in the adapter
  input  logic [5:0]                    host_hold_entry,

  // SENT EVENTS
  output logic                          host_sent_valid,
  output logic [5:0]                    host_sent_entry,
  output logic                          fab_sent_valid,
  output logic [5:0]                    fab_sent_entry,

  // LANE 1 REPLY IN S5
  input  logic                          direct_valid,
  input  logic [1:0]                    direct_vc,
  input  logic [32:0]                   direct_fields,
  input  logic [5:0]                    direct_entry,
  output logic                          direct_sent,

  // OTHER SOURCES
  input  logic                          report_valid,
  output logic                          report_ready,
  input  logic [FLIT_BITS-1:0]          report_header,
  input  logic                          cfg_ack_valid,
  output logic                          cfg_ack_ready,
  input  logic [FLIT_BITS-1:0]          cfg_ack_header,

  // STAGING READS
  output logic                          stage_rd_req,
  output logic [6:0]                    stage_rd_row,
  input  logic                          stage_rd_grant,
  input  logic [127:0]                  stage_rd_data,

  // ADAPTERS
  output logic                          host_send_valid,
  input  logic                          host_send_ready,
  input  logic                          host_send_data_ready,
  output logic [FLIT_BITS-1:0]          host_send_header,
  output logic [511:0]                  host_send_data,
  output logic                          fab_send_valid,
  output logic [1:0]                    fab_send_vc,
  input  logic [2:0]                    fab_send_ready,
  input  logic [2:0]                    fab_send_data_ready,
  output logic [FLIT_BITS-1:0]          fab_send_header,
  output logic [511:0]                  fab_send_data
);

  // OUTBOX FIELDS
  localparam int O_OPCODE = 0;
  localparam int O_STATE  = 5;
  localparam int O_STATUS = 7;
  localparam int O_LAST   = 9;
  localparam int O_PTR    = 10;
  localparam int O_DST    = 16;
  localparam int O_SOCKET = 22;
  localparam int O_TXN    = 23;
  localparam int O_DATA   = 31;
  localparam int O_VICTIM = 32;

  localparam int INDEX_BITS = $clog2(TXN_DEPTH);

  // The victim line keeps the set and bank of the entry's line
  function automatic logic [LINE_BITS-1:0] line_of(input logic [32:0] fields, input logic [LINE_BITS-1:0] line,
                                                   input logic [TAG_BITS-1:0] victim);
    if (fields[O_VICTIM]) begin
      return {victim, line[10:3], line[2:0] ^ line[13:11] ^ victim[2:0]};
    end
    return line;
  endfunction

  function automatic logic [FLIT_BITS-1:0] build(input logic [32:0] fields, input logic [LINE_BITS-1:0] line,
                                                 input logic [NODE_BITS-1:0] node);
    header_t header;
    header          = '0;
    header.opcode   = fields[O_OPCODE +: 5];
    header.state    = fields[O_STATE +: 2];
    header.status   = fields[O_STATUS +: 2];
    header.last     = fields[O_LAST];
    header.ptr      = fields[O_PTR +: 6];
    header.dst      = fields[O_DST +: 6];
    header.socket   = fields[O_SOCKET];
    header.txn      = fields[O_TXN +: 8];
    header.has_data = fields[O_DATA];
    header.src      = node;
    header.line     = line;
    return FLIT_BITS'(header);
  endfunction

  // HOST ORDER QUEUE
  // The head is held in its own register, so that the message at the head
  // is built from a register and not through the queue's read mux.
  // An entry waits in the queue at most once, so it needs one place per entry
  localparam int QUEUE_DEPTH = 1 << INDEX_BITS;

  logic [INDEX_BITS-1:0]  queue [QUEUE_DEPTH];
  logic [INDEX_BITS-1:0]  queue_read;
  logic [INDEX_BITS-1:0]  queue_write;
  logic [INDEX_BITS:0]    queue_count;      // entries in the array, the head not counted
  logic                   queue_pop;
  logic [INDEX_BITS-1:0]  head_entry;
  logic                   head_valid;
  logic                   head_load;
  logic                   from_array;
  logic [1:0]             into_array;
  logic [1:0][INDEX_BITS-1:0] push_entry;
  logic [1:0][INDEX_BITS-1:0] array_entry;

  assign head_load  = !head_valid || queue_pop;
  assign from_array = head_load && queue_count != '0;

  // Pushes that do not go straight to the head enter the array in order
  always_comb begin
    push_entry[0] = host_push_entry[0][INDEX_BITS-1:0];
    push_entry[1] = host_push_entry[1][INDEX_BITS-1:0];
    into_array    = host_push;
    array_entry   = push_entry;
    if (head_load && queue_count == '0) begin
      if (host_push[0]) begin
        into_array     = {1'b0, host_push[1]};
        array_entry[0] = push_entry[1];
      end else begin
        into_array = 2'b00;
      end
    end
    if (into_array == 2'b10) begin
      into_array     = 2'b01;
      array_entry[0] = push_entry[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
      head_valid  <= 1'b0;
      head_entry  <= '0;
    end else begin
      if (into_array[0]) begin
        queue[queue_write] <= array_entry[0];
      end
      if (into_array[1]) begin
        queue[INDEX_BITS'(queue_write + 1'b1)] <= array_entry[1];
      end
      queue_write <= INDEX_BITS'(queue_write + into_array[0] + into_array[1]);
      queue_read  <= INDEX_BITS'(queue_read + from_array);
      queue_count <= (INDEX_BITS + 1)'(queue_count + into_array[0] + into_array[1] - from_array);
      if (head_load) begin
        if (queue_count != '0) begin
          head_valid <= 1'b1;
          head_entry <= queue[queue_read];
        end else if (host_push[0]) begin
          head_valid <= 1'b1;
          head_entry <= push_entry[0];
        end else if (host_push[1]) begin
          head_valid <= 1'b1;
          head_entry <= push_entry[1];
        end else begin
          head_valid <= 1'b0;
        end
      end
    end
  end

  // GATHER BUFFER
  // One buffer collects the four data rows of a message for either link.
  logic         gather_busy;
  logic         gather_host;
  logic [INDEX_BITS-1:0] gather_entry;
  logic [2:0]   gather_asked;
  logic [2:0]   gather_have;
  logic         gather_pending;
  logic [1:0]   gather_index;
  logic [511:0] gather_data;
  logic         gather_done;
  logic         host_start;
  logic         fab_start;
  logic         gather_free;

  assign gather_done     = gather_busy && gather_have == 3'd4;
  assign stage_rd_req = gather_busy && gather_asked != 3'd4;
  assign stage_rd_row = {entry_slot[gather_entry], gather_asked[1:0]};

  // HOST SIDE
  logic [32:0]  host_fields;
  logic         host_needs_data;
  logic         host_held;
  logic         host_discard;
  logic         host_gathered;
  logic         host_entry_send;
  logic         host_report_send;

  assign host_fields     = out_fields[head_entry];
  assign host_needs_data = host_fields[O_DATA];
  assign host_held       = host_hold_valid && host_hold_entry == 6'(head_entry);
  assign host_discard    = head_valid && !host_held && (out_drop[head_entry] || !host_link_up)
                        && !(gather_busy && gather_host && !gather_done);
  assign host_gathered   = gather_done && gather_host;
  assign host_start      = head_valid && !host_discard && host_needs_data && !gather_busy;

  // A snoop of both sockets leaves as two messages, socket 0 first
  logic host_both;
  logic host_both_first;
  logic host_message_send;

  assign host_both         = host_fields[O_OPCODE +: 5] == H_SNP_INV && host_fields[O_LAST];
  assign host_message_send = head_valid && !host_held && !host_discard
                          && (host_needs_data ? (host_gathered && host_send_data_ready) : host_send_ready);
  assign host_entry_send   = host_message_send && !(host_both && !host_both_first);
  assign host_report_send = !host_message_send && report_valid && host_send_ready && host_link_up
                         && !(head_valid && host_needs_data);
  assign report_ready     = host_report_send || (report_valid && !host_link_up);

  logic [32:0] host_sent_fields;

  always_comb begin
    host_sent_fields = host_fields;
    if (host_both) begin
      host_sent_fields[O_LAST]   = 1'b0;
      host_sent_fields[O_SOCKET] = host_both_first;
    end
  end

  // A report keeps the fields of the F_ERR it passes on, and like every
  // host message leaves with src = NODE_ID and dst = 0
  header_t host_report;

  always_comb begin
    host_report     = header_t'(report_header);
    host_report.src = node_id;
    host_report.dst = '0;
  end

  assign host_send_valid  = host_message_send || host_report_send;
  assign host_send_header = host_message_send
                          ? build(host_sent_fields, line_of(host_fields, entry_line[head_entry], entry_victim[head_entry]), node_id)
                          : FLIT_BITS'(host_report);
  assign host_send_data   = gather_data;
  assign queue_pop        = host_entry_send || host_discard;
  assign host_sent_valid  = queue_pop;
  assign host_sent_entry  = 6'(head_entry);

  // FABRIC SIDE
  logic [TXN_DEPTH-1:0] fab_eligible;
  logic [INDEX_BITS-1:0] rr_last;
  logic                 pick_any;
  logic [INDEX_BITS-1:0] pick_entry;
  logic                 offer_valid;
  logic [INDEX_BITS-1:0] offer_entry;
  logic [32:0]          offer_fields;       // taken when the entry is picked
  logic [LINE_BITS-1:0] offer_line;
  logic [32:0]          gather_fields;
  logic [LINE_BITS-1:0] gather_line;
  logic                 offer_data;
  logic [1:0]           offer_vc;
  logic [1:0]           gather_vc;
  logic                 fab_gathering;
  logic       send_gathered;
  logic       send_offer;
  logic       send_cfg;
  logic                 drop_offer;
  logic                 gather_drop;
  logic                 gather_end;

  assign offer_data    = offer_fields[O_DATA];
  assign fab_gathering = gather_busy && !gather_host;
  assign gather_drop   = fab_gathering && out_drop[gather_entry];
  assign gather_free   = !gather_busy && !host_start;
  assign gather_end    = (gather_busy && gather_host && queue_pop) || send_gathered || gather_drop;

  // Pick among entries whose channel can take a header now, leaving out the
  // one on offer and the one being gathered
  always_comb begin
    for (int entry = 0; entry < TXN_DEPTH; entry++) begin
      fab_eligible[entry] = out_fab[entry] && fab_link_up
                         && (out_drop[entry] || (out_fields[entry][O_DATA] ? !gather_busy : fab_send_ready[out_vc[entry]]))
                         && !(offer_valid && offer_entry == INDEX_BITS'(entry))
                         && !(fab_gathering && gather_entry == INDEX_BITS'(entry));
    end
  end

  // Round-robin from the entry after the last one picked
  always_comb begin
    logic                  found_upper;
    logic [INDEX_BITS-1:0] first_upper;
    found_upper = 1'b0;
    first_upper = '0;
    pick_any    = 1'b0;
    pick_entry  = '0;
    for (int entry = TXN_DEPTH - 1; entry >= 0; entry--) begin
      if (fab_eligible[entry]) begin
        pick_any   = 1'b1;
        pick_entry = INDEX_BITS'(entry);
        if (INDEX_BITS'(entry) > rr_last) begin
          found_upper = 1'b1;
          first_upper = INDEX_BITS'(entry);
        end
      end
    end
    if (found_upper) begin
      pick_entry = first_upper;
    end
  end

  // A reply from S5 goes first, except in the cycle after it held back
  // another message, so that a stream of replies cannot starve the others.
  // A gathered message holds back the one-flit messages of its channel
  // until the link has room for all its flits, because a one-flit message
  // every cycle keeps that room from ever showing.
  logic direct_yield;
  logic direct_blocked;
  logic [INDEX_BITS-1:0] direct_index;
  logic gathered_waiting;
  logic direct_held;
  logic offer_held;
  logic cfg_held;
  logic want_gathered;
  logic want_cfg;
  logic want_offer;

  assign gathered_waiting = fab_gathering && !gather_drop && gather_done;
  assign direct_held   = gathered_waiting && gather_vc == direct_vc;
  assign offer_held    = gathered_waiting && gather_vc == offer_vc;
  assign cfg_held      = gathered_waiting && gather_vc == VC_RSP;
  assign want_gathered = gathered_waiting && fab_send_data_ready[gather_vc];
  assign want_cfg      = cfg_ack_valid && fab_send_ready[VC_RSP] && !cfg_held;
  assign want_offer    = offer_valid && !out_drop[offer_entry] && !offer_data && fab_send_ready[offer_vc]
                      && !offer_held;

  logic direct_send;

  assign direct_send   = direct_valid && fab_link_up && fab_send_ready[direct_vc] && !direct_yield && !direct_held;
  assign direct_sent   = direct_send;
  assign direct_blocked = direct_sent && (want_gathered || want_cfg || want_offer);

  assign fab_start     = offer_valid && !out_drop[offer_entry] && offer_data && gather_free;
  assign send_gathered = want_gathered && !direct_sent;
  assign send_cfg      = !send_gathered && want_cfg && !direct_sent;
  assign drop_offer    = offer_valid && out_drop[offer_entry] && !send_gathered && !gather_drop;
  assign send_offer    = want_offer && !send_gathered && !send_cfg && !direct_sent;
  assign cfg_ack_ready = send_cfg;

  assign fab_send_valid  = direct_sent || send_gathered || send_cfg || send_offer;
  assign fab_send_vc     = direct_sent ? direct_vc : (send_gathered ? gather_vc : (send_cfg ? VC_RSP : offer_vc));
  assign direct_index    = direct_entry[INDEX_BITS-1:0];
  assign fab_send_header = direct_sent ? build(direct_fields, line_of(direct_fields, entry_line[direct_index],
                                                                      entry_victim[direct_index]), node_id)
                         : send_gathered ? build(gather_fields, gather_line, node_id)
                         : send_cfg ? cfg_ack_header
                         : build(offer_fields, offer_line, node_id);
  assign fab_send_data   = gather_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_yield <= 1'b0;
    end else begin
      direct_yield <= direct_blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_both_first <= 1'b0;
    end else if (queue_pop) begin
      host_both_first <= 1'b0;
    end else if (host_message_send && host_both) begin
      host_both_first <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_last        <= '0;
      offer_valid    <= 1'b0;
      offer_entry    <= '0;
      gather_busy    <= 1'b0;
      gather_host    <= 1'b0;
      gather_entry   <= '0;
      gather_asked   <= '0;
      gather_have    <= '0;
      gather_pending <= 1'b0;
      gather_index   <= '0;
    end else begin
      // An offer that finds no credit this cycle is dropped and picked again later
      offer_valid <= pick_any;
      offer_entry <= pick_entry;
      if (pick_any) begin
        rr_last <= pick_entry;
      end

      if (host_start || fab_start) begin
        gather_busy  <= 1'b1;
        gather_host  <= host_start;
        gather_entry <= host_start ? head_entry : offer_entry;
        gather_asked <= '0;
        gather_have  <= '0;
      end

      // A read granted as its gather ends belongs to no gather
      gather_pending <= stage_rd_req && stage_rd_grant && !gather_end;
      gather_index   <= gather_asked[1:0];
      if (stage_rd_req && stage_rd_grant) begin
        gather_asked <= gather_asked + 3'd1;
      end
      if (gather_pending) begin
        gather_have <= gather_have + 3'd1;
      end
      if (gather_end) begin
        gather_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    // Constant slices, because Yosys reads a write to a variable
    // part-select here as a shift by a negative amount.
    for (int row = 0; row < 4; row++) begin
      if (gather_pending && gather_index == 2'(row)) begin
        gather_data[128 * row +: 128] <= stage_rd_data;
      end
    end
    if (pick_any) begin
      offer_fields <= out_fields[pick_entry];
      offer_line   <= line_of(out_fields[pick_entry], entry_line[pick_entry], entry_victim[pick_entry]);
      offer_vc     <= out_vc[pick_entry];
    end
    if (fab_start) begin
      gather_fields <= offer_fields;
      gather_line   <= offer_line;
      gather_vc     <= offer_vc;
    end
  end

  // Sent events reach the table in the same cycle, so that the entry is not
  // picked again
  assign fab_sent_valid = send_gathered || gather_drop || send_offer || drop_offer;
  assign fab_sent_entry = 6'((send_gathered || gather_drop) ? gather_entry : offer_entry);

endmodule
