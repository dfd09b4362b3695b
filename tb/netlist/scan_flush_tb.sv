// ==============================================================================
// scan_flush_tb.sv : scan shift of every chain in the netlist
// ==============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int     CHAINS       = 17;
  localparam int     CFG_CHAIN    = 16;
  localparam int     MAX_CYCLES   = 16384;
  localparam realtime CORE_PERIOD = 0.833333ns;
  localparam realtime CFG_PERIOD  = 4ns;

  // ----------------------------------------------------------------------------
  // Block in shift mode
  // ----------------------------------------------------------------------------
  logic        clk_core = 1'b0;
  logic        clk_cfg  = 1'b0;
  logic [16:0] scan_in  = '0;
  wire  [16:0] scan_out;

  wire         llr_ready;
  wire         dec_valid;
  wire  [63:0] dec_data;
  wire         dec_last;
  wire  [7:0]  dec_status;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(CFG_PERIOD / 2)  clk_cfg  = ~clk_cfg;

  ldpc_dec dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (1'b1),
    .llr_valid  (1'b0),
    .llr_ready  (llr_ready),
    .llr_data   (64'd0),
    .llr_last   (1'b0),
    .dec_valid  (dec_valid),
    .dec_ready  (1'b0),
    .dec_data   (dec_data),
    .dec_last   (dec_last),
    .dec_status (dec_status),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (8'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Chain table
  // ----------------------------------------------------------------------------
  int  length [CHAINS];
  bit  parity [CHAINS];
  int  pattern_bits;
  bit  pattern [CHAINS][MAX_CYCLES];
  bit  observed[CHAINS][MAX_CYCLES];
  int  cycles  [CHAINS];
  int  mismatches[CHAINS];
  bit  domain_done[2];

  function automatic void read_chains();
    string path;
    int    file;
    int    chain;
    int    chain_length;
    int    chain_parity;
    int    longest;
    bit    found[CHAINS];

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "can't open chain table %s", path);
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_parity) == 3) begin
      if (chain < 0 || chain >= CHAINS || found[chain]) $fatal(1, "bad or repeated chain %0d in %s", chain, path);
      if (chain_length < 1 || chain_parity > 1) $fatal(1, "bad entry for chain %0d in %s", chain, path);
      found[chain]  = 1'b1;
      length[chain] = chain_length;
      parity[chain] = chain_parity[0];
    end
    $fclose(file);

    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (!found[index]) $fatal(1, "chain %0d missing from %s", index, path);
      if (length[index] > longest) longest = length[index];
    end

    // The pattern is 256 bits longer than the longest chain, so that each
    // chain is filled with pattern bits and then shifts all of them out.
    pattern_bits = longest + 256;
    for (int index = 0; index < CHAINS; index++) begin
      cycles[index] = length[index] + pattern_bits;
      if (cycles[index] > MAX_CYCLES) $fatal(1, "chain %0d: %0d shifts exceed %0d", index, cycles[index], MAX_CYCLES);
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Pattern
  // ----------------------------------------------------------------------------
  function automatic void make_patterns(int unsigned seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state = seed ^ (32'h9E37_79B9 * (chain + 1));
      if (state == 0) state = 32'h1;
      for (int index = 0; index < MAX_CYCLES; index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][index] = state[0];
      end
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------
  // Bit k enters on rising edge k + 1, so after rising edge n the output of a
  // chain of length L carries bit n - L. The output is read and the next bit
  // driven on the falling edge.
  task automatic observe(int chain, int edge_count);
    int index = edge_count - length[chain];
    bit expected;
    bit actual;

    if (edge_count > cycles[chain]) return;
    actual = scan_out[chain];
    observed[chain][edge_count] = actual;
    if (index >= 0 && index < pattern_bits) begin
      expected = pattern[chain][index] ^ parity[chain];
      if (actual !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= 5)
          $display("MISMATCH chain %0d shift %0d bit %0d: expected %b, got %b",
                   chain, edge_count, index, expected, actual);
      end
    end
    scan_in[chain] = edge_count < pattern_bits ? pattern[chain][edge_count] : 1'b0;
  endtask

  function automatic int longest_cycles(int first, int last);
    int result = 0;
    for (int chain = first; chain <= last; chain++)
      if (cycles[chain] > result) result = cycles[chain];
    return result;
  endfunction

  // ----------------------------------------------------------------------------
  // Diagnosis of a failing chain
  // ----------------------------------------------------------------------------
  // Finds the delay and parity at which the output repeats the pattern, so
  // that a chain with a flop too many or too few is told from a broken one.
  function automatic void diagnose(int chain);
    for (int delay = 0; delay <= cycles[chain] - pattern_bits; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit agrees = 1'b1;
        for (int index = 0; index < pattern_bits && agrees; index++)
          if (observed[chain][index + delay] != (pattern[chain][index] ^ flip[0])) agrees = 1'b0;
        if (agrees) begin
          $display("  chain %0d behaves as length %0d parity %0d, table has %0d and %0d",
                   chain, delay, flip, length[chain], parity[chain]);
          return;
        end
      end
    end
    $display("  chain %0d repeats the pattern at no delay", chain);
  endfunction

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    read_chains();
    make_patterns(seed);
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    $display("scan flush: %0d chains, pattern of %0d bits, seed %0d", CHAINS, pattern_bits, seed);
  end

  initial begin : core_domain
    int last_cycle;
    wait (pattern_bits != 0);
    last_cycle = longest_cycles(0, CFG_CHAIN - 1);
    for (int edge_count = 1; edge_count <= last_cycle; edge_count++) begin
      @(posedge clk_core);
      @(negedge clk_core);
      for (int chain = 0; chain < CFG_CHAIN; chain++) observe(chain, edge_count);
    end
    domain_done[0] = 1'b1;
  end

  initial begin : cfg_domain
    wait (pattern_bits != 0);
    for (int edge_count = 1; edge_count <= cycles[CFG_CHAIN]; edge_count++) begin
      @(posedge clk_cfg);
      @(negedge clk_cfg);
      observe(CFG_CHAIN, edge_count);
    end
    domain_done[1] = 1'b1;
  end

  initial begin : finish
    automatic int failed = 0;
    wait (domain_done[0] && domain_done[1]);
    $display("%5s %6s %6s %6s %10s", "chain", "length", "parity", "shifts", "mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d %6d %6d %6d %10d", chain, length[chain], parity[chain], cycles[chain], mismatches[chain]);
      if (mismatches[chain] != 0) failed++;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      if (mismatches[chain] != 0) diagnose(chain);
    if (failed != 0) $fatal(1, "SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN FLUSH PASS: %0d chains, %0d bits each", CHAINS, pattern_bits);
    $finish;
  end

  initial begin : watchdog
    #(MAX_CYCLES * CFG_PERIOD * 2);
    $fatal(1, "SCAN FLUSH FAIL: timed out");
  end

endmodule
