// DRAM request and response port: line reads and writes through staging, home entry reads and write-backs.
module kdir_mem_port
  import kdir_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_n_pin,       // forces mem_req_valid and mem_rsp_ready low at once

  input  logic [27:0]               rc_base,
  input  logic [27:0]               dir_base,

  // JOBS FROM THE TABLE
  input  logic                      job_valid,
  output logic                      job_ready,
  input  logic [7:0]                job_entry,       // {generation, entry}
  input  logic                      job_write,
  input  logic [1:0]                job_kind,        // 0 remote cache, 1 home line, 2 home entry
  input  logic [LINE_BITS-1:0]      job_line,
  input  logic [1:0]                job_way,
  input  logic [4:0]                job_slot,
  output logic                      job_done_valid,  // every beat of a write job issued
  output logic [7:0]                job_done_entry,

  // HOME CACHE WRITE-BACK
  input  logic                      evict_valid,
  output logic                      evict_ready,
  input  logic [33:0]               evict_line,
  input  logic [63:0]               evict_word,

  // STAGING READ PORT
  output logic                      stage_rd_req,
  output logic [6:0]                stage_rd_row,
  input  logic                      stage_rd_grant,
  input  logic [127:0]              stage_rd_data,   // one cycle after the grant

  // STAGING WRITE PORT
  output logic                      stage_wr_req,
  output logic [6:0]                stage_wr_row,
  output logic [127:0]              stage_wr_data,
  input  logic                      stage_wr_grant,

  // READ COMPLETION
  output logic                      read_done_valid,
  output logic [4:0]                read_done_slot,
  output logic                      dir_valid,
  output logic [4:0]                dir_slot,
  output logic [10:0]               dir_value,
  output logic [31:0]               slot_reading,

  // MEMORY PINS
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

  localparam logic [1:0] KIND_RC   = 2'd0;
  localparam logic [1:0] KIND_HOME = 2'd1;
  localparam logic [1:0] KIND_DIR  = 2'd2;

  // ACTIVE JOB
  logic                      active;
  logic                      active_write;
  logic [1:0]                active_kind;
  logic [LINE_BITS-1:0]      active_line;
  logic [1:0]                active_way;
  logic [4:0]                active_slot;
  logic [7:0]                active_entry;
  logic                      active_beat;
  logic [1:0]                gather_asked;     // staging rows requested for this beat
  logic [1:0]                gather_have;      // staging rows received
  logic                      gather_pending;   // a granted row arrives this cycle
  logic                      gather_half;

  logic                      req_valid;
  logic                      out_free;
  logic                      load_job_beat;
  logic                      load_evict;
  logic [MEM_ADDR_BITS-1:0]  beat_addr;
  logic [MEM_ADDR_BITS-1:0]  rc_addr;
  logic [MEM_ADDR_BITS-1:0]  home_addr;
  logic [MEM_ADDR_BITS-1:0]  dir_addr;
  logic [MEM_ADDR_BITS-1:0]  evict_addr;
  logic                      last_beat;

  assign out_free = !req_valid || mem_req_ready;

  // BEAT ADDRESSES
  assign rc_addr    = ({13'd0, rc_base} << 13)
                    + {27'd0, bank_of(active_line), set_of(active_line), active_way, active_beat};
  assign home_addr  = {6'd0, active_line[33:0], active_beat};
  assign dir_addr   = ({13'd0, dir_base} << 13) + {9'd0, active_line[33:2]};
  assign evict_addr = ({13'd0, dir_base} << 13) + {9'd0, evict_line[33:2]};

  always_comb begin
    case (active_kind)
      KIND_RC:   beat_addr = rc_addr;
      KIND_HOME: beat_addr = home_addr;
      default:   beat_addr = dir_addr;
    endcase
  end

  assign last_beat = active_beat || (active_kind == KIND_DIR);

  // A write beat leaves once both of its staging rows have arrived
  assign load_job_beat = active && out_free
                      && (!active_write || gather_have == 2'b11);
  assign load_evict    = !active && out_free && evict_valid;
  assign evict_ready   = load_evict;
  assign job_ready     = !active && !evict_valid;

  // STAGING ROW GATHER
  // Rows are gathered straight into the request register, so a write beat
  // starts its gather only once the previous request has left.
  assign stage_rd_req = active && active_write && (gather_asked != 2'b11) && !req_valid;
  assign stage_rd_row = {active_slot, active_beat, gather_asked[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active         <= 1'b0;
      active_beat    <= 1'b0;
      gather_asked   <= 2'b00;
      gather_have    <= 2'b00;
      gather_pending <= 1'b0;
      gather_half    <= 1'b0;
    end else begin
      gather_pending <= stage_rd_req && stage_rd_grant;
      gather_half    <= gather_asked[0];

      if (stage_rd_req && stage_rd_grant) begin
        gather_asked <= {gather_asked[0], 1'b1};
      end

      if (gather_pending) begin
        gather_have <= {gather_have[0], 1'b1};
      end

      if (job_valid && job_ready) begin
        active       <= 1'b1;
        active_beat  <= 1'b0;
        gather_asked <= 2'b00;
        gather_have  <= 2'b00;
      end else if (load_job_beat) begin
        gather_asked <= 2'b00;
        gather_have  <= 2'b00;
        if (last_beat) begin
          active <= 1'b0;
        end else begin
          active_beat <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      active_write <= job_write;
      active_kind  <= job_kind;
      active_line  <= job_line;
      active_way   <= job_way;
      active_slot  <= job_slot;
      active_entry <= job_entry;
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (load_job_beat || load_evict) begin
      req_valid <= 1'b1;
    end else if (mem_req_ready) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (gather_pending && gather_half) begin
      mem_req_wdata[255:128] <= stage_rd_data;
    end else if (gather_pending) begin
      mem_req_wdata[127:0] <= stage_rd_data;
    end

    // The fields are chosen by active, not by the two loads, so that mem_req_ready reaches only
    // the load enable and never the address adders.
    if (load_job_beat || load_evict) begin
      mem_req_write <= active ? active_write : 1'b1;
      mem_req_addr  <= active ? beat_addr : evict_addr;
      mem_req_tag   <= active ? {active_slot, active_beat} : '0;
      mem_req_wmask <= active ? '1 : 32'hff << {evict_line[1:0], 3'd0};
    end

    if (load_evict) begin
      mem_req_wdata <= {4{evict_word}};
    end
  end

  // The synchronized reset lags the pin by up to three edges
  assign mem_req_valid = req_valid && rst_n_pin;

  // Write jobs report once their last beat is in the request register,
  // which keeps later reads of the same beat behind them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_done_valid <= 1'b0;
      job_done_entry <= '0;
    end else begin
      job_done_valid <= load_job_beat && last_beat && active_write;
      job_done_entry <= active_entry;
    end
  end

  // READS IN FLIGHT
  logic [1:0]  reading [32];
  logic        dir_read [32];
  logic [1:0]  dir_lane [32];
  logic        issue_read;
  logic [4:0]  issue_slot;
  logic        retire_read;
  logic [4:0]  retire_slot;

  assign issue_read = req_valid && mem_req_ready && !mem_req_write;
  assign issue_slot = mem_req_tag[5:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 32; slot++) begin
        reading[slot]  <= 2'd0;
        dir_read[slot] <= 1'b0;
        dir_lane[slot] <= 2'd0;
      end
    end else begin
      for (int slot = 0; slot < 32; slot++) begin
        if (issue_read && issue_slot == slot[4:0] && !(retire_read && retire_slot == slot[4:0])) begin
          reading[slot] <= reading[slot] + 2'd1;
        end else if (retire_read && retire_slot == slot[4:0] && !(issue_read && issue_slot == slot[4:0])) begin
          reading[slot] <= reading[slot] - 2'd1;
        end
      end
      if (load_job_beat && !active_write) begin
        dir_read[active_slot] <= (active_kind == KIND_DIR);
        dir_lane[active_slot] <= active_line[1:0];
      end
    end
  end

  // A slot stays reserved while a job on it is under way, so that a timed-out
  // edit cannot give it away before its reads are issued
  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      slot_reading[slot] = (reading[slot] != 2'd0) || (active && active_slot == slot[4:0]);
    end
  end

  // RESPONSE QUEUE
  logic [1:0]            rsp_count;
  logic                  rsp_head;
  logic [MEM_TAG_BITS-1:0] rsp_tag [2];
  logic [255:0]          rsp_data [2];
  logic                  rsp_push;
  logic                  rsp_pop;
  logic                  rsp_row;       // second staging row of the head beat
  logic [MEM_TAG_BITS-1:0] head_tag;
  logic [255:0]          head_data;
  logic                  head_dir;

  logic rsp_room;

  assign rsp_room      = (rsp_count != 2'd2) && rst_n;
  assign mem_rsp_ready = rsp_room && rst_n_pin;
  assign rsp_push      = mem_rsp_valid && mem_rsp_ready;
  assign head_tag      = rsp_tag[rsp_head];
  assign head_data     = rsp_data[rsp_head];
  assign head_dir      = dir_read[head_tag[5:1]];

  assign stage_wr_req  = (rsp_count != 2'd0) && !head_dir;
  assign stage_wr_row  = {head_tag[5:1], head_tag[0], rsp_row};
  assign stage_wr_data = rsp_row ? head_data[255:128] : head_data[127:0];

  assign rsp_pop     = (rsp_count != 2'd0) && (head_dir || (stage_wr_grant && rsp_row));
  assign retire_read = rsp_pop;
  assign retire_slot = head_tag[5:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_count <= 2'd0;
      rsp_head  <= 1'b0;
      rsp_row   <= 1'b0;
    end else begin
      if (stage_wr_req && stage_wr_grant) begin
        rsp_row <= !rsp_row;
      end
      if (rsp_pop) begin
        rsp_head <= !rsp_head;
      end
      rsp_count <= rsp_count + {1'b0, rsp_push} - {1'b0, rsp_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_push) begin
      rsp_tag[rsp_head ^ rsp_count[0]]  <= mem_rsp_tag;
      rsp_data[rsp_head ^ rsp_count[0]] <= mem_rsp_rdata;
    end
  end

  // COMPLETION EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done_valid <= 1'b0;
      read_done_slot  <= '0;
      dir_valid       <= 1'b0;
      dir_slot        <= '0;
      dir_value       <= '0;
    end else begin
      read_done_valid <= rsp_pop && !head_dir && (reading[retire_slot] == 2'd1);
      read_done_slot  <= retire_slot;
      dir_valid       <= rsp_pop && head_dir;
      dir_slot        <= retire_slot;
      dir_value       <= head_data[{dir_lane[retire_slot], 6'd0} +: 11];
    end
  end

endmodule
