// Host link adapter between the socket link layer and the core.
module kdir_host_link
  import kdir_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                      host_clock,
  input  logic                      core_clock,
  input  logic                      test_enable,
  input  logic                      host_rst_n,              // pin
  input  logic                      core_rst_n,              // pin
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

  // Host headers use bits 77:0 only (the spare field is zero on this link),
  // so the queues keep those bits.
  localparam int HEADER_BITS = 78;
  localparam int HAS_DATA_BIT = 77;
  localparam int LINE_DATA_BITS = DATA_FLITS * FLIT_BITS;
  localparam int REQUEST_DEPTH = 32;       // HOST_OUTSTANDING
  localparam int REQUEST_LINES = 4;        // H_WB outstanding
  localparam int RESPONSE_DEPTH = 4;
  localparam int RESPONSE_LINES = 2;
  localparam int SEND_DEPTH = 8;
  localparam int SEND_LINES = 2;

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
  // The reset pins force the ready low after its register and also take part
  // in the accept, so that a flit refused by the forced-low ready is never
  // taken inside.
  logic                 rx_ready_q;
  logic                 rx_accept;
  logic                 rx_valid_q;
  logic [FLIT_BITS-1:0] rx_flit_q;

  assign host_rx_ready = rx_ready_q && host_rst_n && core_rst_n;
  assign rx_accept = host_rx_valid && host_rx_ready;

  always_ff @(posedge host_clock) begin
    if (!host_reset_n) begin
      rx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_accept;
    end
  end

  kdir_gated_reg #(
    .WIDTH (FLIT_BITS)
  ) u_rx_flit (
    .clk         (host_clock),
    .test_enable (test_enable),
    .enable      (rx_accept),
    .d           (host_rx_flit),
    .q           (rx_flit_q)
  );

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
  logic       data_write;
  logic [1:0] data_lane;
  logic       last_data;

  assign rx_header_flit = rx_valid_q && (data_left == 3'd0);
  assign rx_data_flit = rx_valid_q && (data_left != 3'd0);
  assign rx_response = (rx_flit_q[4:0] == H_SNP_RSP);
  assign data_write = rx_data_flit && message_keep && !host_stop;
  assign data_lane = 2'(3'd4 - data_left);
  assign last_data = (data_left == 3'd1);

  always_comb begin
    data_left_next = data_left;
    message_response_next = message_response;
    if (rx_header_flit) begin
      data_left_next = rx_flit_q[HAS_DATA_BIT] ? 3'd4 : 3'd0;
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
  // HOST_OUTSTANDING requests and four H_WB without a reply, so the request
  // queues never overflow and a request never holds up a response.
  logic                      request_header_write;
  logic                      response_header_write;
  logic                      request_line_write;
  logic                      response_line_write;
  logic                      response_line_push;
  logic [5:0]                request_header_used;
  logic [2:0]                request_line_used;
  logic [2:0]                response_header_used;
  logic [1:0]                response_line_used;
  logic                      request_header_valid;
  logic [HEADER_BITS-1:0]    request_header;
  logic                      request_line_valid;
  logic [LINE_DATA_BITS-1:0] request_line;
  logic                      response_header_valid;
  logic [HEADER_BITS-1:0]    response_header;
  logic                      response_line_valid;
  logic [LINE_DATA_BITS-1:0] response_line;
  logic                      request_pop;
  logic                      response_pop;

  assign request_header_write = rx_header_flit && !rx_response && !host_stop;
  assign response_header_write = rx_header_flit && rx_response && !host_stop;
  assign request_line_write = data_write && !message_response;
  assign response_line_write = data_write && message_response;
  assign response_line_push = response_line_write && last_data;

  kdir_async_fifo #(
    .WIDTH      (HEADER_BITS),
    .DEPTH      (REQUEST_DEPTH),
    .OUTPUT_REG (1'b1)
  ) u_request_header_fifo (
    .test_enable  (test_enable),
    .write_clk    (host_clock),
    .write_clear  (host_clear),
    .write_enable (request_header_write),
    .write_lane   (1'b0),
    .write_data   (rx_flit_q[HEADER_BITS-1:0]),
    .write_push   (request_header_write),
    .write_used   (request_header_used),
    .read_clk     (core_clock),
    .read_clear   (core_clear),
    .read_valid   (request_header_valid),
    .read_ready   (request_pop),
    .read_data    (request_header)
  );

  kdir_async_fifo #(
    .WIDTH      (LINE_DATA_BITS),
    .DEPTH      (REQUEST_LINES),
    .LANES      (DATA_FLITS),
    .OUTPUT_REG (1'b0)
  ) u_request_line_fifo (
    .test_enable  (test_enable),
    .write_clk    (host_clock),
    .write_clear  (host_clear),
    .write_enable (request_line_write),
    .write_lane   (data_lane),
    .write_data   (rx_flit_q),
    .write_push   (request_line_write && last_data),
    .write_used   (request_line_used),
    .read_clk     (core_clock),
    .read_clear   (core_clear),
    .read_valid   (request_line_valid),
    .read_ready   (request_pop && request_header[HAS_DATA_BIT]),
    .read_data    (request_line)
  );

  kdir_async_fifo #(
    .WIDTH      (HEADER_BITS),
    .DEPTH      (RESPONSE_DEPTH),
    .OUTPUT_REG (1'b1)
  ) u_response_header_fifo (
    .test_enable  (test_enable),
    .write_clk    (host_clock),
    .write_clear  (host_clear),
    .write_enable (response_header_write),
    .write_lane   (1'b0),
    .write_data   (rx_flit_q[HEADER_BITS-1:0]),
    .write_push   (response_header_write),
    .write_used   (response_header_used),
    .read_clk     (core_clock),
    .read_clear   (core_clear),
    .read_valid   (response_header_valid),
    .read_ready   (response_pop),
    .read_data    (response_header)
  );

  kdir_async_fifo #(
    .WIDTH      (LINE_DATA_BITS),
    .DEPTH      (RESPONSE_LINES),
    .LANES      (DATA_FLITS),
    .OUTPUT_REG (1'b0)
  ) u_response_line_fifo (
    .test_enable  (test_enable),
    .write_clk    (host_clock),
    .write_clear  (host_clear),
    .write_enable (response_line_write),
    .write_lane   (data_lane),
    .write_data   (rx_flit_q),
    .write_push   (response_line_push),
    .write_used   (response_line_used),
    .read_clk     (core_clock),
    .read_clear   (core_clear),
    .read_valid   (response_line_valid),
    .read_ready   (response_pop && response_header[HAS_DATA_BIT]),
    .read_data    (response_line)
  );

  // QUEUE BOUNDS
  always_ff @(posedge host_clock) begin
    if (host_reset_n && request_header_write) begin
      assert (request_header_used < 6'(REQUEST_DEPTH))
        else $error("more than %0d host requests without a reply", REQUEST_DEPTH);
    end
    if (host_reset_n && request_line_write && last_data) begin
      assert (request_line_used < 3'(REQUEST_LINES))
        else $error("more than %0d H_WB without a reply", REQUEST_LINES);
    end
  end

  // RECEIVE READY
  // The ready is registered, so two flits can arrive before it falls: the one
  // in rx_flit_q and the one on the pins. At a message boundary both may be
  // response headers, and one of them may bring a line.
  logic [2:0] response_headers_after;
  logic [1:0] response_lines_after;
  logic       header_room_one;
  logic       header_room_two;
  logic       line_room;
  logic       rx_ready_next;

  assign response_headers_after = response_header_used + 3'(response_header_write);
  assign response_lines_after = response_line_used
                              + 2'(response_line_push)
                              + 2'(message_response_next && (data_left_next != 3'd0));
  assign header_room_one = (response_headers_after < 3'(RESPONSE_DEPTH));
  assign header_room_two = (response_headers_after < 3'(RESPONSE_DEPTH - 1));
  assign line_room = (response_lines_after < 2'(RESPONSE_LINES));

  always_comb begin
    if (data_left_next > 3'd1) begin
      rx_ready_next = 1'b1;
    end else if (data_left_next == 3'd1) begin
      rx_ready_next = header_room_one && line_room;
    end else begin
      rx_ready_next = header_room_two && line_room;
    end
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
                       && (!request_header[HAS_DATA_BIT] || request_line_valid);
  assign request_pop = host_req_valid && host_req_ready;
  assign host_req_header = FLIT_BITS'(request_header);
  assign host_req_data = request_line;

  assign host_rsp_valid = !core_stop
                       && response_header_valid
                       && (!response_header[HAS_DATA_BIT] || response_line_valid);
  assign response_pop = host_rsp_valid && host_rsp_ready;
  assign host_rsp_header = FLIT_BITS'(response_header);
  assign host_rsp_data = response_line;

  // SEND QUEUES
  logic                      send_fire;
  logic                      send_with_data;
  logic [3:0]                send_header_used;
  logic [1:0]                send_line_used;
  logic                      send_header_valid;
  logic [HEADER_BITS-1:0]    send_header;
  logic                      send_line_valid;
  logic [LINE_DATA_BITS-1:0] send_line;
  logic                      send_start;

  // The readies are registered from the queue use after this cycle's write.
  // The other side only frees room, so a registered ready is never too high.
  logic send_ready_q;
  logic send_data_ready_q;

  assign send_with_data = host_send_header[HAS_DATA_BIT];
  assign host_send_ready = send_ready_q && !core_stop;
  assign host_send_data_ready = send_data_ready_q && !core_stop;
  assign send_fire = host_send_valid && (send_with_data ? host_send_data_ready : host_send_ready);

  always_ff @(posedge core_clock) begin
    if (core_stop) begin
      send_ready_q <= 1'b0;
      send_data_ready_q <= 1'b0;
    end else begin
      send_ready_q <= (send_header_used + 4'(send_fire)) < 4'(SEND_DEPTH);
      send_data_ready_q <= ((send_header_used + 4'(send_fire)) < 4'(SEND_DEPTH))
                        && ((send_line_used + 2'(send_fire && send_with_data)) < 2'(SEND_LINES));
    end
  end

  kdir_async_fifo #(
    .WIDTH      (HEADER_BITS),
    .DEPTH      (SEND_DEPTH),
    .OUTPUT_REG (1'b1)
  ) u_send_header_fifo (
    .test_enable  (test_enable),
    .write_clk    (core_clock),
    .write_clear  (core_clear),
    .write_enable (send_fire),
    .write_lane   (1'b0),
    .write_data   (host_send_header[HEADER_BITS-1:0]),
    .write_push   (send_fire),
    .write_used   (send_header_used),
    .read_clk     (host_clock),
    .read_clear   (host_clear),
    .read_valid   (send_header_valid),
    .read_ready   (send_start),
    .read_data    (send_header)
  );

  kdir_async_fifo #(
    .WIDTH      (LINE_DATA_BITS),
    .DEPTH      (SEND_LINES),
    .OUTPUT_REG (1'b0)
  ) u_send_line_fifo (
    .test_enable  (test_enable),
    .write_clk    (core_clock),
    .write_clear  (core_clear),
    .write_enable (send_fire && send_with_data),
    .write_lane   (1'b0),
    .write_data   (host_send_data),
    .write_push   (send_fire && send_with_data),
    .write_used   (send_line_used),
    .read_clk     (host_clock),
    .read_clear   (host_clear),
    .read_valid   (send_line_valid),
    .read_ready   (send_start && send_header[HAS_DATA_BIT]),
    .read_data    (send_line)
  );

  // TRANSMIT SERIALIZER
  // A message is started only when its line is in the queue, and the line is
  // copied into a hold register at the start. A message that has started is
  // then finished even through a core reset, which clears the queues while the
  // socket may still hold host_tx_ready low.
  logic                      tx_valid_q;
  logic [FLIT_BITS-1:0]      tx_flit_q;
  logic [FLIT_BITS-1:0]      tx_flit_next;
  logic [2:0]                beat;
  logic                      advance;
  logic                      data_beat;
  logic [LINE_DATA_BITS-1:0] hold_line;
  logic [1:0]                hold_flit;

  assign advance = !tx_valid_q || host_tx_ready;
  assign send_start = advance
                   && (beat == 3'd0)
                   && !host_stop
                   && send_header_valid
                   && (!send_header[HAS_DATA_BIT] || send_line_valid);
  assign data_beat = advance && (beat != 3'd0);
  assign hold_flit = 2'(beat - 3'd1);
  assign tx_flit_next = send_start ? FLIT_BITS'(send_header)
                                   : hold_line[hold_flit*FLIT_BITS +: FLIT_BITS];

  always_ff @(posedge host_clock) begin
    if (!host_reset_n) begin
      tx_valid_q <= 1'b0;
      beat <= 3'd0;
    end else if (advance) begin
      tx_valid_q <= send_start || data_beat;
      if (send_start) begin
        beat <= send_header[HAS_DATA_BIT] ? 3'd1 : 3'd0;
      end else if (data_beat) begin
        beat <= (beat == 3'd4) ? 3'd0 : beat + 3'd1;
      end
    end
  end

  kdir_gated_reg #(
    .WIDTH (LINE_DATA_BITS)
  ) u_hold_line (
    .clk         (host_clock),
    .test_enable (test_enable),
    .enable      (send_start && send_header[HAS_DATA_BIT]),
    .d           (send_line),
    .q           (hold_line)
  );

  kdir_gated_reg #(
    .WIDTH (FLIT_BITS)
  ) u_tx_flit (
    .clk         (host_clock),
    .test_enable (test_enable),
    .enable      (send_start || data_beat),
    .d           (tx_flit_next),
    .q           (tx_flit_q)
  );

  assign host_tx_valid = tx_valid_q;
  assign host_tx_flit = tx_flit_q;

endmodule
