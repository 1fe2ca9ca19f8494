// Response intake: fabric responses and snoop responses to their table entries, data into the entry's staging slot.
module kdir_resp_in
  import kdir_pkg::*;
#(
  parameter int TXN_DEPTH = 48
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // ENTRY STATE
  input  logic [TXN_DEPTH-1:0]        entry_valid,
  input  logic [TXN_DEPTH-1:0][1:0]   entry_gen,
  input  logic [TXN_DEPTH-1:0][4:0]   entry_slot,
  input  logic [TXN_DEPTH-1:0]        entry_wait_fab,
  input  logic [TXN_DEPTH-1:0]        entry_wait_snoop,

  // FABRIC RESPONSES
  input  logic                        fab_rsp_valid,
  output logic                        fab_rsp_ready,
  input  logic [FLIT_BITS-1:0]        fab_rsp_header,
  input  logic [511:0]                fab_rsp_data,

  // SNOOP RESPONSES
  input  logic                        host_rsp_valid,
  output logic                        host_rsp_ready,
  input  logic [FLIT_BITS-1:0]        host_rsp_header,
  input  logic [511:0]                host_rsp_data,

  // F_DONE MATCH THROUGH THE PIPELINE
  output logic                        done_valid,
  output logic [LINE_BITS-1:0]        done_line,
  output logic [NODE_BITS-1:0]        done_src,
  output logic [7:0]                  done_txn,
  output logic [1:0]                  done_state,
  output logic [NODE_BITS-1:0]        done_ptr,
  output logic                        done_last,
  input  logic                        done_issued,
  input  logic                        match_valid,
  input  logic                        match_found,
  input  logic [5:0]                  match_entry,

  // STAGING WRITES: 0 snoop responses, 1 fabric responses
  output logic [1:0]                  stage_wr_req,
  output logic [1:0][6:0]             stage_wr_row,
  output logic [1:0][127:0]           stage_wr_data,
  input  logic [1:0]                  stage_wr_grant,

  // EVENTS
  output logic                        fab_event_valid,
  output logic [5:0]                  fab_event_entry,
  output logic [4:0]                  fab_event_opcode,
  output logic [NODE_BITS-1:0]        fab_event_ptr,
  output logic                        fab_event_last,
  output logic [1:0]                  fab_event_state,
  output logic [1:0]                  fab_event_status,
  output logic                        fab_event_data,
  output logic                        snoop_event_valid,
  output logic [5:0]                  snoop_event_entry,
  output logic                        snoop_event_dirty,
  output logic                        snoop_event_socket,

  // ERROR REPORTS FOR SOCKET 0
  output logic                        report_valid,
  input  logic                        report_ready,
  output logic [FLIT_BITS-1:0]        report_header
);

  header_t fab_header;
  header_t host_header;

  assign fab_header  = header_t'(fab_rsp_header);
  assign host_header = header_t'(host_rsp_header);

  // FABRIC RESPONSE
  logic        fab_is_done;
  logic        fab_is_report;
  logic        fab_tag_ok;
  logic [5:0]  fab_tag_entry;
  logic        done_asked;
  logic        done_known;
  logic        done_found;
  logic [5:0]  done_entry;
  logic [5:0]  fab_target;
  logic        fab_route;      // response has a live entry
  logic        fab_ready_now;  // routing is decided
  logic [1:0]  fab_row;
  logic        fab_rows_done;
  logic        tag_known;      // the entry of a tagged response is looked up a cycle ahead
  logic        tag_route;
  logic [4:0]  tag_slot;
  logic [4:0]  done_slot;
  logic [4:0]  fab_slot;

  assign fab_is_done   = fab_header.opcode == F_DONE;
  assign fab_is_report = fab_header.opcode == F_ERR && fab_header.state == 2'd3;
  assign fab_tag_entry = fab_header.txn[5:0];
  assign fab_tag_ok    = 32'(fab_tag_entry) < TXN_DEPTH
                      && entry_valid[fab_tag_entry[$clog2(TXN_DEPTH)-1:0]]
                      && entry_gen[fab_tag_entry[$clog2(TXN_DEPTH)-1:0]] == fab_header.txn[7:6]
                      && entry_wait_fab[fab_tag_entry[$clog2(TXN_DEPTH)-1:0]];

  assign done_valid    = fab_rsp_valid && fab_is_done && !done_asked;
  assign done_line     = fab_header.line;
  assign done_src      = fab_header.src;
  assign done_txn      = fab_header.txn;
  assign done_state    = fab_header.state;
  assign done_ptr      = fab_header.ptr;
  assign done_last     = fab_header.last;

  // The entry found for a response is registered before its data is
  // written, which keeps the table's state out of the staging write path
  always_comb begin
    if (fab_is_done) begin
      fab_ready_now = done_known;
      fab_route     = done_found;
      fab_target    = done_entry;
      fab_slot      = done_slot;
    end else begin
      fab_ready_now = !fab_is_report && tag_known;
      fab_route     = tag_route;
      fab_target    = fab_tag_entry;
      fab_slot      = tag_slot;
    end
  end

  assign stage_wr_req[1]  = fab_rsp_valid && fab_ready_now && fab_route && fab_header.has_data;
  assign stage_wr_row[1]  = {fab_slot, fab_row};
  assign stage_wr_data[1] = fab_rsp_data[128 * fab_row +: 128];
  assign fab_rows_done    = stage_wr_req[1] && stage_wr_grant[1] && fab_row == 2'd3;

  assign report_valid  = fab_rsp_valid && fab_is_report;
  always_comb begin
    header_t report;
    report        = '0;
    report.opcode = H_ERR;
    report.state  = 2'd3;
    report.ptr    = fab_header.ptr;
    report.line   = fab_header.line;
    report.txn    = fab_header.txn;
    report.status = fab_header.status;
    report_header = FLIT_BITS'(report);
  end

  assign fab_rsp_ready = fab_rsp_valid
                      && ((fab_is_report && report_ready)
                          || (fab_ready_now && (!fab_route || !fab_header.has_data || fab_rows_done)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_asked       <= 1'b0;
      done_known       <= 1'b0;
      done_found       <= 1'b0;
      done_entry       <= '0;
      tag_known        <= 1'b0;
      fab_row          <= '0;
      fab_event_valid  <= 1'b0;
      fab_event_entry  <= '0;
      fab_event_opcode <= '0;
      fab_event_ptr    <= '0;
      fab_event_last   <= 1'b0;
      fab_event_state  <= '0;
      fab_event_status <= '0;
      fab_event_data   <= 1'b0;
    end else begin
      if (done_issued) begin
        done_asked <= 1'b1;
      end
      if (match_valid && done_asked) begin
        done_known <= 1'b1;
        done_found <= match_found;
        done_entry <= match_entry;
      end
      if (fab_rsp_valid && !fab_is_done && !fab_is_report) begin
        tag_known <= 1'b1;
      end
      if (stage_wr_req[1] && stage_wr_grant[1]) begin
        fab_row <= fab_row + 2'd1;
      end
      fab_event_valid  <= fab_rsp_ready && !fab_is_report && fab_route;
      fab_event_entry  <= fab_target;
      fab_event_opcode <= fab_header.opcode;
      fab_event_ptr    <= fab_header.ptr;
      fab_event_last   <= fab_header.last;
      fab_event_state  <= fab_header.state;
      fab_event_status <= fab_header.status;
      fab_event_data   <= fab_header.has_data;
      if (fab_rsp_ready) begin
        done_asked <= 1'b0;
        done_known <= 1'b0;
        tag_known  <= 1'b0;
        fab_row    <= '0;
      end
      // A fabric link reset can clear the queue under a response that was
      // looked up or partly written. Drop its slot and row count, or the next
      // response would be written into that slot. An F_DONE cut so would
      // hand its match to the next one, or keep it from being looked up.
      if (!fab_rsp_valid) begin
        tag_known  <= 1'b0;
        fab_row    <= '0;
        done_asked <= 1'b0;
        done_known <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!tag_known) begin
      tag_route <= fab_tag_ok;
      tag_slot  <= entry_slot[fab_tag_entry[$clog2(TXN_DEPTH)-1:0]];
    end
    if (match_valid) begin
      done_slot <= entry_slot[match_entry[$clog2(TXN_DEPTH)-1:0]];
    end
  end

  // SNOOP RESPONSE
  logic [5:0]  snoop_entry;
  logic        snoop_ok;
  logic [1:0]  snoop_row;
  logic        snoop_rows_done;
  logic        snoop_known;
  logic        snoop_route;
  logic [4:0]  snoop_slot;

  assign snoop_entry = host_header.txn[5:0];
  assign snoop_ok    = 32'(snoop_entry) < TXN_DEPTH
                    && entry_valid[snoop_entry[$clog2(TXN_DEPTH)-1:0]]
                    && entry_gen[snoop_entry[$clog2(TXN_DEPTH)-1:0]] == host_header.txn[7:6]
                    && entry_wait_snoop[snoop_entry[$clog2(TXN_DEPTH)-1:0]];

  assign stage_wr_req[0]  = host_rsp_valid && snoop_known && snoop_route && host_header.has_data;
  assign stage_wr_row[0]  = {snoop_slot, snoop_row};
  assign stage_wr_data[0] = host_rsp_data[128 * snoop_row +: 128];
  assign snoop_rows_done  = stage_wr_req[0] && stage_wr_grant[0] && snoop_row == 2'd3;
  assign host_rsp_ready   = host_rsp_valid && snoop_known
                         && (!snoop_route || !host_header.has_data || snoop_rows_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_row         <= '0;
      snoop_known       <= 1'b0;
      snoop_event_valid <= 1'b0;
      snoop_event_entry <= '0;
      snoop_event_dirty <= 1'b0;
      snoop_event_socket <= 1'b0;
    end else begin
      if (stage_wr_req[0] && stage_wr_grant[0]) begin
        snoop_row <= snoop_row + 2'd1;
      end
      if (host_rsp_valid) begin
        snoop_known <= 1'b1;
      end
      if (host_rsp_ready || !host_rsp_valid) begin
        snoop_row   <= '0;
        snoop_known <= 1'b0;
      end
      snoop_event_valid <= host_rsp_ready && snoop_route;
      snoop_event_entry <= snoop_entry;
      snoop_event_dirty <= host_header.has_data;
      snoop_event_socket <= host_header.socket;
    end
  end

  always_ff @(posedge clk) begin
    if (!snoop_known) begin
      snoop_route <= snoop_ok;
      snoop_slot  <= entry_slot[snoop_entry[$clog2(TXN_DEPTH)-1:0]];
    end
  end

endmodule
