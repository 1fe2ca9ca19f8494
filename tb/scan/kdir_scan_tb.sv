`timescale 1ns/1ps
// Scan shift test of the gate-level netlist over all chains.
module kdir_scan_tb;
  import kdir_pkg::*;

  localparam int  CHAINS = 16;
  localparam real SCAN_PERIOD = 10.0;   // tester period
  localparam int  MARKER_GAP = 4;       // zeros between the 0011 fill and the first walking one

  // CLOCKS, RESETS AND SCAN
  logic core_clk = 0;
  logic host_clk = 0;
  logic fab_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 1;
  logic host_rst_n = 1;
  logic fab_rst_n = 1;
  logic scan_mode = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // FUNCTIONAL PORTS
  logic                     host_rx_valid = 0;
  logic                     host_rx_ready;
  logic [FLIT_BITS-1:0]     host_rx_flit = '0;
  logic                     host_tx_valid;
  logic                     host_tx_ready = 0;
  logic [FLIT_BITS-1:0]     host_tx_flit;
  logic                     fab_rx_valid = 0;
  logic [1:0]               fab_rx_vc = '0;
  logic [FLIT_BITS-1:0]     fab_rx_flit = '0;
  logic [2:0]               fab_rx_credit;
  logic                     fab_tx_valid;
  logic [1:0]               fab_tx_vc;
  logic [FLIT_BITS-1:0]     fab_tx_flit;
  logic [2:0]               fab_tx_credit = '0;
  logic                     mem_req_valid;
  logic                     mem_req_ready = 0;
  logic                     mem_req_write;
  logic [MEM_ADDR_BITS-1:0] mem_req_addr;
  logic [MEM_TAG_BITS-1:0]  mem_req_tag;
  logic [MEM_DATA_BITS-1:0] mem_req_wdata;
  logic [31:0]              mem_req_wmask;
  logic                     mem_rsp_valid = 0;
  logic                     mem_rsp_ready;
  logic [MEM_TAG_BITS-1:0]  mem_rsp_tag = '0;
  logic [MEM_DATA_BITS-1:0] mem_rsp_rdata = '0;

  kdir dut (.*);

  // CHAIN TABLE
  // One row per chain: index, expected length (0 when neither the netlist nor the chain list
  // gives one), length traced in the netlist (-1 when the trace breaks), and 1 when scan_out
  // carries the inverse of what went into scan_in.
  int expected_length[CHAINS];
  int traced_length[CHAINS];
  bit inverting[CHAINS];
  int longest;

  task automatic read_table(string path);
    int file;
    int index;
    int length;
    int traced;
    int invert;
    bit seen[CHAINS];
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN FAIL cannot open the chain table %s", path);
    while ($fscanf(file, "%d %d %d %d", index, length, traced, invert) == 4) begin
      if (index < 0 || index >= CHAINS || length < 0) $fatal(1, "SCAN FAIL bad row for chain %0d in %s", index, path);
      expected_length[index] = length;
      traced_length[index] = traced;
      inverting[index] = invert[0];
      seen[index] = 1;
    end
    $fclose(file);
    foreach (seen[chain]) begin
      if (!seen[chain]) $fatal(1, "SCAN FAIL chain %0d is missing from %s", chain, path);
    end
  endtask

  // PATTERN
  // Every chain gets a fill of 0011 as long as the longest chain, then zeros with a single one
  // at a place of its own. The walking one shows a length off by any amount, and its place
  // shows chains crossed with each other, which a common pattern would hide.
  function automatic bit stream_bit(int chain, int position);
    int marker = longest + MARKER_GAP + 2 * chain;
    if (position < longest) return position % 4 >= 2;
    return position == marker;
  endfunction

  // SHIFT
  int cycles;
  int compared[CHAINS];
  int mismatches[CHAINS];
  int unknown[CHAINS];
  int failed_chains;
  string path;

  initial begin
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN FAIL no +chains=FILE given");
    read_table(path);
    longest = 0;
    foreach (expected_length[chain]) longest = (expected_length[chain] > longest) ? expected_length[chain] : longest;
    cycles = 2 * longest + MARKER_GAP + 2 * CHAINS + 8;
    $display("SCAN shift of %0d cycles at %.1f ns, scan_mode = 1, scan_en = 1, functional clocks held low",
             cycles, SCAN_PERIOD);

    // Data changes half a period before each rising edge and scan_out is sampled half a
    // period after it, as a tester strobes.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream_bit(chain, cycle);
      #(SCAN_PERIOD / 2) scan_clk = 1;
      #(SCAN_PERIOD / 2) scan_clk = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = cycle + 1 - expected_length[chain];
        logic expected;
        if (position < 0 || expected_length[chain] == 0) continue;
        expected = stream_bit(chain, position) ^ inverting[chain];
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
          if (unknown[chain] + mismatches[chain] <= 3)
            $display("SCAN chain %0d: bit %0d of the stream is %b after %0d edges", chain, position, scan_out[chain], cycle + 1);
        end else if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (unknown[chain] + mismatches[chain] <= 3)
            $display("SCAN chain %0d: bit %0d of the stream is %b, expected %b, after %0d edges",
                     chain, position, scan_out[chain], expected, cycle + 1);
        end
      end
    end

    // RESULTS
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit failed = mismatches[chain] != 0 || unknown[chain] != 0 || traced_length[chain] < 0
                   || compared[chain] == 0;
      automatic string note = "";
      if (expected_length[chain] == 0) note = ", not found";
      else if (traced_length[chain] < 0) note = ", not traced in the netlist";
      else if (traced_length[chain] != expected_length[chain])
        note = $sformatf(", %0d flops traced in the netlist", traced_length[chain]);
      $display("SCAN chain %2d: %4d flops, %s, %4d bits compared, %4d wrong, %4d unknown%s: %s",
               chain, expected_length[chain], inverting[chain] ? "inverting" : "not inverting",
               compared[chain], mismatches[chain], unknown[chain], note, failed ? "FAIL" : "PASS");
      failed_chains += failed;
    end
    if (failed_chains != 0) $fatal(1, "SCAN FAIL %0d of %0d chains", failed_chains, CHAINS);
    $display("SCAN PASS %0d chains, %0d scan flops", CHAINS, expected_length.sum());
    $finish;
  end

endmodule
