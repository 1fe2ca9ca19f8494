// Linked-list coherence directory engine of the node controller.
module kdir
  import kdir_pkg::*;
#(
  parameter int TXN_DEPTH = 16
) (
  // CLOCKS AND RESETS
  input  logic                      core_clk,
  input  logic                      host_clk,
  input  logic                      fab_clk,
  input  logic                      scan_clk,
  input  logic                      core_rst_n,
  input  logic                      host_rst_n,
  input  logic                      fab_rst_n,

  // SCAN
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic [15:0]               scan_in,
  output logic [15:0]               scan_out,

  // HOST LINK
  input  logic                      host_rx_valid,
  output logic                      host_rx_ready,
  input  logic [FLIT_BITS-1:0]      host_rx_flit,
  output logic                      host_tx_valid,
  input  logic                      host_tx_ready,
  output logic [FLIT_BITS-1:0]      host_tx_flit,

  // FABRIC LINK
  input  logic                      fab_rx_valid,
  input  logic [1:0]                fab_rx_vc,
  input  logic [FLIT_BITS-1:0]      fab_rx_flit,
  output logic [2:0]                fab_rx_credit,
  output logic                      fab_tx_valid,
  output logic [1:0]                fab_tx_vc,
  output logic [FLIT_BITS-1:0]      fab_tx_flit,
  input  logic [2:0]                fab_tx_credit,

  // MEMORY PORT
  output logic                      mem_req_valid,
  input  logic                      mem_req_ready,
  output logic                      mem_req_write,
  output logic [MEM_ADDR_BITS-1:0]  mem_req_addr,
  output logic [MEM_TAG_BITS-1:0]   mem_req_tag,
  output logic [MEM_DATA_BITS-1:0]  mem_req_wdata,
  output logic [31:0]               mem_req_wmask,
  input  logic                      mem_rsp_valid,
  output logic                      mem_rsp_ready,
  input  logic [MEM_TAG_BITS-1:0]   mem_rsp_tag,
  input  logic [MEM_DATA_BITS-1:0]  mem_rsp_rdata
);

  // SIZES
  localparam int FWD_ENTRIES   = (TXN_DEPTH / 6 > 4) ? TXN_DEPTH / 6 : 4;
  localparam int FWD_SLOTS     = (FWD_ENTRIES < 4) ? FWD_ENTRIES : 4;
  localparam int ENTRY_RESERVE = FWD_ENTRIES;
  localparam int SLOT_RESERVE  = 4;
  localparam int BUFFER_DEPTH  = 4;

  // CLOCKS AND RESETS
  logic core_clock;
  logic host_clock;
  logic fab_clock;
  logic core_reset_n;
  logic host_reset_n;
  logic fab_reset_n;
  logic host_reset_at_core_n;
  logic fab_reset_at_core_n;
  logic core_reset_at_host_n;
  logic core_reset_at_fab_n;

  kdir_clock_reset u_clock_reset (
    .core_clk             (core_clk),
    .host_clk             (host_clk),
    .fab_clk              (fab_clk),
    .scan_clk             (scan_clk),
    .scan_mode            (scan_mode),
    .core_rst_n           (core_rst_n),
    .host_rst_n           (host_rst_n),
    .fab_rst_n            (fab_rst_n),
    .core_clock           (core_clock),
    .host_clock           (host_clock),
    .fab_clock            (fab_clock),
    .core_reset_n         (core_reset_n),
    .host_reset_n         (host_reset_n),
    .fab_reset_n          (fab_reset_n),
    .host_reset_at_core_n (host_reset_at_core_n),
    .fab_reset_at_core_n  (fab_reset_at_core_n),
    .core_reset_at_host_n (core_reset_at_host_n),
    .core_reset_at_fab_n  (core_reset_at_fab_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // HOST LINK
  logic                   core_ready;
  logic                   host_link_up;
  logic                   host_link_reset;
  logic                   host_req_valid;
  logic                   host_req_ready;
  logic [FLIT_BITS-1:0]   host_req_header;
  logic [511:0]           host_req_data;
  logic                   host_rsp_valid;
  logic                   host_rsp_ready;
  logic [FLIT_BITS-1:0]   host_rsp_header;
  logic [511:0]           host_rsp_data;
  logic                   host_send_valid;
  logic                   host_send_ready;
  logic                   host_send_data_ready;
  logic [FLIT_BITS-1:0]   host_send_header;
  logic [511:0]           host_send_data;

  kdir_host_link u_host_link (
    .host_clock           (host_clock),
    .core_clock           (core_clock),
    .test_enable          (scan_en),
    .host_rst_n           (host_rst_n),
    .host_reset_n         (host_reset_n),
    .core_reset_at_host_n (core_reset_at_host_n),
    .core_reset_n         (core_reset_n),
    .host_reset_at_core_n (host_reset_at_core_n),
    .host_rx_valid        (host_rx_valid),
    .host_rx_ready        (host_rx_ready),
    .host_rx_flit         (host_rx_flit),
    .host_tx_valid        (host_tx_valid),
    .host_tx_ready        (host_tx_ready),
    .host_tx_flit         (host_tx_flit),
    .core_ready           (core_ready),
    .host_link_up         (host_link_up),
    .host_link_reset      (host_link_reset),
    .host_req_valid       (host_req_valid),
    .host_req_ready       (host_req_ready),
    .host_req_header      (host_req_header),
    .host_req_data        (host_req_data),
    .host_rsp_valid       (host_rsp_valid),
    .host_rsp_ready       (host_rsp_ready),
    .host_rsp_header      (host_rsp_header),
    .host_rsp_data        (host_rsp_data),
    .host_send_valid      (host_send_valid),
    .host_send_ready      (host_send_ready),
    .host_send_data_ready (host_send_data_ready),
    .host_send_header     (host_send_header),
    .host_send_data       (host_send_data)
  );

  // FABRIC LINK
  logic                       fab_link_up;
  logic                       fab_link_reset;
  logic                       fab_req_valid;
  logic                       fab_req_ready;
  logic [FLIT_BITS-1:0]       fab_req_header;
  logic                       fab_fwd_valid;
  logic                       fab_fwd_ready;
  logic [FLIT_BITS-1:0]       fab_fwd_header;
  logic                       fab_rsp_valid;
  logic                       fab_rsp_ready;
  logic [FLIT_BITS-1:0]       fab_rsp_header;
  logic [511:0]               fab_rsp_data;
  logic                       cfg_valid;
  logic                       cfg_ready;
  logic [REG_ADDR_BITS-1:0]   cfg_addr;
  logic [REG_DATA_BITS-1:0]   cfg_wdata;
  logic [NODE_BITS-1:0]       cfg_src;
  logic [7:0]                 cfg_txn;
  logic                       fab_send_valid;
  logic [1:0]                 fab_send_vc;
  logic [2:0]                 fab_send_ready;
  logic [2:0]                 fab_send_data_ready;
  logic [FLIT_BITS-1:0]       fab_send_header;
  logic [511:0]               fab_send_data;

  kdir_fab_link u_fab_link (
    .fab_clock           (fab_clock),
    .core_clock          (core_clock),
    .test_enable         (scan_en),
    .fab_rst_n           (fab_rst_n),
    .fab_reset_n         (fab_reset_n),
    .core_reset_at_fab_n (core_reset_at_fab_n),
    .core_reset_n        (core_reset_n),
    .fab_reset_at_core_n (fab_reset_at_core_n),
    .fab_rx_valid        (fab_rx_valid),
    .fab_rx_vc           (fab_rx_vc),
    .fab_rx_flit         (fab_rx_flit),
    .fab_rx_credit       (fab_rx_credit),
    .fab_tx_valid        (fab_tx_valid),
    .fab_tx_vc           (fab_tx_vc),
    .fab_tx_flit         (fab_tx_flit),
    .fab_tx_credit       (fab_tx_credit),
    .core_ready          (core_ready),
    .fab_link_up         (fab_link_up),
    .fab_link_reset      (fab_link_reset),
    .fab_req_valid       (fab_req_valid),
    .fab_req_ready       (fab_req_ready),
    .fab_req_header      (fab_req_header),
    .fab_fwd_valid       (fab_fwd_valid),
    .fab_fwd_ready       (fab_fwd_ready),
    .fab_fwd_header      (fab_fwd_header),
    .fab_rsp_valid       (fab_rsp_valid),
    .fab_rsp_ready       (fab_rsp_ready),
    .fab_rsp_header      (fab_rsp_header),
    .fab_rsp_data        (fab_rsp_data),
    .cfg_valid           (cfg_valid),
    .cfg_ready           (cfg_ready),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_src             (cfg_src),
    .cfg_txn             (cfg_txn),
    .fab_send_valid      (fab_send_valid),
    .fab_send_vc         (fab_send_vc),
    .fab_send_ready      (fab_send_ready),
    .fab_send_data_ready (fab_send_data_ready),
    .fab_send_header     (fab_send_header),
    .fab_send_data       (fab_send_data)
  );

  // CONFIGURATION
  logic                   cfg_ack_valid;
  logic                   cfg_ack_ready;
  logic [FLIT_BITS-1:0]   cfg_ack_header;
  logic [NODE_BITS-1:0]   node_id;
  logic [BANKS-1:0]       bank_enable;
  logic [15:0]            edit_timeout;
  logic [NODE_BITS-1:0]   mgmt_node;
  logic [27:0]            rc_base;
  logic [27:0]            dir_base;
  logic                   home_ready;
  logic                   ecc_inject_arm;
  logic [BANK_BITS-1:0]   ecc_inject_bank;
  logic                   ecc_inject_double;
  logic [5:0]             ecc_inject_bit;
  logic [BANKS-1:0]       bank_inject_done;

  kdir_config u_config (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .cfg_valid         (cfg_valid),
    .cfg_ready         (cfg_ready),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_src           (cfg_src),
    .cfg_txn           (cfg_txn),
    .cfg_ack_valid     (cfg_ack_valid),
    .cfg_ack_ready     (cfg_ack_ready),
    .cfg_ack_header    (cfg_ack_header),
    .node_id           (node_id),
    .bank_enable       (bank_enable),
    .edit_timeout      (edit_timeout),
    .mgmt_node         (mgmt_node),
    .rc_base           (rc_base),
    .dir_base          (dir_base),
    .home_ready        (home_ready),
    .ecc_inject_arm    (ecc_inject_arm),
    .ecc_inject_bank   (ecc_inject_bank),
    .ecc_inject_double (ecc_inject_double),
    .ecc_inject_bit    (ecc_inject_bit),
    .inject_done       (|bank_inject_done)
  );

  // DISPATCH (S1)
  logic                        sweep_valid;
  logic [7:0]                  sweep_set;
  logic                        done_valid;
  logic [LINE_BITS-1:0]        done_line;
  logic [NODE_BITS-1:0]        done_src;
  logic [7:0]                  done_txn;
  logic [1:0]                  done_state;
  logic [NODE_BITS-1:0]        done_ptr;
  logic                        done_last;
  logic                        done_issued;
  logic                        rep_valid;
  logic [5:0]                  rep_entry;
  logic [LINE_BITS-1:0]        rep_line;
  logic [3:0]                  rep_target;
  logic [3:0]                  rep_kind;
  logic                        rep_corrected;
  logic [1:0]                  rep_way;
  logic [1:0]                  rep_snooped;
  logic                        rep_socket;
  logic [4:0]                  rep_opcode;
  logic [5:0]                  rep_ptr;
  logic                        rep_last;
  logic [1:0]                  rep_state;
  logic [10:0]                 rep_value;
  logic                        rep_taken;
  logic [6:0]                  gen_free;
  logic [6:0]                  fwd_free;
  logic [6:0]                  fwd_bound_free;
  logic                        fwd_spec_ok;
  logic [1:0]                  fwd_spec_busy;
  logic [5:0]                  slot_free;
  logic [6:0]                  gen_fab_held;
  logic [5:0]                  slot_fab_held;
  logic [8:0][2:0]             bank_occupancy;
  logic [7:0]                  bank_drainable;
  logic [5:0]                  wb_alloc_entry;
  logic [4:0]                  slot_low;
  logic [4:0]                  slot_high;
  logic                        wb_wr_req;
  logic [6:0]                  wb_wr_row;
  logic [127:0]                wb_wr_data;
  logic                        wb_wr_grant;
  logic                        wb_done_valid;
  logic [5:0]                  wb_done_entry;
  logic                        wb_done_abort;
  logic                        wb_open;
  logic [5:0]                  wb_open_entry;
  logic [1:0]                  s2_valid;
  logic [1:0]                  s2_replay;
  logic [1:0][5:0]             s2_entry;
  logic [1:0][1:0]             s2_class;
  logic [1:0][4:0]             s2_opcode;
  logic [1:0][LINE_BITS-1:0]   s2_line;
  logic [1:0]                  s2_socket;
  logic [1:0][NODE_BITS-1:0]   s2_src;
  logic [1:0][7:0]             s2_txn;
  logic [1:0][NODE_BITS-1:0]   s2_ptr;
  logic [1:0]                  s2_last;
  logic [1:0][1:0]             s2_state;
  logic [1:0][3:0]             s2_target;
  logic [1:0][3:0]             s2_kind;
  logic [1:0]                  s2_corrected;
  logic [1:0][1:0]             s2_way;
  logic [1:0][1:0]             s2_snooped;
  logic [1:0][10:0]            s2_value;
  logic [1:0]                  s2_need_slot;
  logic [1:0]                  s2_fwd_pool;
  logic [1:0]                  s2_refused;
  logic [1:0][5:0]             s2_op_entry;

  kdir_dispatch #(
    .FWD_ENTRIES   (FWD_ENTRIES),
    .ENTRY_RESERVE (ENTRY_RESERVE),
    .SLOT_RESERVE  (SLOT_RESERVE),
    .BUFFER_DEPTH  (BUFFER_DEPTH)
  ) u_dispatch (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .node_id         (node_id),
    .home_ready      (home_ready),
    .sweep_valid     (sweep_valid),
    .sweep_set       (sweep_set),
    .core_ready      (core_ready),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_header (host_req_header),
    .host_req_data   (host_req_data),
    .fab_req_valid   (fab_req_valid),
    .fab_req_ready   (fab_req_ready),
    .fab_req_header  (fab_req_header),
    .fab_fwd_valid   (fab_fwd_valid),
    .fab_fwd_ready   (fab_fwd_ready),
    .fab_fwd_header  (fab_fwd_header),
    .host_link_reset (host_link_reset),
    .fab_link_reset  (fab_link_reset),
    .done_valid      (done_valid),
    .done_line       (done_line),
    .done_src        (done_src),
    .done_txn        (done_txn),
    .done_state      (done_state),
    .done_ptr        (done_ptr),
    .done_last       (done_last),
    .done_issued     (done_issued),
    .rep_valid       (rep_valid),
    .rep_entry       (rep_entry),
    .rep_line        (rep_line),
    .rep_target      (rep_target),
    .rep_kind        (rep_kind),
    .rep_corrected   (rep_corrected),
    .rep_way         (rep_way),
    .rep_snooped     (rep_snooped),
    .rep_socket      (rep_socket),
    .rep_opcode      (rep_opcode),
    .rep_ptr         (rep_ptr),
    .rep_last        (rep_last),
    .rep_state       (rep_state),
    .rep_value       (rep_value),
    .rep_taken       (rep_taken),
    .gen_free        (gen_free),
    .fwd_free        (fwd_free),
    .fwd_bound_free  (fwd_bound_free),
    .fwd_spec_ok     (fwd_spec_ok),
    .fwd_spec_busy   (fwd_spec_busy),
    .slot_free       (slot_free),
    .gen_fab_held    (gen_fab_held),
    .slot_fab_held   (slot_fab_held),
    .bank_occupancy  (bank_occupancy),
    .bank_drainable  (bank_drainable),
    .s2_alloc_entry  (wb_alloc_entry),
    .s2_alloc_slot   (slot_low),
    .wb_wr_req       (wb_wr_req),
    .wb_wr_row       (wb_wr_row),
    .wb_wr_data      (wb_wr_data),
    .wb_wr_grant     (wb_wr_grant),
    .wb_done_valid   (wb_done_valid),
    .wb_done_entry   (wb_done_entry),
    .wb_done_abort   (wb_done_abort),
    .wb_open         (wb_open),
    .wb_open_entry   (wb_open_entry),
    .s2_valid        (s2_valid),
    .s2_replay       (s2_replay),
    .s2_entry        (s2_entry),
    .s2_class        (s2_class),
    .s2_opcode       (s2_opcode),
    .s2_line         (s2_line),
    .s2_socket       (s2_socket),
    .s2_src          (s2_src),
    .s2_txn          (s2_txn),
    .s2_ptr          (s2_ptr),
    .s2_last         (s2_last),
    .s2_state        (s2_state),
    .s2_target       (s2_target),
    .s2_kind         (s2_kind),
    .s2_corrected    (s2_corrected),
    .s2_way          (s2_way),
    .s2_snooped      (s2_snooped),
    .s2_value        (s2_value),
    .s2_need_slot    (s2_need_slot),
    .s2_fwd_pool     (s2_fwd_pool),
    .s2_refused      (s2_refused)
  );

  // TRANSACTION TABLE (S2, S5)
  logic [1:0]                          s3_commit_ok;
  logic [1:0][3:0]                     s3_target;
  logic                                alloc_low;
  logic                                alloc_high;
  logic [31:0]                         slot_release;
  logic [7:0][67:0]                    bank_result;
  logic [12:0]                         home_result;
  logic                                match_valid;
  logic                                match_found;
  logic [5:0]                          match_entry;
  logic                                job_valid;
  logic                                job_ready;
  logic [7:0]                          job_entry;
  logic                                job_write;
  logic [1:0]                          job_kind;
  logic [LINE_BITS-1:0]                job_line;
  logic [1:0]                          job_way;
  logic [4:0]                          job_slot;
  logic                                job_done_valid;
  logic [7:0]                          job_done_entry;
  logic                                read_done_valid;
  logic [4:0]                          read_done_slot;
  logic                                dir_valid;
  logic [4:0]                          dir_slot;
  logic [10:0]                         dir_value;
  logic                                fab_event_valid;
  logic [5:0]                          fab_event_entry;
  logic [4:0]                          fab_event_opcode;
  logic [NODE_BITS-1:0]                fab_event_ptr;
  logic                                fab_event_last;
  logic [1:0]                          fab_event_state;
  logic [1:0]                          fab_event_status;
  logic                                fab_event_data;
  logic                                snoop_event_valid;
  logic [5:0]                          snoop_event_entry;
  logic                                snoop_event_dirty;
  logic                                snoop_event_socket;
  logic [TXN_DEPTH-1:0]                entry_valid;
  logic [TXN_DEPTH-1:0][1:0]           entry_gen;
  logic [TXN_DEPTH-1:0][4:0]           entry_slot;
  logic [TXN_DEPTH-1:0]                entry_wait_fab;
  logic [TXN_DEPTH-1:0]                entry_wait_snoop;
  logic [TXN_DEPTH-1:0]                out_fab;
  logic [TXN_DEPTH-1:0][1:0]           out_vc;
  logic [TXN_DEPTH-1:0][32:0]          out_fields;
  logic [TXN_DEPTH-1:0]                out_drop;
  logic [TXN_DEPTH-1:0][LINE_BITS-1:0] entry_line;
  logic [TXN_DEPTH-1:0][TAG_BITS-1:0]  entry_victim;
  logic [1:0]                          host_push;
  logic [1:0][5:0]                     host_push_entry;
  logic                                host_sent_valid;
  logic [5:0]                          host_sent_entry;
  logic                                fab_sent_valid;
  logic [5:0]                          fab_sent_entry;
  logic                                direct_valid;
  logic [1:0]                          direct_vc;
  logic [32:0]                         direct_fields;
  logic [5:0]                          direct_entry;
  logic                                direct_sent;

  assign wb_alloc_entry = s2_op_entry[0];

  kdir_txn_table #(
    .TXN_DEPTH   (TXN_DEPTH),
    .FWD_ENTRIES (FWD_ENTRIES),
    .FWD_SLOTS   (FWD_SLOTS)
  ) u_table (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .node_id           (node_id),
    .mgmt_node         (mgmt_node),
    .edit_timeout      (edit_timeout),
    .host_link_reset   (host_link_reset),
    .fab_link_reset    (fab_link_reset),
    .s2_valid          (s2_valid),
    .s2_replay         (s2_replay),
    .s2_entry          (s2_entry),
    .s2_class          (s2_class),
    .s2_opcode         (s2_opcode),
    .s2_line           (s2_line),
    .s2_socket         (s2_socket),
    .s2_src            (s2_src),
    .s2_txn            (s2_txn),
    .s2_target         (s2_target),
    .s2_corrected      (s2_corrected),
    .s2_need_slot      (s2_need_slot),
    .s2_fwd_pool       (s2_fwd_pool),
    .s2_refused        (s2_refused),
    .s2_op_entry       (s2_op_entry),
    .s3_commit_ok      (s3_commit_ok),
    .s3_target         (s3_target),
    .slot_low          (slot_low),
    .slot_high         (slot_high),
    .alloc_low         (alloc_low),
    .alloc_high        (alloc_high),
    .slot_release      (slot_release),
    .bank_result       (bank_result),
    .home_result       (home_result),
    .rep_valid         (rep_valid),
    .rep_entry         (rep_entry),
    .rep_line          (rep_line),
    .rep_target        (rep_target),
    .rep_kind          (rep_kind),
    .rep_corrected     (rep_corrected),
    .rep_way           (rep_way),
    .rep_snooped       (rep_snooped),
    .rep_socket        (rep_socket),
    .rep_opcode        (rep_opcode),
    .rep_ptr           (rep_ptr),
    .rep_last          (rep_last),
    .rep_state         (rep_state),
    .rep_value         (rep_value),
    .rep_taken         (rep_taken),
    .gen_free          (gen_free),
    .fwd_free          (fwd_free),
    .fwd_bound_free    (fwd_bound_free),
    .fwd_spec_ok       (fwd_spec_ok),
    .fwd_spec_busy     (fwd_spec_busy),
    .gen_fab_held      (gen_fab_held),
    .slot_fab_held     (slot_fab_held),
    .match_valid       (match_valid),
    .match_found       (match_found),
    .match_entry       (match_entry),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_entry         (job_entry),
    .job_write         (job_write),
    .job_kind          (job_kind),
    .job_line          (job_line),
    .job_way           (job_way),
    .job_slot          (job_slot),
    .job_done_valid    (job_done_valid),
    .job_done_entry    (job_done_entry),
    .read_done_valid   (read_done_valid),
    .read_done_slot    (read_done_slot),
    .dir_valid         (dir_valid),
    .dir_slot          (dir_slot),
    .dir_value         (dir_value),
    .fab_event_valid   (fab_event_valid),
    .fab_event_entry   (fab_event_entry),
    .fab_event_opcode  (fab_event_opcode),
    .fab_event_ptr     (fab_event_ptr),
    .fab_event_last    (fab_event_last),
    .fab_event_state   (fab_event_state),
    .fab_event_status  (fab_event_status),
    .fab_event_data    (fab_event_data),
    .snoop_event_valid (snoop_event_valid),
    .snoop_event_entry (snoop_event_entry),
    .snoop_event_dirty (snoop_event_dirty),
    .snoop_event_socket (snoop_event_socket),
    .wb_done_valid     (wb_done_valid),
    .wb_done_entry     (wb_done_entry),
    .wb_done_abort     (wb_done_abort),
    .entry_valid       (entry_valid),
    .entry_gen         (entry_gen),
    .entry_slot        (entry_slot),
    .entry_wait_fab    (entry_wait_fab),
    .entry_wait_snoop  (entry_wait_snoop),
    .out_fab           (out_fab),
    .out_vc            (out_vc),
    .out_fields        (out_fields),
    .out_drop          (out_drop),
    .entry_line        (entry_line),
    .entry_victim      (entry_victim),
    .host_push         (host_push),
    .host_push_entry   (host_push_entry),
    .host_sent_valid   (host_sent_valid),
    .host_sent_entry   (host_sent_entry),
    .fab_sent_valid    (fab_sent_valid),
    .fab_sent_entry    (fab_sent_entry),
    .direct_valid      (direct_valid),
    .direct_vc         (direct_vc),
    .direct_fields     (direct_fields),
    .direct_entry      (direct_entry),
    .direct_sent       (direct_sent)
  );

  // LANE ROUTING TO THE BANKS
  logic [7:0]                bank_valid;
  logic [7:0][3:0]           bank_kind;
  logic [7:0]                bank_corrected;
  logic [7:0][4:0]           bank_opcode;
  logic [7:0][7:0]           bank_set;
  logic [7:0][TAG_BITS-1:0]  bank_tag;
  logic [7:0][1:0]           bank_way;
  logic [7:0][5:0]           bank_entry;
  logic [7:0]                bank_socket;
  logic [7:0][1:0]           bank_snooped;
  logic [7:0][5:0]           bank_ptr;
  logic [7:0]                bank_last;
  logic [7:0][1:0]           bank_state;
  logic [7:0]                bank_commit_ok;
  logic                      home_valid;
  logic [1:0]                home_kind;
  logic [33:0]               home_line;
  logic                      home_socket;
  logic [10:0]               home_value;
  logic                      home_commit_ok;

  kdir_lane_route u_lane_route (
    .s2_valid       (s2_valid),
    .s2_target      (s2_target),
    .s2_kind        (s2_kind),
    .s2_corrected   (s2_corrected),
    .s2_opcode      (s2_opcode),
    .s2_line        (s2_line),
    .s2_way         (s2_way),
    .s2_op_entry    (s2_op_entry),
    .s2_socket      (s2_socket),
    .s2_snooped     (s2_snooped),
    .s2_ptr         (s2_ptr),
    .s2_last        (s2_last),
    .s2_state       (s2_state),
    .s2_value       (s2_value),
    .s3_commit_ok   (s3_commit_ok),
    .s3_target      (s3_target),
    .bank_valid     (bank_valid),
    .bank_kind      (bank_kind),
    .bank_corrected (bank_corrected),
    .bank_opcode    (bank_opcode),
    .bank_set       (bank_set),
    .bank_tag       (bank_tag),
    .bank_way       (bank_way),
    .bank_entry     (bank_entry),
    .bank_socket    (bank_socket),
    .bank_snooped   (bank_snooped),
    .bank_ptr       (bank_ptr),
    .bank_last      (bank_last),
    .bank_state     (bank_state),
    .bank_commit_ok (bank_commit_ok),
    .home_valid     (home_valid),
    .home_kind      (home_kind),
    .home_line      (home_line),
    .home_socket    (home_socket),
    .home_value     (home_value),
    .home_commit_ok (home_commit_ok)
  );

  // TAG BANKS (S3)
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    kdir_tag_bank #(
      .BANK_INDEX   (3'(bank)),
      .BUFFER_DEPTH (BUFFER_DEPTH)
    ) u_bank (
      .clk            (core_clock),
      .rst_n          (core_reset_n),
      .sweep_valid    (sweep_valid),
      .sweep_set      (sweep_set),
      .bank_enable    (bank_enable[bank]),
      .inject_arm     (ecc_inject_arm),
      .inject_bank    (ecc_inject_bank),
      .inject_double  (ecc_inject_double),
      .inject_bit     (ecc_inject_bit),
      .inject_done    (bank_inject_done[bank]),
      .op_valid       (bank_valid[bank]),
      .op_kind        (bank_kind[bank]),
      .op_corrected   (bank_corrected[bank]),
      .op_opcode      (bank_opcode[bank]),
      .op_set         (bank_set[bank]),
      .op_tag         (bank_tag[bank]),
      .op_way         (bank_way[bank]),
      .op_entry       (bank_entry[bank]),
      .op_socket      (bank_socket[bank]),
      .op_snooped     (bank_snooped[bank]),
      .op_ptr         (bank_ptr[bank]),
      .op_last        (bank_last[bank]),
      .op_state       (bank_state[bank]),
      .commit_ok      (bank_commit_ok[bank]),
      .res_hit        (bank_result[bank][59]),
      .res_busy       (bank_result[bank][60]),
      .res_alloc      (bank_result[bank][61]),
      .res_victim     (bank_result[bank][62]),
      .res_full       (bank_result[bank][63]),
      .res_refused    (bank_result[bank][64]),
      .res_commit     (bank_result[bank][65]),
      .res_ecc_retry  (bank_result[bank][66]),
      .res_ecc_double (bank_result[bank][67]),
      .res_way        (bank_result[bank][58:57]),
      .res_word       (bank_result[bank][56:0]),
      .occupancy      (bank_occupancy[bank]),
      .drainable      (bank_drainable[bank])
    );
  end

  // HOME CACHE (S3)
  logic          evict_valid;
  logic          evict_ready;
  logic [33:0]   evict_line;
  logic [63:0]   evict_word;

  kdir_home_cache u_home_cache (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .sweep_valid (sweep_valid),
    .sweep_set   (sweep_set),
    .op_valid    (home_valid),
    .op_kind     (home_kind),
    .op_line     (home_line),
    .op_socket   (home_socket),
    .op_value    (home_value),
    .commit_ok   (home_commit_ok),
    .res_hit     (home_result[11]),
    .res_value   (home_result[10:0]),
    .res_commit  (home_result[12]),
    .occupancy   (bank_occupancy[8]),
    .evict_valid (evict_valid),
    .evict_ready (evict_ready),
    .evict_line  (evict_line),
    .evict_word  (evict_word)
  );

  // LINE STAGING
  logic [3:0]          stage_wr_req;
  logic [3:0][6:0]     stage_wr_row;
  logic [3:0][127:0]   stage_wr_data;
  logic [3:0]          stage_wr_grant;
  logic [1:0]          stage_rd_req;
  logic [1:0][6:0]     stage_rd_row;
  logic [1:0]          stage_rd_grant;
  logic [127:0]        stage_rd_data;
  logic [31:0]         slot_reading;

  assign stage_wr_req[1]  = wb_wr_req;
  assign stage_wr_row[1]  = wb_wr_row;
  assign stage_wr_data[1] = wb_wr_data;
  assign wb_wr_grant      = stage_wr_grant[1];

  kdir_line_stage #(
    .FWD_SLOTS (FWD_SLOTS)
  ) u_line_stage (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .wr_req       (stage_wr_req),
    .wr_row       (stage_wr_row),
    .wr_data      (stage_wr_data),
    .wr_grant     (stage_wr_grant),
    .rd_req       (stage_rd_req),
    .rd_row       (stage_rd_row),
    .rd_grant     (stage_rd_grant),
    .rd_data      (stage_rd_data),
    .alloc_low    (alloc_low),
    .alloc_high   (alloc_high),
    .slot_low     (slot_low),
    .slot_high    (slot_high),
    .slot_release (slot_release),
    .slot_reading (slot_reading),
    .free_count   (slot_free)
  );

  // MEMORY PORT
  kdir_mem_port u_mem_port (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .rst_n_pin       (core_rst_n),
    .rc_base         (rc_base),
    .dir_base        (dir_base),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_entry       (job_entry),
    .job_write       (job_write),
    .job_kind        (job_kind),
    .job_line        (job_line),
    .job_way         (job_way),
    .job_slot        (job_slot),
    .job_done_valid  (job_done_valid),
    .job_done_entry  (job_done_entry),
    .evict_valid     (evict_valid),
    .evict_ready     (evict_ready),
    .evict_line      (evict_line),
    .evict_word      (evict_word),
    .stage_rd_req    (stage_rd_req[0]),
    .stage_rd_row    (stage_rd_row[0]),
    .stage_rd_grant  (stage_rd_grant[0]),
    .stage_rd_data   (stage_rd_data),
    .stage_wr_req    (stage_wr_req[0]),
    .stage_wr_row    (stage_wr_row[0]),
    .stage_wr_data   (stage_wr_data[0]),
    .stage_wr_grant  (stage_wr_grant[0]),
    .read_done_valid (read_done_valid),
    .read_done_slot  (read_done_slot),
    .dir_valid       (dir_valid),
    .dir_slot        (dir_slot),
    .dir_value       (dir_value),
    .slot_reading    (slot_reading),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_write   (mem_req_write),
    .mem_req_addr    (mem_req_addr),
    .mem_req_tag     (mem_req_tag),
    .mem_req_wdata   (mem_req_wdata),
    .mem_req_wmask   (mem_req_wmask),
    .mem_rsp_valid   (mem_rsp_valid),
    .mem_rsp_ready   (mem_rsp_ready),
    .mem_rsp_tag     (mem_rsp_tag),
    .mem_rsp_rdata   (mem_rsp_rdata)
  );

  // RESPONSE INTAKE
  logic                report_valid;
  logic                report_ready;
  logic [FLIT_BITS-1:0] report_header;

  kdir_resp_in #(
    .TXN_DEPTH (TXN_DEPTH)
  ) u_resp_in (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .entry_valid       (entry_valid),
    .entry_gen         (entry_gen),
    .entry_slot        (entry_slot),
    .entry_wait_fab    (entry_wait_fab),
    .entry_wait_snoop  (entry_wait_snoop),
    .fab_rsp_valid     (fab_rsp_valid),
    .fab_rsp_ready     (fab_rsp_ready),
    .fab_rsp_header    (fab_rsp_header),
    .fab_rsp_data      (fab_rsp_data),
    .host_rsp_valid    (host_rsp_valid),
    .host_rsp_ready    (host_rsp_ready),
    .host_rsp_header   (host_rsp_header),
    .host_rsp_data     (host_rsp_data),
    .done_valid        (done_valid),
    .done_line         (done_line),
    .done_src          (done_src),
    .done_txn          (done_txn),
    .done_state        (done_state),
    .done_ptr          (done_ptr),
    .done_last         (done_last),
    .done_issued       (done_issued),
    .match_valid       (match_valid),
    .match_found       (match_found),
    .match_entry       (match_entry),
    .stage_wr_req      (stage_wr_req[3:2]),
    .stage_wr_row      (stage_wr_row[3:2]),
    .stage_wr_data     (stage_wr_data[3:2]),
    .stage_wr_grant    (stage_wr_grant[3:2]),
    .fab_event_valid   (fab_event_valid),
    .fab_event_entry   (fab_event_entry),
    .fab_event_opcode  (fab_event_opcode),
    .fab_event_ptr     (fab_event_ptr),
    .fab_event_last    (fab_event_last),
    .fab_event_state   (fab_event_state),
    .fab_event_status  (fab_event_status),
    .fab_event_data    (fab_event_data),
    .snoop_event_valid (snoop_event_valid),
    .snoop_event_entry (snoop_event_entry),
    .snoop_event_dirty (snoop_event_dirty),
    .snoop_event_socket (snoop_event_socket),
    .report_valid      (report_valid),
    .report_ready      (report_ready),
    .report_header     (report_header)
  );

  // MESSAGE BUILDER
  kdir_msg_out #(
    .TXN_DEPTH (TXN_DEPTH)
  ) u_msg_out (
    .clk                  (core_clock),
    .rst_n                (core_reset_n),
    .node_id              (node_id),
    .host_link_up         (host_link_up),
    .fab_link_up          (fab_link_up),
    .out_fab              (out_fab),
    .out_vc               (out_vc),
    .out_fields           (out_fields),
    .out_drop             (out_drop),
    .entry_line           (entry_line),
    .entry_victim         (entry_victim),
    .entry_slot           (entry_slot),
    .host_push            (host_push),
    .host_push_entry      (host_push_entry),
    .host_hold_valid      (wb_open),
    .host_hold_entry      (wb_open_entry),
    .host_sent_valid      (host_sent_valid),
    .host_sent_entry      (host_sent_entry),
    .fab_sent_valid       (fab_sent_valid),
    .fab_sent_entry       (fab_sent_entry),
    .direct_valid         (direct_valid),
    .direct_vc            (direct_vc),
    .direct_fields        (direct_fields),
    .direct_entry         (direct_entry),
    .direct_sent          (direct_sent),
    .report_valid         (report_valid),
    .report_ready         (report_ready),
    .report_header        (report_header),
    .cfg_ack_valid        (cfg_ack_valid),
    .cfg_ack_ready        (cfg_ack_ready),
    .cfg_ack_header       (cfg_ack_header),
    .stage_rd_req         (stage_rd_req[1]),
    .stage_rd_row         (stage_rd_row[1]),
    .stage_rd_grant       (stage_rd_grant[1]),
    .stage_rd_data        (stage_rd_data),
    .host_send_valid      (host_send_valid),
    .host_send_ready      (host_send_ready),
    .host_send_data_ready (host_send_data_ready),
    .host_send_header     (host_send_header),
    .host_send_data       (host_send_data),
    .fab_send_valid       (fab_send_valid),
    .fab_send_vc          (fab_send_vc),
    .fab_send_ready       (fab_send_ready),
    .fab_send_data_ready  (fab_send_data_ready),
    .fab_send_header      (fab_send_header),
    .fab_send_data        (fab_send_data)
  );

endmodule
