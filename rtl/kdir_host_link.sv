// Host link adapter between the socket link layer and the core.
module kdir_host_link
  import kdir_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                      host_clock,
  input  logic                      core_clock,
  input  logic                      test_enable,
  input  logic                      host_rst_n,              // pin
  input  logic                      host_reset_n,            // host_clock
  input  logic                      core_reset_at_host_n,    // host_clock
  input  logic                      core_reset_n,            // core_clock
  input  logic                      host_reset_at_core_n,    // core_clock

  // HOST PORT
  input  logic                      host_rx_valid,
  output logic                      host_rx_ready,
  input  logic [FLIT_BITS-1:0]      host_rx_flit,
  output logic                      host_tx_valid,
  input  logic                      host_tx_ready,
  output logic [FLIT_BITS-1:0]      host_tx_flit,

  // CORE STATUS
  input  logic                      core_ready,
  output logic                      host_link_up,
  output logic                      host_link_reset,

  // REQUESTS TO THE CORE
  output logic                      host_req_valid,
  input  logic                      host_req_ready,
  output logic [FLIT_BITS-1:0]      host_req_header,
  output logic [DATA_FLITS*FLIT_BITS-1:0] host_req_data,

  // RESPONSES TO THE CORE
  output logic                      host_rsp_valid,
  input  logic                      host_rsp_ready,
  output logic [FLIT_BITS-1:0]      host_rsp_header,
  output logic [DATA_FLITS*FLIT_BITS-1:0] host_rsp_data,

  // MESSAGES FROM THE CORE
  input  logic                      host_send_valid,
  output logic                      host_send_ready,
  output logic                      host_send_data_ready,
  input  logic [FLIT_BITS-1:0]      host_send_header,
  input  logic [DATA_FLITS*FLIT_BITS-1:0] host_send_data
);

  // Host headers use bits 77:0 only (the spare field is zero on this link).
  // The receive queues keep only the fields that their messages carry.
  localparam int HEADER_BITS = 78;
  localparam int HAS_DATA_BIT = 77;
  localparam int LINE_DATA_BITS = DATA_FLITS * FLIT_BITS;
  localparam int REQUEST_BITS = 52;
  localparam int RESPONSE_BITS = 52;
  localparam int REQUEST_DEPTH = 32;       // HOST_OUTSTANDING
  localparam int REQUEST_LINES = 2;        // H_WB outstanding
  localparam int RESPONSE_DEPTH = 4;
  localparam int RESPONSE_LINES = 1;
  localparam int SEND_DEPTH = 8;           // flit slots
  localparam int MESSAGE_FLITS = DATA_FLITS + 1;

  // HEADER FORMS
  // A request keeps opcode[2:0], socket, line and txn, and has_data follows
  // from the opcode. A response is always H_SNP_RSP and keeps has_data,
  // socket, state, line and txn.
  function automatic logic [REQUEST_BITS-1:0] request_entry(input header_t header);
    return {header.socket, header.line, header.txn, header.opcode[2:0]};
  endfunction

  function automatic header_t request_header_of(input logic [REQUEST_BITS-1:0] entry);
    header_t header;
    header = '0;
    {header.socket, header.line, header.txn, header.opcode[2:0]} = entry;
    header.has_data = (header.opcode == H_WB);
    return header;
  endfunction

  function automatic logic [RESPONSE_BITS-1:0] response_entry(input header_t header);
    return {header.has_data, header.state, header.socket, header.line, header.txn};
  endfunction

  function automatic header_t response_header_of(input logic [RESPONSE_BITS-1:0] entry);
    header_t header;
    header = '0;
    {header.has_data, header.state, header.socket, header.line, header.txn} = entry;
    header.opcode = H_SNP_RSP;
    return header;
  endfunction

  // HOST SIDE RESET
  logic host_stop;
  logic host_clear;
  logic core_up;
  logic core_up_at_host;

  kdir_link_reset u_host_link_reset (
    .clk          (host_clock),
    .rst_n        (host_reset_n),
    .remote_rst_n (core_reset_at_host_n),
    .stop         (host_stop),
    .clear        (host_clear)
  );

  kdir_sync u_core_up_sync (
    .clk   (host_clock),
    .rst_n (1'b1),
    .d     (core_up),
    .q     (core_up_at_host)
  );

  // CORE SIDE RESET
  logic core_stop;
  logic core_clear;
  logic link_up_q;
  logic link_reset_q;
  logic core_up_q;

  kdir_link_reset u_core_link_reset (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .remote_rst_n (host_reset_at_core_n),
    .stop         (core_stop),
    .clear        (core_clear)
  );

  always_ff @(posedge core_clock) begin
    link_up_q <= !core_stop;
    link_reset_q <= link_up_q && !host_reset_at_core_n;
    core_up_q <= core_ready && !core_stop;
  end

  assign core_up = core_up_q;
  assign host_link_up = link_up_q;
  assign host_link_reset = link_reset_q;

  // RECEIVE PORT
  // Flits are written into the queues straight from the port. host_rst_n
  // forces the ready low after its register and also takes part in the
  // accept, so that a flit refused by the forced-low ready is never pushed nor
  // framed. Storage is written on the registered ready alone, because a slot
  // written without its push is still free.
  //
  // core_rst_n must not gate the ready. The framing outlives a core reset, and
  // a pin edge between the socket's sample and this clock edge would leave it
  // one flit off the socket. A core reset lowers rx_ready_q through host_stop
  // instead, by the fourth host_clock edge.
  logic rx_ready_q;
  logic rx_take;
  logic rx_accept;

  assign host_rx_ready = rx_ready_q && host_rst_n;
  assign rx_take = host_rx_valid && rx_ready_q;
  assign rx_accept = host_rx_valid && host_rx_ready;

  // RECEIVE FRAMING
  // The framing state survives a core reset, because the socket goes on with
  // the message it was sending. A message cut by a stop is dropped whole: its
  // first flits are cleared with the queues and the rest are not written.
  logic [2:0] data_left;
  logic [2:0] data_left_next;
  logic       message_response;
  logic       message_response_next;
  logic       message_keep;
  logic       rx_header_flit;
  logic       rx_data_flit;
  logic       rx_response;
  logic       header_write;
  logic       data_write;
  logic [1:0] data_lane;
  logic       last_data;

  assign rx_header_flit = rx_accept && (data_left == 3'd0);
  assign rx_data_flit = rx_accept && (data_left != 3'd0);
  assign rx_response = (host_rx_flit[4:0] == H_SNP_RSP);
  assign header_write = rx_take && (data_left == 3'd0) && !host_stop;
  assign data_write = rx_take && (data_left != 3'd0) && message_keep && !host_stop;
  assign data_lane = 2'(3'd4 - data_left);
  assign last_data = (data_left == 3'd1);

  always_comb begin
    data_left_next = data_left;
    message_response_next = message_response;
    if (rx_header_flit) begin
      data_left_next = host_rx_flit[HAS_DATA_BIT] ? 3'd4 : 3'd0;
      message_response_next = rx_response;
    end else if (rx_data_flit) begin
      data_left_next = data_left - 3'd1;
    end
  end

  always_ff @(posedge host_clock) begin
    if (!host_reset_n) begin
      data_left <= 3'd0;
      message_response <= 1'b0;
      message_keep <= 1'b0;
    end else begin
      data_left <= data_left_next;
      message_response <= message_response_next;
      if (rx_header_flit) begin
        message_keep <= 1'b1;
      end
      if (host_stop) begin
        message_keep <= 1'b0;
      end
    end
  end

  // RECEIVE QUEUES
  // Requests are written without a room check: the sockets keep at most
  // HOST_OUTSTANDING requests and two H_WB without a reply, so the request
  // queues never overflow and a request never holds up a response.
  logic                      request_header_write;
  logic                      response_header_write;
  logic                      request_header_push;
  logic                      response_header_push;
  logic                      request_line_write;
  logic                      response_line_write;
  logic                      request_line_push;
  logic                      response_line_push;
  logic [5:0]                request_header_used;
  logic [1:0]                request_line_used;
  logic [2:0]                response_header_used;
  logic [0:0]                response_line_used;
  logic                      request_header_valid;
  logic [REQUEST_BITS-1:0]   request_stored;
  header_t                   request_header;
  logic                      request_line_valid;
  logic [LINE_DATA_BITS-1:0] request_line;
  logic                      response_header_valid;
  logic [RESPONSE_BITS-1:0]  response_stored;
  header_t                   response_header;
  logic                      response_line_valid;
  logic [LINE_DATA_BITS-1:0] response_line;
  logic                      request_pop;
  logic                      response_pop;

  assign request_header_write = header_write && !rx_response;
  assign response_header_write = header_write && rx_response;
  assign request_header_push = request_header_write && rx_accept;
  assign response_header_push = response_header_write && rx_accept;
  assign request_line_write = data_write && !message_response;
  assign response_line_write = data_write && message_response;
  assign request_line_push = request_line_write && rx_accept && last_data;
  assign response_line_push = response_line_write && rx_accept && last_data;

  kdir_async_fifo #(
    .WIDTH      (REQUEST_BITS),
    .DEPTH      (REQUEST_DEPTH),
    .OUTPUT_REG (1'b1)
  ) u_request_header_fifo (
    .test_enable      (test_enable),
    .write_clk        (host_clock),
    .write_clear      (host_clear),
    .write_enable     (request_header_write),
    .write_lane       (1'b0),
    .write_count      (1'b1),
    .write_data       (request_entry(host_rx_flit)),
    .write_push       (request_header_push),
    .write_used       (request_header_used),
    .write_fits_one   (),
    .write_fits_group (),
    .read_clk         (core_clock),
    .read_clear       (core_clear),
    .read_valid       (request_header_valid),
    .read_ready       (request_pop),
    .read_last        (1'b1),
    .read_data        (request_stored)
  );

  kdir_async_fifo #(
    .WIDTH      (LINE_DATA_BITS),
    .DEPTH      (REQUEST_LINES),
    .LANES      (DATA_FLITS),
    .OUTPUT_REG (1'b0)
  ) u_request_line_fifo (
    .test_enable      (test_enable),
    .write_clk        (host_clock),
    .write_clear      (host_clear),
    .write_enable     (request_line_write),
    .write_lane       (data_lane),
    .write_count      (1'b1),
    .write_data       (host_rx_flit),
    .write_push       (request_line_push),
    .write_used       (request_line_used),
    .write_fits_one   (),
    .write_fits_group (),
    .read_clk         (core_clock),
    .read_clear       (core_clear),
    .read_valid       (request_line_valid),
    .read_ready       (request_pop && request_header.has_data),
    .read_last        (1'b1),
    .read_data        (request_line)
  );

  kdir_async_fifo #(
    .WIDTH      (RESPONSE_BITS),
    .DEPTH      (RESPONSE_DEPTH),
    .OUTPUT_REG (1'b1)
  ) u_response_header_fifo (
    .test_enable      (test_enable),
    .write_clk        (host_clock),
    .write_clear      (host_clear),
    .write_enable     (response_header_write),
    .write_lane       (1'b0),
    .write_count      (1'b1),
    .write_data       (response_entry(host_rx_flit)),
    .write_push       (response_header_push),
    .write_used       (response_header_used),
    .write_fits_one   (),
    .write_fits_group (),
    .read_clk         (core_clock),
    .read_clear       (core_clear),
    .read_valid       (response_header_valid),
    .read_ready       (response_pop),
    .read_last        (1'b1),
    .read_data        (response_stored)
  );

  kdir_async_fifo #(
    .WIDTH      (LINE_DATA_BITS),
    .DEPTH      (RESPONSE_LINES),
    .LANES      (DATA_FLITS),
    .OUTPUT_REG (1'b0)
  ) u_response_line_fifo (
    .test_enable      (test_enable),
    .write_clk        (host_clock),
    .write_clear      (host_clear),
    .write_enable     (response_line_write),
    .write_lane       (data_lane),
    .write_count      (1'b1),
    .write_data       (host_rx_flit),
    .write_push       (response_line_push),
    .write_used       (response_line_used),
    .write_fits_one   (),
    .write_fits_group (),
    .read_clk         (core_clock),
    .read_clear       (core_clear),
    .read_valid       (response_line_valid),
    .read_ready       (response_pop && response_header.has_data),
    .read_last        (1'b1),
    .read_data        (response_line)
  );

  assign request_header = request_header_of(request_stored);
  assign response_header = response_header_of(response_stored);

  // PROTOCOL CHECKS
  header_t rx_header;

  assign rx_header = host_rx_flit;

  always_ff @(posedge host_clock) begin
    if (host_reset_n && request_header_push) begin
      assert (request_header_used < 6'(REQUEST_DEPTH))
        else $error("more than %0d host requests without a reply", REQUEST_DEPTH);
      assert (rx_header.opcode inside {H_RD_SHARED, H_RD_OWN, H_UPGRADE, H_WB, H_EVICT})
        else $error("host opcode %h is not a request", rx_header.opcode);
      assert (rx_header.has_data == (rx_header.opcode == H_WB))
        else $error("host request %h with has_data %b", rx_header.opcode, rx_header.has_data);
    end
    if (host_reset_n && request_line_push) begin
      assert (request_line_used < 2'(REQUEST_LINES))
        else $error("more than %0d H_WB without a reply", REQUEST_LINES);
    end
  end

  // RECEIVE READY
  // The ready is registered, so the flit after the one on the pins can arrive
  // before it falls. There is one response line, so the first data flit of a
  // response is taken only when the line is free. The room is worked out for
  // both cases of a write from the pins, which then only selects.
  logic header_room;
  logic line_free;
  logic rx_ready_next;

  assign header_room = response_header_push ? (response_header_used < 3'(RESPONSE_DEPTH - 1))
                                            : (response_header_used < 3'(RESPONSE_DEPTH));
  assign line_free = !response_line_push && (response_line_used == '0);

  always_comb begin
    case (data_left_next)
      3'd0:    rx_ready_next = header_room;
      3'd4:    rx_ready_next = !message_response_next || line_free;
      default: rx_ready_next = 1'b1;
    endcase
  end

  always_ff @(posedge host_clock) begin
    if (!host_reset_n) begin
      rx_ready_q <= 1'b0;
    end else begin
      rx_ready_q <= rx_ready_next && core_up_at_host && !host_stop;
    end
  end

  // CORE SIDE DELIVERY
  assign host_req_valid = !core_stop
                       && request_header_valid
                       && (!request_header.has_data || request_line_valid);
  assign request_pop = host_req_valid && host_req_ready;
  assign host_req_header = request_header;
  assign host_req_data = request_line;

  assign host_rsp_valid = !core_stop
                       && response_header_valid
                       && (!response_header.has_data || response_line_valid);
  assign response_pop = host_rsp_valid && host_rsp_ready;
  assign host_rsp_header = response_header;
  assign host_rsp_data = response_line;

  // SEND QUEUE
  // A message enters the queue whole: its header and four data flits fill
  // consecutive slots in one push, so the queue is the only storage between
  // the core and the transmit register.
  logic                                send_with_data;
  logic                                send_fire;
  logic [2:0]                          send_count;
  logic                                send_fits_one;
  logic                                send_fits_group;
  logic                                send_valid;
  logic [FLIT_BITS-1:0]                send_head;
  logic                                send_pop;
  logic                                send_last;
  logic                                send_read_clear;
  logic                                send_hold_at_core;
  logic                                send_hold_late;

  // The readies are registered from the queue use after this cycle's write.
  // The other side only frees room, so a registered ready is never too high.
  logic send_ready_q;
  logic send_data_ready_q;

  assign send_with_data = host_send_header[HAS_DATA_BIT];
  assign send_count = send_with_data ? 3'(MESSAGE_FLITS) : 3'd1;
  assign host_send_ready = send_ready_q && !core_stop;
  assign host_send_data_ready = send_data_ready_q && !core_stop;
  assign send_fire = host_send_valid && (send_with_data ? host_send_data_ready : host_send_ready);

  always_ff @(posedge core_clock) begin
    send_hold_late <= send_hold_at_core;
    if (core_stop || send_hold_at_core || send_hold_late) begin
      send_ready_q <= 1'b0;
      send_data_ready_q <= 1'b0;
    end else begin
      send_ready_q <= send_fits_one;
      send_data_ready_q <= send_fits_group;
    end
  end

  kdir_async_fifo #(
    .WIDTH      (FLIT_BITS),
    .DEPTH      (SEND_DEPTH),
    .GROUP      (MESSAGE_FLITS),
    .OUTPUT_REG (1'b0)
  ) u_send_fifo (
    .test_enable      (test_enable),
    .write_clk        (core_clock),
    .write_clear      (core_clear),
    .write_enable     (send_fire),
    .write_lane       (1'b0),
    .write_count      (send_count),
    .write_data       ({host_send_data, FLIT_BITS'(host_send_header[HEADER_BITS-1:0])}),
    .write_push       (send_fire),
    .write_used       (),
    .write_fits_one   (send_fits_one),
    .write_fits_group (send_fits_group),
    .read_clk         (host_clock),
    .read_clear       (send_read_clear),
    .read_valid       (send_valid),
    .read_ready       (send_pop),
    .read_last        (send_last),
    .read_data        (send_head)
  );

  // TRANSMIT SERIALIZER
  // A message is started only when it is whole in the queue, and its flits are
  // read from the queue in place. A message that has started is finished even
  // through a core reset, while the socket may hold host_tx_ready low for any
  // time. The read side of the queue is then cleared at the end of the
  // message rather than at the host-side clear, and send_hold keeps the core
  // from writing until that clear has been seen.
  logic                 tx_valid_q;
  logic [FLIT_BITS-1:0] tx_flit_q;
  logic [2:0]           beat;
  logic                 advance;
  logic                 send_start;
  logic                 data_beat;
  logic                 clear_pending;
  logic                 send_hold_q;

  assign advance = !tx_valid_q || host_tx_ready;
  assign send_start = advance
                   && (beat == 3'd0)
                   && !host_stop
                   && !clear_pending
                   && send_valid;
  assign data_beat = advance && (beat != 3'd0);
  assign send_pop = send_start || data_beat;
  assign send_last = send_start ? !send_head[HAS_DATA_BIT] : (beat == 3'(DATA_FLITS));
  assign send_read_clear = (host_clear || clear_pending) && (beat == 3'd0);

  always_ff @(posedge host_clock) begin
    if (!host_reset_n) begin
      tx_valid_q <= 1'b0;
      beat <= 3'd0;
      clear_pending <= 1'b0;
      send_hold_q <= 1'b0;
    end else begin
      if (advance) begin
        tx_valid_q <= send_pop;
        if (send_start) begin
          beat <= send_head[HAS_DATA_BIT] ? 3'd1 : 3'd0;
        end else if (data_beat) begin
          beat <= (beat == 3'(DATA_FLITS)) ? 3'd0 : beat + 3'd1;
        end
      end
      clear_pending <= (host_clear || clear_pending) && (beat != 3'd0);
      send_hold_q <= (host_stop || clear_pending) && (beat != 3'd0);
    end
  end

  kdir_gated_reg #(
    .WIDTH (FLIT_BITS)
  ) u_tx_flit (
    .clk         (host_clock),
    .test_enable (test_enable),
    .enable      (send_pop),
    .d           (send_head),
    .q           (tx_flit_q)
  );

  kdir_sync u_send_hold_sync (
    .clk   (core_clock),
    .rst_n (1'b1),
    .d     (send_hold_q),
    .q     (send_hold_at_core)
  );

  assign host_tx_valid = tx_valid_q;
  assign host_tx_flit = tx_flit_q;

endmodule
