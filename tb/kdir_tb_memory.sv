`timescale 1ns/1ps
// DRAM controller model on the memory port.
module kdir_tb_memory
  import kdir_pkg::*;
  import kdir_ref_pkg::*;
  import kdir_tb_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     mem_req_valid,
  output logic                     mem_req_ready,
  input  logic                     mem_req_write,
  input  logic [MEM_ADDR_BITS-1:0] mem_req_addr,
  input  logic [MEM_TAG_BITS-1:0]  mem_req_tag,
  input  logic [MEM_DATA_BITS-1:0] mem_req_wdata,
  input  logic [31:0]              mem_req_wmask,
  output logic                     mem_rsp_valid,
  input  logic                     mem_rsp_ready,
  output logic [MEM_TAG_BITS-1:0]  mem_rsp_tag,
  output logic [MEM_DATA_BITS-1:0] mem_rsp_rdata
);

  // SETTINGS
  int unsigned ready_percent = 85;
  int unsigned latency_min = 6;
  int unsigned latency_max = 40;
  bit          gather = 0;               // hold every reply until released together
  int unsigned extra_latency[logic [MEM_ADDR_BITS-1:0]];

  // STATISTICS
  int unsigned reads = 0;
  int unsigned writes = 0;
  int unsigned replies = 0;
  int unsigned reply_run = 0;            // replies on consecutive cycles
  int unsigned longest_reply_run = 0;
  int unsigned most_in_flight = 0;
  int unsigned held_reads = 0;           // reads that got an extra latency
  int unsigned late_replies = 0;         // of those, replies given back

  // STORAGE
  logic [MEM_DATA_BITS-1:0] beats[logic [MEM_ADDR_BITS-1:0]];

  function automatic bit in_dir_region(logic [MEM_ADDR_BITS-1:0] address);
    return address >= DIR_REGION && longint'(address - DIR_REGION) < DIR_REGION_BEATS;
  endfunction

  function automatic bit in_rc_region(logic [MEM_ADDR_BITS-1:0] address);
    return address >= RC_REGION && longint'(address - RC_REGION) < RC_REGION_BEATS;
  endfunction

  function automatic logic [MEM_DATA_BITS-1:0] read_beat(logic [MEM_ADDR_BITS-1:0] address);
    if (beats.exists(address))
      return beats[address];
    if (in_dir_region(address))
      return '0;
    return beat_pattern(address);
  endfunction

  function automatic void write_beat(logic [MEM_ADDR_BITS-1:0] address, logic [MEM_DATA_BITS-1:0] data,
                                     logic [31:0] mask);
    logic [MEM_DATA_BITS-1:0] beat;
    beat = read_beat(address);
    for (int i = 0; i < 32; i++)
      if (mask[i])
        beat[8*i +: 8] = data[8*i +: 8];
    beats[address] = beat;
  endfunction

  // Home line data as seen in DRAM
  function automatic line_data_t read_home_line(line_t line);
    logic [MEM_ADDR_BITS-1:0] address;
    address = {6'd0, line[33:0], 1'b0};
    return {read_beat(address | 41'd1), read_beat(address)};
  endfunction

  function automatic void write_home_line(line_t line, line_data_t data);
    logic [MEM_ADDR_BITS-1:0] address;
    address = {6'd0, line[33:0], 1'b0};
    write_beat(address, data[255:0], '1);
    write_beat(address | 41'd1, data[511:256], '1);
  endfunction

  function automatic logic [MEM_ADDR_BITS-1:0] home_entry_address(line_t line);
    return DIR_REGION + {7'd0, line[33:2]};
  endfunction

  function automatic logic [63:0] read_home_entry(line_t line);
    logic [MEM_DATA_BITS-1:0] beat;
    beat = read_beat(home_entry_address(line));
    return beat[64*line[1:0] +: 64];
  endfunction

  function automatic void write_home_entry(line_t line, logic [63:0] value);
    logic [MEM_DATA_BITS-1:0] beat;
    beat = '0;
    beat[64*line[1:0] +: 64] = value;
    write_beat(home_entry_address(line), beat, 32'hff << (8*line[1:0]));
  endfunction

  // READS IN FLIGHT
  typedef struct {
    logic [MEM_TAG_BITS-1:0]  tag;
    logic [MEM_ADDR_BITS-1:0] address;
    logic [MEM_DATA_BITS-1:0] data;
    longint unsigned          due;
    bit                       held;
  } read_t;

  read_t       pending[$];
  bit          tag_busy[64];
  longint unsigned cycle = 0;
  bit          release_gathered = 0;
  bit          reply_active = 0;
  read_t       reply;
  bit          reset_seen = 0;
  int unsigned reset_edges = 0;

  initial begin
    mem_req_ready = 0;
    mem_rsp_valid = 0;
    mem_rsp_tag = '0;
    mem_rsp_rdata = '0;
    foreach (tag_busy[i])
      tag_busy[i] = 0;
  end

  // Gathered replies go out back to back, and later reads are no longer held.
  function automatic void release_gather();
    release_gathered = 1;
    gather = 0;
  endfunction

  function automatic bit holding();
    foreach (pending[i])
      if (pending[i].held)
        return 1;
    return gather;
  endfunction

  function automatic int unsigned in_flight();
    return pending.size() + (reply_active ? 1 : 0);
  endfunction

  always begin
    @(posedge core_clk);
    cycle++;

    // RESET
    if (!core_rst_n) begin
      reset_seen = 1;
      reset_edges++;
      if (mem_rsp_ready !== 1'b0 || mem_req_valid !== 1'b0)
        fail("memory reset", $sformatf("mem_req_valid %b and mem_rsp_ready %b during a core reset, expected 0",
                                       mem_req_valid, mem_rsp_ready));
      pending.delete();
      reply_active = 0;
      foreach (tag_busy[i])
        tag_busy[i] = 0;
      @(negedge core_clk);
      mem_req_ready = 0;
      mem_rsp_valid = 0;
    end else begin
      reset_edges = 0;
      serve_cycle();
    end
  end

  // The reset pin forces both outputs low without a clock edge.
  always @(negedge core_rst_n) begin
    #0.001;
    if (!core_rst_n && (mem_req_valid !== 1'b0 || mem_rsp_ready !== 1'b0))
      fail("memory reset", $sformatf("mem_req_valid %b and mem_rsp_ready %b right after core_rst_n falls",
                                     mem_req_valid, mem_rsp_ready));
  end

  task automatic serve_cycle();
    if (reset_seen) begin
      // REQUEST
      if (mem_req_valid === 1'bx || mem_req_valid === 1'bz)
        fail("memory port", "mem_req_valid is unknown after reset");
      if (mem_req_valid === 1'b1 && mem_req_ready) begin
        // home lines, home entries and the remote cache are all there is
        if (mem_req_addr[MEM_ADDR_BITS-1:35] != 0 && !in_dir_region(mem_req_addr) && !in_rc_region(mem_req_addr))
          fail("memory port", $sformatf("%s of beat %h, outside the home lines, DIR_BASE and RC_BASE regions",
                                        mem_req_write ? "write" : "read", mem_req_addr));
        if (mem_req_write) begin
          writes++;
          if (in_dir_region(mem_req_addr)) begin
            if (!(mem_req_wmask inside {32'h0000_00ff, 32'h0000_ff00, 32'h00ff_0000, 32'hff00_0000}))
              fail("memory port", $sformatf("home entry write to %h with mask %h", mem_req_addr, mem_req_wmask));
          end else if (mem_req_wmask != '1)
            fail("memory port", $sformatf("line write to %h with mask %h", mem_req_addr, mem_req_wmask));
          if ($isunknown(mem_req_addr) || $isunknown(mem_req_wmask))
            fail("memory port", "write with an unknown address or mask");
          write_beat(mem_req_addr, mem_req_wdata, mem_req_wmask);
        end else begin
          read_t read;
          reads++;
          if ($isunknown(mem_req_tag) || $isunknown(mem_req_addr))
            fail("memory port", "read with an unknown tag or address");
          else if (tag_busy[mem_req_tag])
            fail("memory tag", $sformatf("read of %h reuses tag %0d, which is still in flight", mem_req_addr, mem_req_tag));
          tag_busy[mem_req_tag] = 1;
          read.tag = mem_req_tag;
          read.address = mem_req_addr;
          read.data = read_beat(mem_req_addr);
          read.due = cycle + random_range(latency_min, latency_max);
          read.held = 0;
          if (extra_latency.exists(mem_req_addr)) begin
            read.due += extra_latency[mem_req_addr];
            read.held = 1;
            held_reads++;
          end
          pending.push_back(read);
          if (in_flight() > most_in_flight)
            most_in_flight = in_flight();
        end
      end

      // REPLY
      if (reply_active && mem_rsp_ready === 1'b1) begin
        replies++;
        reply_run++;
        if (reply_run > longest_reply_run)
          longest_reply_run = reply_run;
        if (reply.held)
          late_replies++;
        tag_busy[reply.tag] = 0;
        reply_active = 0;
      end else
        reply_run = 0;
    end

    @(negedge core_clk);
    mem_req_ready = random_percent(ready_percent);
    if (!reply_active) begin
      int choices[$];
      foreach (pending[i])
        if (pending[i].due <= cycle && (!gather || release_gathered || pending[i].held ||
                                        pending[i].address >= DIR_REGION))
          choices.push_back(i);
      if (choices.size() > 0) begin
        int pick;
        pick = choices[random_below(choices.size())];
        reply = pending[pick];
        pending.delete(pick);
        reply_active = 1;
      end
      if (release_gathered && pending.size() == 0)
        release_gathered = 0;
    end
    mem_rsp_valid = reply_active;
    mem_rsp_tag = reply_active ? reply.tag : '0;
    mem_rsp_rdata = reply_active ? reply.data : '0;
  endtask

endmodule
