// ==============================================================================
// ldpc_dec_smoke_tb.sv : top-level smoke bench against a model case
// ==============================================================================

`timescale 1ps / 1ps

module ldpc_dec_smoke_tb;

  localparam int CORE_HALF   = 417;
  localparam int CFG_HALF    = 2000;
  localparam int RESET_TIME  = 40;
  localparam int FRAME_BEATS = 90;
  localparam int SHOW_ERRORS = 10;

  // info.hex, one value a line
  localparam int INFO_BEATS          = 0;
  localparam int INFO_FRAMES_IN      = 1;
  localparam int INFO_FRAMES_OUT     = 2;
  localparam int INFO_MAX_ITER       = 3;
  localparam int INFO_OFFSET_V       = 4;
  localparam int INFO_OFFSET_C       = 5;

  // bounds of the figures
  localparam int LOOP_LIMIT      = 64;
  localparam int ITERATION_LIMIT = (ldpc_pkg::CNU_COUNT == 2) ? 1600 : 2950;

  logic        clk_core = 1'b0;
  logic        clk_cfg  = 1'b0;
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic        llr_valid;
  logic        llr_ready;
  logic [63:0] llr_data;
  logic        llr_last;
  logic        dec_valid;
  logic        dec_ready;
  logic [63:0] dec_data;
  logic        dec_last;
  logic [7:0]  dec_status;
  logic        cfg_req;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [16:0] scan_out;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(CFG_HALF) clk_cfg = ~clk_cfg;

  ldpc_dec u_dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .llr_data   (llr_data),
    .llr_last   (llr_last),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (dec_data),
    .dec_last   (dec_last),
    .dec_status (dec_status),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (17'd0),
    .scan_out   (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------------------
  string       case_dir;
  logic [31:0] info [8];
  logic [67:0] beats_in [$];
  logic [71:0] beats_out [$];
  int          valid_gap;
  int          ready_gap;
  longint      timeout_cycles;

  task automatic read_words(input string path, input int width, ref logic [71:0] words [$]);
    int          file;
    string       line;
    logic [71:0] word;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h", word) == 1) begin
        words.push_back(word & ((72'd1 << width) - 72'd1));
      end
    end
    $fclose(file);
  endtask

  task automatic load_case();
    logic [71:0] words [$];
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR given");
    end
    read_words({case_dir, "/info.hex"}, 32, words);
    if (words.size() < 8) begin
      $fatal(1, "info.hex holds %0d values, 8 expected", words.size());
    end
    for (int i = 0; i < 8; i++) begin
      info[i] = words[i][31:0];
    end
    words.delete();
    read_words({case_dir, "/in.hex"}, 68, words);
    foreach (words[i]) begin
      beats_in.push_back(words[i][67:0]);
    end
    words.delete();
    read_words({case_dir, "/out.hex"}, 72, words);
    beats_out = words;
    if (beats_in.size() != int'(info[INFO_BEATS])) begin
      $fatal(1, "in.hex holds %0d beats, info says %0d", beats_in.size(), info[INFO_BEATS]);
    end
    if (beats_out.size() != FRAME_BEATS * int'(info[INFO_FRAMES_OUT])) begin
      $fatal(1, "out.hex holds %0d beats, info says %0d frames", beats_out.size(), info[INFO_FRAMES_OUT]);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------------------
  // driven and sampled on the falling edge, away from the register edges
  task automatic cfg_access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read);
    @(negedge clk_cfg);
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = data;
    do begin
      @(negedge clk_cfg);
    end while (!cfg_ack);
    read    = cfg_rdata;
    cfg_req = 1'b0;
    do begin
      @(negedge clk_cfg);
    end while (cfg_ack);
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'd0, data);
  endtask

  // ----------------------------------------------------------------------------
  // Streams
  // ----------------------------------------------------------------------------
  int     sent;
  int     received;
  int     passed;
  int     failed;
  int     frames_done;
  longint cycle;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Both stream processes run on the clock edge, so they see the ports as
  // the design's registers do.
  logic   send_enable;
  int     send_position;

  always @(posedge clk_core) begin
    if (send_enable && (!llr_valid || llr_ready)) begin
      if (llr_valid) begin
        sent++;
      end
      if (send_position < beats_in.size() && (valid_gap == 0 || $urandom_range(99) >= valid_gap)) begin
        llr_valid     <= 1'b1;
        llr_data      <= beats_in[send_position][63:0];
        llr_last      <= beats_in[send_position][64];
        send_position <= send_position + 1;
      end else begin
        llr_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      dec_ready <= (ready_gap == 0) || ($urandom_range(99) >= ready_gap);
    end
    if (dec_valid && dec_ready) begin
      if (received < beats_out.size()) begin
        if ({dec_status, dec_data} === beats_out[received] && dec_last === (received % FRAME_BEATS == FRAME_BEATS - 1)) begin
          passed++;
        end else begin
          failed++;
          if (failed <= SHOW_ERRORS) begin
            $display("MISMATCH frame %0d beat %0d: got status %02h data %016h last %0b, expected status %02h data %016h",
                     received / FRAME_BEATS, received % FRAME_BEATS, dec_status, dec_data, dec_last,
                     beats_out[received][71:64], beats_out[received][63:0]);
          end
        end
      end else begin
        failed++;
        $display("EXTRA beat %0d: status %02h data %016h", received, dec_status, dec_data);
      end
      received++;
      if (dec_last) begin
        frames_done++;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------
  initial begin
    logic [31:0] value;
    logic [31:0] iteration_figure;
    logic [31:0] loop_figure;

    cycle     = 0;
    sent      = 0;
    send_enable   = 1'b0;
    send_position = 0;
    received  = 0;
    passed    = 0;
    failed    = 0;
    frames_done = 0;
    llr_valid = 1'b0;
    llr_data  = '0;
    llr_last  = 1'b0;
    dec_ready = 1'b0;
    cfg_req   = 1'b0;
    cfg_we    = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    if (!$value$plusargs("valid_gap=%d", valid_gap)) begin
      valid_gap = 20;
    end
    if (!$value$plusargs("ready_gap=%d", ready_gap)) begin
      ready_gap = 20;
    end
    load_case();
    timeout_cycles = 64'd20000 * longint'(info[INFO_FRAMES_IN]) * longint'(info[INFO_MAX_ITER] == 0 ? 1 : info[INFO_MAX_ITER]) + 64'd100000;

    repeat (RESET_TIME) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    repeat (RESET_TIME) @(posedge clk_core);

    cfg_read(8'h00, value);
    if (value !== 32'h4C445043) begin
      $display("ID read %08h", value);
      failed++;
    end
    cfg_write(8'h02, info[INFO_MAX_ITER]);
    cfg_write(8'h03, info[INFO_OFFSET_V]);
    cfg_write(8'h04, info[INFO_OFFSET_C]);

    send_enable = 1'b1;
    while (received < beats_out.size() && cycle < timeout_cycles) begin
      @(posedge clk_core);
    end

    repeat (200) @(posedge clk_core);
    if (received != beats_out.size()) begin
      $display("TIMEOUT after %0d cycles: %0d of %0d beats received, %0d of %0d sent",
               cycle, received, beats_out.size(), sent, beats_in.size());
      failed++;
    end

    cfg_read(8'h06, value);
    if (value != info[INFO_FRAMES_IN]) begin
      $display("FRAMES_IN reads %0d, expected %0d", value, info[INFO_FRAMES_IN]);
      failed++;
    end
    cfg_read(8'h07, value);
    if (value != info[INFO_FRAMES_OUT]) begin
      $display("FRAMES_OUT reads %0d, expected %0d", value, info[INFO_FRAMES_OUT]);
      failed++;
    end

    cfg_read(8'h0B, iteration_figure);
    cfg_read(8'h0C, loop_figure);
    $display("FIGURE iteration_cycles %0d", iteration_figure);
    $display("FIGURE posterior_loop_cycles %0d", loop_figure);
    $display("FIGURE cnu_units %0d", ldpc_pkg::CNU_COUNT);
    if (loop_figure > LOOP_LIMIT || iteration_figure > ITERATION_LIMIT) begin
      $display("figures over their bounds of %0d and %0d cycles", LOOP_LIMIT, ITERATION_LIMIT);
      failed++;
    end
    $display("frames out %0d of %0d, %0d cycles", frames_done, info[INFO_FRAMES_OUT], cycle);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "smoke run failed");
    end
    $finish;
  end

endmodule
