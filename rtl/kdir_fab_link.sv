// Fabric link adapter with three credited virtual channels.
module kdir_fab_link
  import kdir_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                           fab_clock,
  input  logic                           core_clock,
  input  logic                           test_enable,
  input  logic                           fab_rst_n,               // pin
  input  logic                           fab_reset_n,             // fab_clock
  input  logic                           core_reset_at_fab_n,     // fab_clock
  input  logic                           core_reset_n,            // core_clock
  input  logic                           fab_reset_at_core_n,     // core_clock

  // FABRIC PORT
  input  logic                           fab_rx_valid,
  input  logic [1:0]                     fab_rx_vc,
  input  logic [FLIT_BITS-1:0]           fab_rx_flit,
  output logic [2:0]                     fab_rx_credit,
  output logic                           fab_tx_valid,
  output logic [1:0]                     fab_tx_vc,
  output logic [FLIT_BITS-1:0]           fab_tx_flit,
  input  logic [2:0]                     fab_tx_credit,

  // CORE STATUS
  input  logic                           core_ready,
  output logic                           fab_link_up,
  output logic                           fab_link_reset,

  // RECEIVED MESSAGES
  output logic                           fab_req_valid,
  input  logic                           fab_req_ready,
  output logic [FLIT_BITS-1:0]           fab_req_header,
  output logic                           fab_fwd_valid,
  input  logic                           fab_fwd_ready,
  output logic [FLIT_BITS-1:0]           fab_fwd_header,
  output logic                           fab_rsp_valid,
  input  logic                           fab_rsp_ready,
  output logic [FLIT_BITS-1:0]           fab_rsp_header,
  output logic [DATA_FLITS*FLIT_BITS-1:0] fab_rsp_data,

  // CONFIGURATION WRITES
  output logic                           cfg_valid,
  input  logic                           cfg_ready,
  output logic [REG_ADDR_BITS-1:0]       cfg_addr,
  output logic [REG_DATA_BITS-1:0]       cfg_wdata,
  output logic [NODE_BITS-1:0]           cfg_src,
  output logic [7:0]                     cfg_txn,

  // MESSAGES FROM THE CORE
  input  logic                           fab_send_valid,
  input  logic [1:0]                     fab_send_vc,
  output logic [2:0]                     fab_send_ready,
  output logic [2:0]                     fab_send_data_ready,
  input  logic [FLIT_BITS-1:0]           fab_send_header,
  input  logic [DATA_FLITS*FLIT_BITS-1:0] fab_send_data
);

  // Request and forward messages never carry data, so their queues keep only
  // the fields that these messages use. The response queue keeps whole flits.
  localparam int LINE_DATA_BITS = DATA_FLITS * FLIT_BITS;
  localparam int HAS_DATA_BIT = 77;
  localparam int VALUE_LSB = 96;
  localparam int SHORT_BITS = 65;
  localparam int HELD_BITS = 70;
  localparam int REQUEST_DEPTH = 8;          // receive slots per VC
  localparam int FORWARD_DEPTH = 16;
  localparam int RESPONSE_DEPTH = 8;
  localparam int SEND_DEPTH = 8;             // flit slots
  localparam int MESSAGE_FLITS = DATA_FLITS + 1;
  localparam int VC_BIT = 78;                // VC of a queued message, in its spare bits
  localparam int VCS = 3;
  localparam logic [4:0] RX_DEPTH [VCS] = '{5'(REQUEST_DEPTH), 5'(FORWARD_DEPTH), 5'(RESPONSE_DEPTH)};

  // HEADER FORMS
  // Requests and forwards keep opcode[1:0], src, txn, line, ptr, last and
  // state; the VC gives the rest of the opcode. A response with data keeps
  // every field but dst, has_data and the spare bits while its data flits are
  // collected. Received headers are delivered with dst = 0.
  function automatic logic [SHORT_BITS-1:0] short_entry(input header_t header);
    return {header.state, header.last, header.ptr, header.line, header.txn, header.src, header.opcode[1:0]};
  endfunction

  function automatic header_t short_header_of(input logic [SHORT_BITS-1:0] entry, input logic [4:0] opcode_base);
    header_t header;
    header = '0;
    {header.state, header.last, header.ptr, header.line, header.txn, header.src, header.opcode[1:0]} = entry;
    header.opcode[4:2] = opcode_base[4:2];
    return header;
  endfunction

  function automatic logic [HELD_BITS-1:0] held_entry(input header_t header);
    return {header.status, header.state, header.last, header.ptr, header.line, header.txn, header.src, header.opcode};
  endfunction

  function automatic header_t held_header_of(input logic [HELD_BITS-1:0] entry, input logic has_data);
    header_t header;
    header = '0;
    {header.status, header.state, header.last, header.ptr, header.line, header.txn, header.src, header.opcode} = entry;
    header.has_data = has_data;
    return header;
  endfunction

  // FABRIC SIDE RESET
  logic fab_stop;
  logic fab_clear;
  logic core_up;
  logic core_up_at_fab;

  kdir_link_reset u_fab_link_reset (
    .clk          (fab_clock),
    .rst_n        (fab_reset_n),
    .remote_rst_n (core_reset_at_fab_n),
    .stop         (fab_stop),
    .clear        (fab_clear)
  );

  kdir_sync u_core_up_sync (
    .clk   (fab_clock),
    .rst_n (1'b1),
    .d     (core_up),
    .q     (core_up_at_fab)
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
    .remote_rst_n (fab_reset_at_core_n),
    .stop         (core_stop),
    .clear        (core_clear)
  );

  always_ff @(posedge core_clock) begin
    link_up_q <= !core_stop;
    link_reset_q <= link_up_q && !fab_reset_at_core_n;
    core_up_q <= core_ready && !core_stop;
  end

  assign core_up = core_up_q;
  assign fab_link_up = link_up_q;
  assign fab_link_reset = link_reset_q;

  // RECEIVE FRAMING
  // Flits are written into the queues straight from the port. Only a response
  // header can announce data flits. The framing state survives a core reset,
  // because the neighbour goes on with its message; a message cut by a stop is
  // dropped whole and its flits still count as received, so their credits
  // come back.
  logic [2:0] data_left;
  logic       message_keep;
  logic       rx_header_flit;
  logic       rx_data_flit;
  logic [2:0] rx_write;

  assign rx_header_flit = fab_rx_valid && (data_left == 3'd0);
  assign rx_data_flit = fab_rx_valid && (data_left != 3'd0);

  always_ff @(posedge fab_clock) begin
    if (!fab_reset_n) begin
      data_left <= 3'd0;
      message_keep <= 1'b0;
    end else begin
      if (rx_header_flit) begin
        data_left <= (fab_rx_vc == VC_RSP && fab_rx_flit[HAS_DATA_BIT]) ? 3'd4 : 3'd0;
        message_keep <= 1'b1;
      end else if (rx_data_flit) begin
        data_left <= data_left - 3'd1;
      end
      if (fab_stop) begin
        message_keep <= 1'b0;
      end
    end
  end

  assign rx_write[0] = rx_header_flit && (fab_rx_vc == VC_REQ) && !fab_stop;
  assign rx_write[1] = rx_header_flit && (fab_rx_vc == VC_FWD) && !fab_stop;
  assign rx_write[2] = !fab_stop
                    && ((rx_header_flit && (fab_rx_vc == VC_RSP)) || (rx_data_flit && message_keep));

  // RECEIVE QUEUES
  logic [VCS-1:0]        rx_fifo_valid;
  logic [VCS-1:0]        rx_fifo_ready;
  logic [4:0]            rx_used [VCS];
  logic [SHORT_BITS-1:0] request_entry;
  logic [SHORT_BITS-1:0] forward_entry;
  logic [FLIT_BITS-1:0]  response_flit;
  logic [3:0]            request_used;
  logic [3:0]            response_used;

  kdir_async_fifo #(
    .WIDTH      (SHORT_BITS),
    .DEPTH      (REQUEST_DEPTH),
    .OUTPUT_REG (1'b1)
  ) u_request_fifo (
    .test_enable      (test_enable),
    .write_clk        (fab_clock),
    .write_clear      (fab_clear),
    .write_enable     (rx_write[0]),
    .write_lane       (1'b0),
    .write_count      (1'b1),
    .write_data       (short_entry(fab_rx_flit)),
    .write_push       (rx_write[0]),
    .write_used       (request_used),
    .write_fits_one   (),
    .write_fits_group (),
    .read_clk         (core_clock),
    .read_clear       (core_clear),
    .read_valid       (rx_fifo_valid[0]),
    .read_ready       (rx_fifo_ready[0]),
    .read_last        (1'b1),
    .read_data        (request_entry)
  );

  kdir_async_fifo #(
    .WIDTH      (SHORT_BITS),
    .DEPTH      (FORWARD_DEPTH),
    .OUTPUT_REG (1'b1)
  ) u_forward_fifo (
    .test_enable      (test_enable),
    .write_clk        (fab_clock),
    .write_clear      (fab_clear),
    .write_enable     (rx_write[1]),
    .write_lane       (1'b0),
    .write_count      (1'b1),
    .write_data       (short_entry(fab_rx_flit)),
    .write_push       (rx_write[1]),
    .write_used       (rx_used[1]),
    .write_fits_one   (),
    .write_fits_group (),
    .read_clk         (core_clock),
    .read_clear       (core_clear),
    .read_valid       (rx_fifo_valid[1]),
    .read_ready       (rx_fifo_ready[1]),
    .read_last        (1'b1),
    .read_data        (forward_entry)
  );

  kdir_async_fifo #(
    .WIDTH      (FLIT_BITS),
    .DEPTH      (RESPONSE_DEPTH),
    .OUTPUT_REG (1'b1)
  ) u_response_fifo (
    .test_enable      (test_enable),
    .write_clk        (fab_clock),
    .write_clear      (fab_clear),
    .write_enable     (rx_write[2]),
    .write_lane       (1'b0),
    .write_count      (1'b1),
    .write_data       (fab_rx_flit),
    .write_push       (rx_write[2]),
    .write_used       (response_used),
    .write_fits_one   (),
    .write_fits_group (),
    .read_clk         (core_clock),
    .read_clear       (core_clear),
    .read_valid       (rx_fifo_valid[2]),
    .read_ready       (rx_fifo_ready[2]),
    .read_last        (1'b1),
    .read_data        (response_flit)
  );

  assign rx_used[0] = 5'(request_used);
  assign rx_used[2] = 5'(response_used);

  // CREDIT RETURN
  // in_use counts the slots that the neighbour has no credit for. A slot is
  // free once it is neither in use by a queued flit nor already returned, so
  // flits that were dropped or cleared return their credits too. A fabric
  // reset starts from the full depth, which is returned once the core is up.
  // The credit that fab_rst_n forces low is not counted as sent.
  //
  // core_rst_n must not gate the credit. in_use outlives a core reset, and a
  // pin edge between the neighbour's sample and this clock edge would leave
  // the two counts one credit apart until the next fabric reset. A core reset
  // stops credit_q through fab_stop instead, by the fourth fab_clock edge.
  logic [2:0] credit_q;
  logic [2:0] credit_sent;
  logic [4:0] in_use [VCS];

  assign credit_sent = credit_q & {3{fab_rst_n}};
  assign fab_rx_credit = credit_sent;

  for (genvar vc = 0; vc < VCS; vc++) begin : g_credit
    logic       flit_received;
    logic [4:0] free_slots;

    assign flit_received = fab_rx_valid && (fab_rx_vc == 2'(vc));
    assign free_slots = in_use[vc] - rx_used[vc] - 5'(credit_sent[vc]);

    always_ff @(posedge fab_clock) begin
      if (!fab_reset_n) begin
        in_use[vc] <= RX_DEPTH[vc];
        credit_q[vc] <= 1'b0;
      end else begin
        in_use[vc] <= in_use[vc] + 5'(flit_received) - 5'(credit_sent[vc]);
        credit_q[vc] <= !fab_stop && core_up_at_fab && (free_slots != 5'd0);
      end
    end
  end

  // CORE SIDE DELIVERY
  assign fab_req_valid = !core_stop && rx_fifo_valid[0];
  assign rx_fifo_ready[0] = fab_req_valid && fab_req_ready;
  assign fab_req_header = short_header_of(request_entry, F_RD_SHARED);

  assign fab_fwd_valid = !core_stop && rx_fifo_valid[1];
  assign rx_fifo_ready[1] = fab_fwd_valid && fab_fwd_ready;
  assign fab_fwd_header = short_header_of(forward_entry, F_INSERT);

  // RESPONSE ASSEMBLY
  // A response without data is delivered straight from the queue output. For
  // a response with data the header and the first three data flits are held,
  // and the message is delivered with the fourth flit at the queue output.
  logic                      collecting;
  logic [1:0]                data_count;
  logic [HELD_BITS-1:0]      held_header;
  logic [3*FLIT_BITS-1:0]    held_data;
  header_t                   response_header;
  header_t                   message_header;
  logic                      message_valid;
  logic                      message_config;
  logic                      message_accept;
  logic                      take_header;
  logic                      take_data;

  assign response_header = response_flit;
  assign take_header = !core_stop && rx_fifo_valid[2] && !collecting && response_header.has_data;
  assign take_data = !core_stop && rx_fifo_valid[2] && collecting && (data_count != 2'd3);

  always_ff @(posedge core_clock) begin
    if (core_stop) begin
      collecting <= 1'b0;
      data_count <= 2'd0;
    end else if (take_header) begin
      collecting <= 1'b1;
      data_count <= 2'd0;
    end else if (take_data) begin
      data_count <= data_count + 2'd1;
    end else if (message_accept) begin
      collecting <= 1'b0;
    end
  end

  kdir_gated_reg #(
    .WIDTH (HELD_BITS)
  ) u_held_header (
    .clk         (core_clock),
    .test_enable (test_enable),
    .enable      (take_header),
    .d           (held_entry(response_header)),
    .q           (held_header)
  );

  for (genvar flit = 0; flit < 3; flit++) begin : g_held_data
    kdir_gated_reg #(
      .WIDTH (FLIT_BITS)
    ) u_flit (
      .clk         (core_clock),
      .test_enable (test_enable),
      .enable      (take_data && (data_count == 2'(flit))),
      .d           (response_flit),
      .q           (held_data[flit*FLIT_BITS +: FLIT_BITS])
    );
  end

  assign message_header = collecting ? held_header_of(held_header, 1'b1)
                                     : held_header_of(held_entry(response_header), response_header.has_data);
  assign message_valid = !core_stop
                      && rx_fifo_valid[2]
                      && (collecting ? (data_count == 2'd3) : !response_header.has_data);
  assign message_config = (message_header.opcode == F_CFG_WR);
  assign message_accept = (fab_rsp_valid && fab_rsp_ready) || (cfg_valid && cfg_ready);
  assign rx_fifo_ready[2] = take_header || take_data || message_accept;

  assign fab_rsp_valid = message_valid && !message_config;
  assign fab_rsp_header = message_header;
  assign fab_rsp_data = {response_flit, held_data};

  // Configuration writes never carry data, so they come from the queue output.
  assign cfg_valid = message_valid && message_config;
  assign cfg_addr = response_header.line[REG_ADDR_BITS-1:0];
  assign cfg_wdata = response_flit[FLIT_BITS-1:VALUE_LSB];
  assign cfg_src = response_header.src;
  assign cfg_txn = response_header.txn;

  // TRANSMIT CREDITS
  // The credit counters live on the fabric side, where a core reset cannot
  // touch them. received and sent count pulses and flits and cross to the
  // core as Gray codes. The core reserves the credits of a whole message
  // when it takes it, so the queue below only holds messages that can go,
  // and a message without credit never blocks another VC.
  logic [2:0] credit_in_q;
  logic [4:0] received_binary [VCS];
  logic [4:0] received_gray [VCS];
  logic [4:0] sent_binary [VCS];
  logic [4:0] sent_gray [VCS];
  logic [2:0] flit_sent;

  always_ff @(posedge fab_clock) begin
    credit_in_q <= fab_tx_credit;
  end

  for (genvar vc = 0; vc < VCS; vc++) begin : g_transmit_count
    logic [4:0] received_next;
    logic [4:0] sent_next;

    assign received_next = received_binary[vc] + 5'(credit_in_q[vc]);
    assign sent_next = sent_binary[vc] + 5'(flit_sent[vc]);

    always_ff @(posedge fab_clock) begin
      if (!fab_reset_n) begin
        received_binary[vc] <= 5'd0;
        received_gray[vc] <= 5'd0;
        sent_binary[vc] <= 5'd0;
        sent_gray[vc] <= 5'd0;
      end else begin
        received_binary[vc] <= received_next;
        received_gray[vc] <= received_next ^ (received_next >> 1);
        sent_binary[vc] <= sent_next;
        sent_gray[vc] <= sent_next ^ (sent_next >> 1);
      end
    end
  end

  // SEND ADMISSION
  // While the core side is stopped, accepted follows the flits actually sent,
  // so after a core reset alone the credits are exactly those not yet used.
  // The readies are registered from the credit and queue use after this
  // cycle's message; credits and room only grow meanwhile, so they are never
  // too high.
  logic       send_with_data;
  logic       send_fire;
  logic [2:0] send_count;
  logic [4:0] send_flits;
  logic       send_fits_one;
  logic       send_fits_group;

  assign send_with_data = fab_send_header[HAS_DATA_BIT];
  assign send_count = send_with_data ? 3'(MESSAGE_FLITS) : 3'd1;
  assign send_flits = 5'(send_count);

  for (genvar vc = 0; vc < VCS; vc++) begin : g_admission
    logic [4:0] received_sync;
    logic [4:0] received_count;
    logic [4:0] sent_sync;
    logic [4:0] sent_count;
    logic [4:0] accepted;
    logic [4:0] accepted_next;
    logic [4:0] available_next;
    logic       ready_q;
    logic       data_ready_q;

    kdir_sync #(
      .WIDTH (5)
    ) u_received_sync (
      .clk   (core_clock),
      .rst_n (1'b1),
      .d     (received_gray[vc]),
      .q     (received_sync)
    );

    kdir_sync #(
      .WIDTH (5)
    ) u_sent_sync (
      .clk   (core_clock),
      .rst_n (1'b1),
      .d     (sent_gray[vc]),
      .q     (sent_sync)
    );

    assign received_count = received_sync ^ (received_sync >> 1) ^ (received_sync >> 2)
                          ^ (received_sync >> 3) ^ (received_sync >> 4);
    assign sent_count = sent_sync ^ (sent_sync >> 1) ^ (sent_sync >> 2)
                      ^ (sent_sync >> 3) ^ (sent_sync >> 4);

    always_comb begin
      accepted_next = accepted;
      if (core_stop) begin
        accepted_next = sent_count;
      end else if (send_fire && (fab_send_vc == 2'(vc))) begin
        accepted_next = accepted + send_flits;
      end
    end

    assign available_next = received_count - accepted_next;

    always_ff @(posedge core_clock) begin
      accepted <= accepted_next;
      ready_q <= send_fits_one && (available_next != 5'd0);
      data_ready_q <= send_fits_group && (available_next >= 5'(MESSAGE_FLITS));
    end

    assign fab_send_ready[vc] = ready_q && !core_stop;
    assign fab_send_data_ready[vc] = data_ready_q && !core_stop;
  end

  // VC 3 does not exist and is never ready.
  logic [3:0] ready_by_vc;
  logic [3:0] data_ready_by_vc;

  assign ready_by_vc = {1'b0, fab_send_ready};
  assign data_ready_by_vc = {1'b0, fab_send_data_ready};
  assign send_fire = fab_send_valid
                  && (send_with_data ? data_ready_by_vc[fab_send_vc] : ready_by_vc[fab_send_vc]);

  // SEND QUEUE
  // A message enters the queue whole: its header and four data flits fill
  // consecutive slots in one push. The header slot carries the VC in spare
  // bits that are never sent.
  logic [FLIT_BITS-1:0] send_header_slot;
  logic                 send_valid;
  logic [FLIT_BITS-1:0] send_head;
  logic                 send_pop;
  logic                 send_last;

  assign send_header_slot = {fab_send_header[FLIT_BITS-1:VALUE_LSB],
                             16'd0,
                             fab_send_vc,
                             fab_send_header[HAS_DATA_BIT:0]};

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
    .write_data       ({fab_send_data, send_header_slot}),
    .write_push       (send_fire),
    .write_used       (),
    .write_fits_one   (send_fits_one),
    .write_fits_group (send_fits_group),
    .read_clk         (fab_clock),
    .read_clear       (fab_clear),
    .read_valid       (send_valid),
    .read_ready       (send_pop),
    .read_last        (send_last),
    .read_data        (send_head)
  );

  // TRANSMIT SERIALIZER
  // The fabric has no back-pressure, so a message runs its flits on
  // consecutive cycles, read from the queue in place. A message that started
  // before a stop ends within four cycles, before the clear that follows the
  // stop.
  logic                 tx_valid_q;
  logic [1:0]           tx_vc_q;
  logic [FLIT_BITS-1:0] tx_flit_q;
  logic [1:0]           tx_vc_next;
  logic [FLIT_BITS-1:0] tx_flit_next;
  logic [2:0]           beat;
  logic                 send_start;
  logic                 data_beat;
  logic [1:0]           entry_vc;
  logic                 entry_with_data;

  assign entry_vc = send_head[VC_BIT +: 2];
  assign entry_with_data = send_head[HAS_DATA_BIT];

  assign send_start = (beat == 3'd0) && !fab_stop && send_valid;
  assign data_beat = (beat != 3'd0);
  assign send_pop = send_start || data_beat;
  assign send_last = send_start ? !entry_with_data : (beat == 3'(DATA_FLITS));
  assign tx_vc_next = send_start ? entry_vc : tx_vc_q;
  assign tx_flit_next = send_start ? {send_head[FLIT_BITS-1:VALUE_LSB], 18'd0, send_head[HAS_DATA_BIT:0]}
                                   : send_head;
  assign flit_sent = send_pop ? (3'b001 << tx_vc_next) : 3'b000;

  always_ff @(posedge fab_clock) begin
    if (!fab_reset_n) begin
      tx_valid_q <= 1'b0;
      beat <= 3'd0;
    end else begin
      tx_valid_q <= send_pop;
      if (send_start) begin
        beat <= entry_with_data ? 3'd1 : 3'd0;
      end else if (data_beat) begin
        beat <= (beat == 3'(DATA_FLITS)) ? 3'd0 : beat + 3'd1;
      end
    end
  end

  kdir_gated_reg #(
    .WIDTH (FLIT_BITS + 2)
  ) u_tx_flit (
    .clk         (fab_clock),
    .test_enable (test_enable),
    .enable      (send_pop),
    .d           ({tx_vc_next, tx_flit_next}),
    .q           ({tx_vc_q, tx_flit_q})
  );

  assign fab_tx_valid = tx_valid_q;
  assign fab_tx_vc = tx_vc_q;
  assign fab_tx_flit = tx_flit_q;

  // PROTOCOL CHECKS
  header_t rx_header;

  assign rx_header = fab_rx_flit;

  always_ff @(posedge fab_clock) begin
    if (fab_reset_n && send_start) begin
      assert ((received_binary[entry_vc] - sent_binary[entry_vc]) >= (entry_with_data ? 5'd5 : 5'd1))
        else $error("message started on VC %0d without credit for all its flits", entry_vc);
    end
    if (fab_reset_n && fab_clear) begin
      assert (beat == 3'd0)
        else $error("send queue cleared in the middle of a message");
    end
    if (fab_reset_n && fab_rx_valid) begin
      assert (fab_rx_vc != 2'd3 && in_use[fab_rx_vc] < RX_DEPTH[fab_rx_vc])
        else $error("flit received on VC %0d without credit", fab_rx_vc);
    end
    if (fab_reset_n && rx_write[0]) begin
      assert (rx_header.opcode inside {F_RD_SHARED, F_RD_OWN, F_UNLINK})
        else $error("opcode %h on the request VC", rx_header.opcode);
    end
    if (fab_reset_n && rx_write[1]) begin
      assert (rx_header.opcode inside {F_INSERT, F_PURGE, F_NEIGHBOUR, F_RECALL})
        else $error("opcode %h on the forward VC", rx_header.opcode);
    end
  end

endmodule
