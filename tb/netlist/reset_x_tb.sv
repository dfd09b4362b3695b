// ==============================================================================
// reset_x_tb.sv : control outputs known after reset, four-state
// ==============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 0.833333ns;
  localparam realtime CFG_PERIOD  = 4ns;

  // Reset lengths, against a minimum of 16 core cycles and 3 cfg cycles for
  // rst_core_n and 4 cfg cycles for rst_cfg_n
  localparam int CORE_RESET_CYCLES = 40;
  localparam int CFG_RESET_CYCLES  = 8;

  // Wait after the later release, for both synchronizers and the crossing
  // of the core reset into clk_cfg
  localparam int SETTLE_CFG_CYCLES = 8;
  localparam int CHECK_CORE_CYCLES = 200;

  localparam int OUTPUTS = 4;
  localparam int REPORTS = 5;

  // ----------------------------------------------------------------------------
  // Block in functional mode, idle
  // ----------------------------------------------------------------------------
  logic        clk_core   = 1'b0;
  logic        clk_cfg    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n  = 1'b0;

  wire         llr_ready;
  wire         dec_valid;
  wire  [63:0] dec_data;
  wire         dec_last;
  wire  [7:0]  dec_status;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  [16:0] scan_out;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(CFG_PERIOD / 2)  clk_cfg  = ~clk_cfg;

  ldpc_dec dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .llr_valid  (1'b0),
    .llr_ready  (llr_ready),
    .llr_data   (64'd0),
    .llr_last   (1'b0),
    .dec_valid  (dec_valid),
    .dec_ready  (1'b1),
    .dec_data   (dec_data),
    .dec_last   (dec_last),
    .dec_status (dec_status),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (8'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (17'd0),
    .scan_out   (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Control outputs
  // ----------------------------------------------------------------------------
  // Values in reset and when idle after it. An x marks a phase in which the
  // output is not checked (in reset) or must be known but has no required
  // value (idle).
  localparam int RESET = 0;
  localparam int IDLE  = 1;

  string names   [OUTPUTS]    = '{"llr_ready", "dec_valid", "dec_last", "cfg_ack"};
  logic  expected[2][OUTPUTS] = '{'{1'b0, 1'b0, 1'b0, 1'b0}, '{1'b1, 1'b0, 1'b0, 1'b0}};
  string phases  [2]          = '{"reset", "idle"};

  realtime first_core_check;

  int edges  [2][OUTPUTS];
  int unknown[2][OUTPUTS];
  int wrong  [2][OUTPUTS];

  function automatic logic output_value(int index);
    case (index)
      0:       return llr_ready;
      1:       return dec_valid;
      2:       return dec_last;
      default: return cfg_ack;
    endcase
  endfunction

  task automatic check_output(int phase, int index, string clock_edge);
    logic value = output_value(index);
    logic want  = expected[phase][index];

    if (phase == RESET && $isunknown(want)) return;
    edges[phase][index]++;
    if ($isunknown(value)) begin
      unknown[phase][index]++;
      if (unknown[phase][index] <= REPORTS)
        $display("%t %s: %s is %b at %s", $realtime, phases[phase], names[index], value, clock_edge);
    end else if (!$isunknown(want) && value !== want) begin
      wrong[phase][index]++;
      if (wrong[phase][index] <= REPORTS)
        $display("%t %s: %s is %b at %s, expected %b", $realtime, phases[phase], names[index],
                 value, clock_edge, want);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------
  realtime core_release;
  realtime cfg_release;

  initial begin
    $timeformat(-9, 3, " ns", 11);
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n   = 1'b1;
    core_release = $realtime;
  end

  initial begin
    repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n   = 1'b1;
    cfg_release = $realtime;
  end

  // The pins are low from time 0. llr_ready and dec_valid must be 0 from the
  // second clk_core edge and cfg_ack from the third clk_cfg edge; checks start
  // one edge later and end when the pin is released.
  initial begin : core_in_reset
    repeat (3) @(posedge clk_core);

    // dec_last comes from a register, which takes the reset one clk_core
    // cycle after the gated handshake outputs
    first_core_check = $realtime + CORE_PERIOD;
    forever begin
      if (rst_core_n !== 1'b0) break;
      check_output(RESET, 0, "clk_core edge");
      check_output(RESET, 1, "clk_core edge");
      if ($realtime > first_core_check) check_output(RESET, 2, "clk_core edge");
      @(posedge clk_core or negedge clk_core);
    end
  end

  initial begin : cfg_in_reset
    repeat (4) @(posedge clk_cfg);
    forever begin
      if (rst_core_n !== 1'b0 && rst_cfg_n !== 1'b0) break;
      check_output(RESET, 3, "clk_cfg edge");
      @(posedge clk_cfg or negedge clk_cfg);
    end
  end

  // ----------------------------------------------------------------------------
  // Idle after reset
  // ----------------------------------------------------------------------------
  bit window_open;
  bit window_done;

  initial begin
    wait (rst_core_n === 1'b1 && rst_cfg_n === 1'b1);
    repeat (SETTLE_CFG_CYCLES) @(posedge clk_cfg);
    $display("%t resets released (rst_core_n at %t, rst_cfg_n at %t), checking %0d core cycles",
             $realtime, core_release, cfg_release, CHECK_CORE_CYCLES);
    window_open = 1'b1;
    repeat (CHECK_CORE_CYCLES) @(posedge clk_core);
    window_open = 1'b0;
    window_done = 1'b1;
  end

  task automatic check_idle(string clock_edge);
    if (!window_open) return;
    for (int index = 0; index < OUTPUTS; index++) check_output(IDLE, index, clock_edge);
  endtask

  always @(posedge clk_core) check_idle("clk_core rise");
  always @(negedge clk_core) check_idle("clk_core fall");
  always @(posedge clk_cfg)  check_idle("clk_cfg rise");
  always @(negedge clk_cfg)  check_idle("clk_cfg fall");

  // ----------------------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------------------
  function automatic int unknown_bits(logic [63:0] value, int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index])) count++;
    return count;
  endfunction

  initial begin : result
    automatic int failed = 0;
    wait (window_done);
    $display("%10s | %6s %7s %6s | %6s %7s %6s", "output", "reset", "unknown", "wrong",
             "idle", "unknown", "wrong");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%10s | %6d %7d %6d | %6d %7d %6d", names[index],
               edges[RESET][index], unknown[RESET][index], wrong[RESET][index],
               edges[IDLE][index], unknown[IDLE][index], wrong[IDLE][index]);
      if (unknown[RESET][index] + wrong[RESET][index] + unknown[IDLE][index] + wrong[IDLE][index] != 0)
        failed++;
    end

    // Data outputs need not be known while idle, so they are only listed.
    $display("unknown bits at the end: dec_data %0d of 64, dec_status %0d of 8, cfg_rdata %0d of 32, scan_out %0d of 17",
             unknown_bits(dec_data, 64), unknown_bits({56'd0, dec_status}, 8),
             unknown_bits({32'd0, cfg_rdata}, 32), unknown_bits({47'd0, scan_out}, 17));

    if (edges[RESET][0] == 0 || edges[RESET][3] == 0 || edges[IDLE][0] == 0) begin
      $error("RESET X FAIL: no edge checked");
    end else if (failed != 0) begin
      for (int index = 0; index < OUTPUTS; index++)
        if (unknown[RESET][index] + wrong[RESET][index] + unknown[IDLE][index] + wrong[IDLE][index] != 0)
          $error("RESET X FAIL: %s unknown at %0d and wrong at %0d edges", names[index],
                 unknown[RESET][index] + unknown[IDLE][index], wrong[RESET][index] + wrong[IDLE][index]);
    end else begin
      $display("RESET X PASS: %0d control outputs known and at their values", OUTPUTS);
    end
    $finish;
  end

  initial begin : watchdog
    #(((CORE_RESET_CYCLES + CHECK_CORE_CYCLES) * CORE_PERIOD) + ((CFG_RESET_CYCLES + SETTLE_CFG_CYCLES) * CFG_PERIOD) + 100ns);
    $error("RESET X FAIL: timed out");
    $finish;
  end

endmodule
