// ============================================================================
// activity_tb.sv : SRAM select and clock-gate checks of ldpc_dec
// ============================================================================

module activity_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int IN_FRAME_BEATS  = 360;
  localparam int OUT_FRAME_BEATS = 90;
  localparam int CNU_UNITS       = ldpc_pkg::CNU_COUNT;
  localparam int DEGREE          = ldpc_pkg::DEGREE;
  localparam int IN_DEPTH        = 8192;
  localparam int MAX_FRAMES      = 64;
  localparam int INFO_WORDS      = 8;

  localparam int  CORE_RESET_EDGES     = 16;
  localparam int  CORE_RESET_CFG_EDGES = 3;
  localparam int  CFG_RESET_EDGES      = 4;
  localparam int  RESET_ACTS           = 4;
  localparam int  CFG_TIMEOUT          = 200;
  localparam real CFG_HALF             = 2.0;
  localparam real CFG_PHASE            = 1.379;
  localparam real CFG_DRIVE            = 1.0;

  localparam logic [7:0] REG_MAX_ITER = 8'h02;
  localparam logic [7:0] REG_OFFSET_V = 8'h03;
  localparam logic [7:0] REG_OFFSET_C = 8'h04;

  // selects of a codeword
  localparam int SOFT_SYMBOLS     = 960;
  localparam int SOFT_WORDS       = 360;
  localparam int SOFT_MACRO_READS = 600;
  localparam int SYMBOL_BITS      = 24;
  localparam int WORD_BITS        = 64;
  localparam int BANK_FILL_WRITES = 240;
  localparam int BANK_DUMP_READS  = 240;
  localparam int CHECKS_PER_LAYER = 48;
  localparam int MESSAGE_WORDS    = 64;
  localparam int HD_WORDS         = 90;
  localparam int EDGES_IN_BANK [4][4] = '{'{2, 2, 3, 3}, '{2, 3, 3, 2}, '{3, 3, 2, 2}, '{3, 2, 2, 3}};

  // macro numbering
  localparam int MACROS     = 19;
  localparam int MACRO_CMSG = 0;
  localparam int MACRO_POST = 6;
  localparam int MACRO_SOFT = 14;
  localparam int MACRO_HD   = 18;

  // top-level gates
  localparam int GATE_SOFT      = 0;
  localparam int GATE_INTRINSIC = 1;
  localparam int GATE_BANKS     = 2;
  localparam int GATE_CMSG      = 3;
  localparam int GATE_OUTPUT    = 4;
  localparam int GATES          = 5;
  localparam int HISTORY        = 64;

  // Work windows in cycles: a gate may pass edge t only when its unit has
  // work from BEHIND cycles before t to AHEAD cycles after it.
  localparam int GATE_BEHIND [GATES] = '{8, 8, 16, 64, 8};
  localparam int GATE_AHEAD  [GATES] = '{4, 12, 12, 48, 8};

  // check-node unit gates, each at a fixed slot cycle
  localparam int SLOT_GATES   = 4;
  localparam int SLOT_GATE_AT [SLOT_GATES] = '{7, 22, 36, 51};
  localparam int POST_FIRST   = 8;
  localparam int POST_LAST    = 10;
  localparam int CNU_GATES    = SLOT_GATES + DEGREE;

  // check-node unit gates open for a window of slot cycles
  localparam int NETWORK_GATES  = 8;
  localparam int WINDOW_GATES   = 7 + NETWORK_GATES;
  localparam int WINDOW_NETWORK = 4;
  localparam int WINDOW_FIRST [WINDOW_GATES] = '{0, 0, 11, 22, 23, 25, 27, 29, 31, 33, 35, 37, 39, 40, 47};
  localparam int WINDOW_LAST  [WINDOW_GATES] = '{52, 6, 21, 29, 31, 33, 35, 37, 39, 41, 43, 45, 46, 50, 50};

  // Release 1.2 has none of the window gates, so the testbench is built
  // without their references where the RTL lacks them.
`ifdef ACTIVITY_NO_WINDOW_GATES
  localparam bit UNIT_GATES = 1'b0;
`else
  localparam bit UNIT_GATES = 1'b1;
`endif

  // u_gate_banks during a dump wait: closed from three drain cycles, three
  // of hold and two of registered select and enable after the decoding, and
  // allowed in the last cycles before the output macro is read out
  localparam int BANKS_CLOSE   = 8;
  localparam int BANKS_RELEASE = 3;

  // clocks of the idle window
  localparam int CLOCK_CORE   = 0;
  localparam int CLOCK_CFG    = 1;
  localparam int CLOCK_TOP    = 2;
  localparam int CLOCK_UNIT   = CLOCK_TOP + GATES;
  localparam int UNIT_CLOCKS  = CNU_GATES + WINDOW_GATES;
  localparam int CLOCKS       = CLOCK_UNIT + CNU_UNITS * UNIT_CLOCKS;
  localparam int IDLE_CYCLES  = 1000;
  localparam int IDLE_PERCENT = 10;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk_core   = 1'b0;
  logic        clk_cfg    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n  = 1'b0;
  logic        llr_valid  = 1'b0;
  logic        llr_ready;
  logic [63:0] llr_data   = '0;
  logic        llr_last   = 1'b0;
  logic        dec_valid;
  logic        dec_ready  = 1'b0;
  logic [63:0] dec_data;
  logic        dec_last;
  logic [7:0]  dec_status;
  logic        cfg_req    = 1'b0;
  logic        cfg_we     = 1'b0;
  logic [7:0]  cfg_addr   = '0;
  logic [31:0] cfg_wdata  = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en    = 1'b0;
  logic        scan_mode  = 1'b0;
  logic [16:0] scan_in    = '0;
  logic [16:0] scan_out;

  ldpc_dec dut (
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
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  string       test_name       = "";
  string       case_root       = "tests/cases";
  real         core_period     = 0.833333;
  real         core_high       = 0.416;
  real         core_low        = 0.417;
  real         core_drive      = 0.208;
  int          failures        = 0;
  int          report_limit    = 5;
  bit          finished        = 1'b0;
  bit          checks_on       = 1'b0;
  longint      core_cycle      = 0;
  longint      watchdog_cycles = 2000000;
  int          min_codewords   = 1;
  int unsigned random_state    = 32'h1234_5679;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Each kind of failure, its numbers left out, is reported a few times,
  // so that a flood of one kind does not hide the others.
  int kind_reports [string];

  function automatic void fail(string message);
    string kind;
    failures++;
    kind = message;
    for (int i = 0; i < kind.len(); i++)
      if (kind[i] >= "0" && kind[i] <= "9")
        kind[i] = "#";
    if (!kind_reports.exists(kind))
      kind_reports[kind] = 0;
    if (++kind_reports[kind] <= report_limit)
      $display("ACTIVITY FAIL at core cycle %0d: %s", core_cycle, message);
  endfunction

  event never;

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (failures == 0)
        $display("ACTIVITY PASS");
      else
        $display("ACTIVITY FAIL: %0d failures in test %s", failures, test_name);
    end
    $finish(0);
    @(never);
  endtask

  task automatic abort_run(string message);
    fail(message);
    finish_run();
  endtask

  // ==========================================================================
  // Clocks and drive points
  // ==========================================================================

  task automatic run_clocks();
    fork
      forever begin
        #(core_low) clk_core = 1'b1;
        #(core_high) clk_core = 1'b0;
      end
      begin
        #(CFG_PHASE);
        forever begin
          clk_cfg = 1'b1;
          #(CFG_HALF) clk_cfg = 1'b0;
          #(CFG_HALF);
        end
      end
    join_none
  endtask

  real last_core_drive = -1.0;
  real last_cfg_drive  = -1.0;

  task automatic core_tick();
    @(posedge clk_core);
    #(core_drive);
    last_core_drive = $realtime;
  endtask

  task automatic core_align();
    if ($realtime != last_core_drive)
      core_tick();
  endtask

  task automatic cfg_tick();
    @(posedge clk_cfg);
    #(CFG_DRIVE);
    last_cfg_drive = $realtime;
  endtask

  task automatic cfg_align();
    if ($realtime != last_cfg_drive)
      cfg_tick();
  endtask

  always @(posedge clk_core) begin
    core_cycle++;
    if (checks_on && core_cycle >= watchdog_cycles)
      abort_run($sformatf("watchdog: test %s still running after %0d core cycles", test_name, core_cycle));
  end

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  // An edge counts as inside a reset only when it comes strictly after the
  // pin fell.
  real fall_core_time       = -1.0;
  int  core_reset_edges     = 0;
  int  core_reset_cfg_edges = 0;
  int  cfg_reset_edges      = 0;
  int  core_resets          = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n && $realtime > fall_core_time)
      core_reset_edges++;
    else if (rst_core_n)
      core_reset_edges = 0;
  end

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n)
      cfg_reset_edges++;
    else
      cfg_reset_edges = 0;
    if (!rst_core_n && $realtime > fall_core_time)
      core_reset_cfg_edges++;
    else if (rst_core_n)
      core_reset_cfg_edges = 0;
  end

  task automatic assert_core_reset();
    fall_core_time = $realtime;
    rst_core_n = 1'b0;
    core_resets++;
  endtask

  // returns at the drive point where the pin rises
  task automatic hold_core_reset(int extra_cycles);
    do core_tick();
    while (core_reset_edges < CORE_RESET_EDGES + extra_cycles || core_reset_cfg_edges < CORE_RESET_CFG_EDGES);
    rst_core_n = 1'b1;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [67:0] in_mem   [IN_DEPTH];
  logic [71:0] out_mem  [MAX_FRAMES * OUT_FRAME_BEATS];
  logic [31:0] info_mem [16];
  logic [31:0] case_info [INFO_WORDS];
  int          case_frames = 0;
  int          frame_start  [MAX_FRAMES];
  int          frame_length [MAX_FRAMES];
  logic [7:0]  frame_status [MAX_FRAMES];

  task automatic require_file(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      abort_run($sformatf("case file %s is missing", path));
    $fclose(fd);
  endtask

  task automatic load_case(string name);
    string dir;
    int    beats;
    int    start;
    int    frame;

    dir = {case_root, "/", name};
    foreach (info_mem[i])
      info_mem[i] = '1;
    foreach (in_mem[i])
      in_mem[i] = '1;
    foreach (out_mem[i])
      out_mem[i] = '1;

    // info
    require_file({dir, "/info.hex"});
    $readmemh({dir, "/info.hex"}, info_mem);
    for (int w = 0; w < INFO_WORDS; w++) begin
      if ($isunknown(info_mem[w]) || info_mem[w] === '1)
        abort_run($sformatf("%s/info.hex has no word %0d", dir, w));
      case_info[w] = info_mem[w];
    end
    beats       = int'(info_mem[0]);
    case_frames = int'(info_mem[1]);
    if (beats < 1 || beats >= IN_DEPTH || case_frames < 1 || case_frames > MAX_FRAMES ||
        info_mem[2] != info_mem[1])
      abort_run($sformatf("%s/info.hex: %0d beats, %0d frames do not fit the testbench", dir, beats, case_frames));

    // input frames
    require_file({dir, "/in.hex"});
    $readmemh({dir, "/in.hex"}, in_mem);
    start = 0;
    frame = 0;
    for (int b = 0; b < beats; b++) begin
      if ($isunknown(in_mem[b]) || in_mem[b][67:65] != 3'b000)
        abort_run($sformatf("%s/in.hex is short or malformed at beat %0d", dir, b));
      if (in_mem[b][64]) begin
        if (frame >= case_frames)
          abort_run($sformatf("%s/in.hex holds more than %0d frames", dir, case_frames));
        frame_start[frame]  = start;
        frame_length[frame] = b + 1 - start;
        frame++;
        start = b + 1;
      end
    end
    if (start != beats || frame != case_frames || in_mem[beats] !== '1)
      abort_run($sformatf("%s/in.hex does not end its frames with beat %0d", dir, beats));

    // status of each output frame
    require_file({dir, "/out.hex"});
    $readmemh({dir, "/out.hex"}, out_mem);
    for (int f = 0; f < case_frames; f++) begin
      if ($isunknown(out_mem[f * OUT_FRAME_BEATS]) || out_mem[f * OUT_FRAME_BEATS] === '1)
        abort_run($sformatf("%s/out.hex is short at frame %0d", dir, f));
      frame_status[f] = out_mem[f * OUT_FRAME_BEATS][71:64];
    end
    $display("case %s: %0d beats, %0d frames", name, beats, case_frames);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic cfg_write(logic [7:0] address, logic [31:0] data);
    int waited;
    cfg_align();
    cfg_we    = 1'b1;
    cfg_addr  = address;
    cfg_wdata = data;
    cfg_req   = 1'b1;
    waited = 0;
    do begin
      cfg_tick();
      if (++waited > CFG_TIMEOUT)
        abort_run($sformatf("no cfg_ack for the write to %02h", address));
    end while (cfg_ack !== 1'b1);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      cfg_tick();
      if (++waited > CFG_TIMEOUT)
        abort_run($sformatf("cfg_ack stays 1 after the write to %02h", address));
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic program_case();
    cfg_write(REG_MAX_ITER, case_info[3]);
    cfg_write(REG_OFFSET_V, case_info[4]);
    cfg_write(REG_OFFSET_C, case_info[5]);
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================

  bit         in_abort       = 1'b0;
  bit         sender_busy    = 1'b0;
  int         gap_permille   = 0;
  int         ready_permille = 1000;
  bit         ready_held_low = 1'b0;
  logic [7:0] status_expected [$];
  int         port_beats_out  = 0;
  int         port_frames_out = 0;

  // beats of frame f, each held until taken; returns at once on in_abort
  task automatic send_frame(int f);
    int next;
    bit taken;
    next = 0;
    core_align();
    status_expected.push_back(frame_status[f]);
    while (next < frame_length[f] || llr_valid) begin
      if (in_abort) begin
        llr_valid = 1'b0;
        return;
      end
      if (!llr_valid && next < frame_length[f] && (draw() % 1000) >= gap_permille) begin
        {llr_last, llr_data} = in_mem[frame_start[f] + next][64:0];
        llr_valid = 1'b1;
        next++;
      end
      taken = llr_valid && llr_ready;
      core_tick();
      if (taken)
        llr_valid = 1'b0;
    end
  endtask

  task automatic send_frames(int first, int count);
    sender_busy = 1'b1;
    for (int i = 0; i < count && !in_abort; i++)
      send_frame((first + i) % case_frames);
    sender_busy = 1'b0;
  endtask

  task automatic drive_ready();
    forever begin
      core_tick();
      dec_ready = !ready_held_low && (draw() % 1000) < ready_permille;
    end
  endtask

  // frame status at the port, against the case
  always @(negedge clk_core) begin
    logic [7:0] expected;
    if (checks_on && rst_core_n && dec_valid === 1'b1 && dec_ready === 1'b1) begin
      if (port_beats_out == 0) begin
        if (status_expected.size() == 0)
          fail($sformatf("output frame with status %02h that no input frame asked for", dec_status));
        else begin
          expected = status_expected.pop_front();
          if (dec_status !== expected)
            fail($sformatf("output frame %0d has status %02h, the case gives %02h",
                           port_frames_out, dec_status, expected));
        end
      end
      port_beats_out++;
      if (port_beats_out == OUT_FRAME_BEATS) begin
        port_beats_out = 0;
        port_frames_out++;
      end
    end
  end

  task automatic wait_until_rest(longint limit_cycles, string what);
    longint waited;
    waited = 0;
    core_align();
    while (sender_busy || status_expected.size() != 0 || port_beats_out != 0) begin
      core_tick();
      if (++waited > limit_cycles)
        abort_run($sformatf("%s: %0d frames still owed after %0d cycles", what,
                            status_expected.size(), waited));
    end
  endtask

  task automatic start_frames(int first, int count);
    in_abort = 1'b0;
    core_align();
    fork
      send_frames(first, count);
    join_none
    core_tick();
  endtask

  // ==========================================================================
  // Macro and gate pins
  // ==========================================================================

  // A macro is selected when ce_in is 1 at a rising edge of its own clock,
  // which is exactly what its model acts on. The bits are collected at the
  // rising edge and read and cleared at the falling edge of clk_core.
  logic [MACROS-1:0] macro_read  = '0;
  logic [MACROS-1:0] macro_write = '0;
  logic [GATES-1:0]  gate_edge   = '0;
  logic [CNU_UNITS-1:0][CNU_GATES-1:0] cnu_gate_edge = '0;
  logic [CNU_UNITS-1:0][WINDOW_GATES-1:0] window_edge = '0;
  logic              core_edge   = 1'b0;
  int                soft_word [4];

`define ACTIVITY_MACRO(INDEX, PATH) \
  always @(posedge PATH.u_macro.clk) \
    if (PATH.u_macro.ce_in === 1'b1) begin \
      if (PATH.u_macro.we_in === 1'b1) \
        macro_write[INDEX] = 1'b1; \
      else \
        macro_read[INDEX] = 1'b1; \
    end

  `ACTIVITY_MACRO(0,  dut.u_cmsg_mem.u_ram_0)
  `ACTIVITY_MACRO(1,  dut.u_cmsg_mem.u_ram_1)
  `ACTIVITY_MACRO(2,  dut.u_cmsg_mem.u_ram_2)
  `ACTIVITY_MACRO(3,  dut.u_cmsg_mem.u_ram_3)
  `ACTIVITY_MACRO(4,  dut.u_cmsg_mem.u_ram_4)
  `ACTIVITY_MACRO(5,  dut.u_cmsg_mem.u_ram_5)
  `ACTIVITY_MACRO(6,  dut.u_post_bank_0.u_ram_lo)
  `ACTIVITY_MACRO(7,  dut.u_post_bank_0.u_ram_hi)
  `ACTIVITY_MACRO(8,  dut.u_post_bank_1.u_ram_lo)
  `ACTIVITY_MACRO(9,  dut.u_post_bank_1.u_ram_hi)
  `ACTIVITY_MACRO(10, dut.u_post_bank_2.u_ram_lo)
  `ACTIVITY_MACRO(11, dut.u_post_bank_2.u_ram_hi)
  `ACTIVITY_MACRO(12, dut.u_post_bank_3.u_ram_lo)
  `ACTIVITY_MACRO(13, dut.u_post_bank_3.u_ram_hi)
  `ACTIVITY_MACRO(14, dut.u_llr_in.u_soft_ram_0)
  `ACTIVITY_MACRO(15, dut.u_llr_in.u_soft_ram_1)
  `ACTIVITY_MACRO(16, dut.u_llr_in.u_soft_ram_2)
  `ACTIVITY_MACRO(17, dut.u_llr_in.u_soft_ram_3)
  `ACTIVITY_MACRO(18, dut.u_dec_out.u_hd_ram)

`undef ACTIVITY_MACRO

  // word of each soft-input read, even words in the even macro of a slot
`define ACTIVITY_SOFT_WORD(INDEX, PATH) \
  always @(posedge PATH.u_macro.clk) \
    if (PATH.u_macro.ce_in === 1'b1 && PATH.u_macro.we_in !== 1'b1) \
      soft_word[INDEX] = 2 * int'(PATH.u_macro.addr_in) + INDEX % 2;

  `ACTIVITY_SOFT_WORD(0, dut.u_llr_in.u_soft_ram_0)
  `ACTIVITY_SOFT_WORD(1, dut.u_llr_in.u_soft_ram_1)
  `ACTIVITY_SOFT_WORD(2, dut.u_llr_in.u_soft_ram_2)
  `ACTIVITY_SOFT_WORD(3, dut.u_llr_in.u_soft_ram_3)

`undef ACTIVITY_SOFT_WORD

  always @(posedge clk_core) core_edge = 1'b1;

  always @(posedge dut.u_gate_soft.gated_clk)      gate_edge[GATE_SOFT]      = 1'b1;
  always @(posedge dut.u_gate_intrinsic.gated_clk) gate_edge[GATE_INTRINSIC] = 1'b1;
  always @(posedge dut.u_gate_banks.gated_clk)     gate_edge[GATE_BANKS]     = 1'b1;
  always @(posedge dut.u_gate_cmsg.gated_clk)      gate_edge[GATE_CMSG]      = 1'b1;
  always @(posedge dut.u_gate_output.gated_clk)    gate_edge[GATE_OUTPUT]    = 1'b1;

  logic [CNU_UNITS-1:0] slot_start_now;

  for (genvar u = 0; u < CNU_UNITS; u++) begin : g_unit
    assign slot_start_now[u] = dut.slot_start[u];
    always @(posedge dut.g_cnu[u].u_cnu.u_gate_old.gated_clk)  cnu_gate_edge[u][0] = 1'b1;
    always @(posedge dut.g_cnu[u].u_cnu.u_gate_wait.gated_clk) cnu_gate_edge[u][1] = 1'b1;
    always @(posedge dut.g_cnu[u].u_cnu.u_gate_load.gated_clk) cnu_gate_edge[u][2] = 1'b1;
    always @(posedge dut.g_cnu[u].u_cnu.u_gate_out.gated_clk)  cnu_gate_edge[u][3] = 1'b1;
    for (genvar j = 0; j < DEGREE; j++) begin : g_edge
      always @(posedge dut.g_cnu[u].u_cnu.g_gate_post[j].u_gate_post.gated_clk)
        cnu_gate_edge[u][SLOT_GATES + j] = 1'b1;
    end

`ifndef ACTIVITY_NO_WINDOW_GATES
    begin : g_window
      always @(posedge dut.g_cnu[u].u_cnu.u_gate_unit.gated_clk)    window_edge[u][0]  = 1'b1;
      always @(posedge dut.g_cnu[u].u_cnu.u_gate_history.gated_clk) window_edge[u][1]  = 1'b1;
      always @(posedge dut.g_cnu[u].u_cnu.u_gate_list.gated_clk)    window_edge[u][2]  = 1'b1;
      always @(posedge dut.g_cnu[u].u_cnu.u_gate_stream.gated_clk)  window_edge[u][3]  = 1'b1;
      always @(posedge dut.g_cnu[u].u_cnu.u_gate_message.gated_clk) window_edge[u][12] = 1'b1;
      always @(posedge dut.g_cnu[u].u_cnu.u_gate_update.gated_clk)  window_edge[u][13] = 1'b1;
      always @(posedge dut.g_cnu[u].u_cnu.u_gate_group.gated_clk)   window_edge[u][14] = 1'b1;
      for (genvar n = 0; n < NETWORK_GATES; n++) begin : g_network
        always @(posedge dut.g_cnu[u].u_cnu.g_gate_network[n].u_gate_network.gated_clk)
          window_edge[u][WINDOW_NETWORK + n] = 1'b1;
      end
    end
`endif
  end

  function automatic string macro_name(int index);
    if (index < MACRO_POST)
      return $sformatf("u_cmsg_mem.u_ram_%0d", index - MACRO_CMSG);
    if (index < MACRO_SOFT)
      return $sformatf("u_post_bank_%0d.u_ram_%s", (index - MACRO_POST) / 2,
                       ((index - MACRO_POST) % 2 == 0) ? "lo" : "hi");
    if (index < MACRO_HD)
      return $sformatf("u_llr_in.u_soft_ram_%0d", index - MACRO_SOFT);
    return "u_dec_out.u_hd_ram";
  endfunction

  function automatic string gate_name(int g);
    case (g)
      GATE_SOFT:      return "u_gate_soft";
      GATE_INTRINSIC: return "u_gate_intrinsic";
      GATE_BANKS:     return "u_gate_banks";
      GATE_CMSG:      return "u_gate_cmsg";
      default:        return "u_gate_output";
    endcase
  endfunction

  function automatic string cnu_gate_name(int u, int g);
    case (g)
      0:       return $sformatf("g_cnu[%0d].u_cnu.u_gate_old", u);
      1:       return $sformatf("g_cnu[%0d].u_cnu.u_gate_wait", u);
      2:       return $sformatf("g_cnu[%0d].u_cnu.u_gate_load", u);
      3:       return $sformatf("g_cnu[%0d].u_cnu.u_gate_out", u);
      default: return $sformatf("g_cnu[%0d].u_cnu.g_gate_post[%0d].u_gate_post", u, g - SLOT_GATES);
    endcase
  endfunction

  function automatic string window_gate_name(int u, int w);
    case (w)
      0:       return $sformatf("g_cnu[%0d].u_cnu.u_gate_unit", u);
      1:       return $sformatf("g_cnu[%0d].u_cnu.u_gate_history", u);
      2:       return $sformatf("g_cnu[%0d].u_cnu.u_gate_list", u);
      3:       return $sformatf("g_cnu[%0d].u_cnu.u_gate_stream", u);
      12:      return $sformatf("g_cnu[%0d].u_cnu.u_gate_message", u);
      13:      return $sformatf("g_cnu[%0d].u_cnu.u_gate_update", u);
      14:      return $sformatf("g_cnu[%0d].u_cnu.u_gate_group", u);
      default: return $sformatf("g_cnu[%0d].u_cnu.g_gate_network[%0d].u_gate_network", u, w - WINDOW_NETWORK);
    endcase
  endfunction

  // clock nets by the hierarchical names of the clock table
  function automatic string clock_name(int c);
    int u;
    int g;
    if (c == CLOCK_CORE)
      return "clk_core";
    if (c == CLOCK_CFG)
      return "clk_cfg";
    if (c < CLOCK_UNIT)
      return {gate_name(c - CLOCK_TOP), ".gated_clk"};
    u = (c - CLOCK_UNIT) / UNIT_CLOCKS;
    g = (c - CLOCK_UNIT) % UNIT_CLOCKS;
    if (g < CNU_GATES)
      return {cnu_gate_name(u, g), ".gated_clk"};
    return {window_gate_name(u, g - CNU_GATES), ".gated_clk"};
  endfunction

  // edge of clock c in this cycle (clk_cfg is counted apart)
  function automatic bit clock_edge(int c);
    int u;
    int g;
    if (c == CLOCK_CORE)
      return core_edge;
    if (c == CLOCK_CFG)
      return 1'b0;
    if (c < CLOCK_UNIT)
      return gate_edge[c - CLOCK_TOP];
    u = (c - CLOCK_UNIT) / UNIT_CLOCKS;
    g = (c - CLOCK_UNIT) % UNIT_CLOCKS;
    if (g < CNU_GATES)
      return cnu_gate_edge[u][g];
    return window_edge[u][g - CNU_GATES];
  endfunction

  // ==========================================================================
  // Select accounting
  // ==========================================================================

  // last core cycle of each kind of work
  longint last_beat_in        = -1000;
  longint last_soft_read      = -1000;
  longint last_soft_select    = -1000;
  longint last_fill_write     = -1000;
  longint last_bank_select    = -1000;
  longint last_message_select = -1000;
  longint last_hd_select      = -1000;
  longint last_dec_valid      = -1000;
  longint last_slot_start     = -1000;

  // A codeword opens with the first soft-input read of its fill and closes
  // with its 90th hard-decision write, when every select of it is made.
  bit         codeword_open   = 1'b0;
  bit         codeword_decode = 1'b0;
  int         codeword_reads      [MACROS];
  int         codeword_writes     [MACROS];
  int         codeword_gate_edges [CNU_GATES];
  int         codeword_symbols = 0;
  int         whole_reads     [SOFT_WORDS];
  int         across_reads    [SOFT_WORDS];
  int         soft_writes     [4];
  int         soft_expected   [4];
  int         hd_reads        = 0;
  int         hd_writes       = 0;
  int         hd_frames_held  = 0;
  bit         scan_before     = 1'b0;
  int         in_beat         = 0;
  int         frames_in       = 0;
  int         frames_out      = 0;
  int         good_frames_out = 0;
  int         out_beat_count  = 0;
  int         layer_queue     [$];
  logic [7:0] status_queue    [$];

  // totals of the run
  int     codewords_checked = 0;
  int     decoded_frames    = 0;
  int     rest_checks       = 0;
  int     layers_max        = 0;
  longint gate_checks       = 0;
  longint reset_edges_seen  = 0;
  longint scan_edges_seen   = 0;
  longint dump_wait_cycles  = 0;
  longint slot_gate_edges   = 0;
  longint window_gate_edges = 0;

  function automatic void clear_codeword();
    codeword_open   = 1'b0;
    codeword_decode = 1'b0;
    foreach (codeword_reads[m]) begin
      codeword_reads[m]  = 0;
      codeword_writes[m] = 0;
    end
    foreach (codeword_gate_edges[g])
      codeword_gate_edges[g] = 0;
    codeword_symbols = 0;
    foreach (whole_reads[w]) begin
      whole_reads[w]  = 0;
      across_reads[w] = 0;
    end
  endfunction

  function automatic void clear_accounting();
    clear_codeword();
    foreach (soft_writes[s]) begin
      soft_writes[s]   = 0;
      soft_expected[s] = 0;
    end
    hd_reads        = 0;
    hd_writes       = 0;
    hd_frames_held  = 0;
    in_beat         = 0;
    frames_in       = 0;
    frames_out      = 0;
    good_frames_out = 0;
    out_beat_count  = 0;
    layer_queue.delete();
    status_queue.delete();
  endfunction

  initial clear_accounting();

  function automatic int edges_in(int bank, int layers);
    int total;
    total = 0;
    for (int l = 0; l < layers; l++)
      total += EDGES_IN_BANK[l % 4][bank];
    return total;
  endfunction

  // symbols that lie wholly in word w, and whether one crosses from w to w + 1
  function automatic int symbols_within(int w);
    int count;
    count = 0;
    for (int i = (WORD_BITS * w) / SYMBOL_BITS; i <= (WORD_BITS * w + WORD_BITS - 1) / SYMBOL_BITS; i++)
      if (SYMBOL_BITS * i >= WORD_BITS * w && SYMBOL_BITS * i + SYMBOL_BITS - 1 <= WORD_BITS * w + WORD_BITS - 1)
        count++;
    return count;
  endfunction

  function automatic bit symbol_across(int w);
    return w >= 0 && w < SOFT_WORDS - 1 && (WORD_BITS * (w + 1)) % SYMBOL_BITS != 0;
  endfunction

  // A fill read is one symbol, for which it selects the macro of each word
  // that holds its bits. Words are counted against the symbols they hold,
  // since the read order of the fill is not given.
  function automatic void check_soft_read(logic [3:0] reads);
    int slot;
    int first;
    int second;
    if (reads[1:0] != '0 && reads[3:2] != '0) begin
      fail($sformatf("codeword %0d: one soft-input read selects macros of both slots", codewords_checked));
      return;
    end
    slot = (reads[3:2] != '0) ? 1 : 0;
    codeword_symbols++;
    if (reads[2 * slot] && reads[2 * slot + 1]) begin
      first  = (soft_word[2 * slot] < soft_word[2 * slot + 1]) ? soft_word[2 * slot] : soft_word[2 * slot + 1];
      second = (soft_word[2 * slot] < soft_word[2 * slot + 1]) ? soft_word[2 * slot + 1] : soft_word[2 * slot];
      if (second != first + 1 || !symbol_across(first))
        fail($sformatf("codeword %0d: a soft-input read selects words %0d and %0d, which hold no symbol together",
                       codewords_checked, first, second));
      else if (++across_reads[first] > 1)
        fail($sformatf("codeword %0d: the symbol across words %0d and %0d is read %0d times",
                       codewords_checked, first, second, across_reads[first]));
    end else begin
      first = reads[2 * slot] ? soft_word[2 * slot] : soft_word[2 * slot + 1];
      if (first < 0 || first >= SOFT_WORDS)
        fail($sformatf("codeword %0d: a soft-input read of word %0d, outside the frame", codewords_checked, first));
      else if (++whole_reads[first] > symbols_within(first))
        fail($sformatf("codeword %0d: word %0d is read alone %0d times, for %0d symbols that lie wholly in it",
                       codewords_checked, first, whole_reads[first], symbols_within(first)));
    end
  endfunction

  // every symbol of the fill read once
  function automatic void check_fill_symbols();
    int wrong;
    int first;
    wrong = 0;
    first = -1;
    for (int w = 0; w < SOFT_WORDS; w++)
      if (whole_reads[w] != symbols_within(w) || across_reads[w] != int'(symbol_across(w))) begin
        wrong++;
        if (first < 0)
          first = w;
      end
    if (codeword_symbols != SOFT_SYMBOLS || wrong > 0)
      fail($sformatf("codeword %0d: %0d soft-input reads for %0d symbols, %0d words read other than their symbols ask, the first word %0d",
                     codewords_checked, codeword_symbols, SOFT_SYMBOLS, wrong, first));
  endfunction

  function automatic void check_count(int m, int reads, int writes);
    if (codeword_reads[m] != reads || codeword_writes[m] != writes)
      fail($sformatf("codeword %0d: %s has %0d reads and %0d writes, expected %0d and %0d",
                     codewords_checked, macro_name(m), codeword_reads[m], codeword_writes[m],
                     reads, writes));
  endfunction

  // layer counts against the iterations and convergence of the frames sent
  function automatic void match_layers();
    int         layers;
    int         iterations;
    logic [7:0] status;
    while (layer_queue.size() > 0 && status_queue.size() > 0) begin
      layers     = layer_queue.pop_front();
      status     = status_queue.pop_front();
      iterations = int'(status[7:3]);
      if (iterations != (layers + 3) / 4 || (status[0] !== 1'b1 && layers != 4 * iterations) ||
          (status[0] === 1'b1 && layers < 4))
        fail($sformatf("a codeword of %0d layers left with status %02h", layers, status));
    end
  endfunction

  function automatic void close_codeword();
    int slot;
    int layers;
    int edges;

    // soft input of one slot
    slot = (codeword_reads[MACRO_SOFT + 2] + codeword_reads[MACRO_SOFT + 3] > 0) ? 1 : 0;
    for (int s = 0; s < 4; s++)
      if (codeword_reads[MACRO_SOFT + s] != ((s / 2 == slot) ? SOFT_MACRO_READS : 0))
        fail($sformatf("codeword %0d: %s has %0d reads in the fill, expected %0d for slot %0d",
                       codewords_checked, macro_name(MACRO_SOFT + s), codeword_reads[MACRO_SOFT + s],
                       (s / 2 == slot) ? SOFT_MACRO_READS : 0, slot));
    check_fill_symbols();

    // layers from the message writes
    layers = codeword_writes[MACRO_CMSG] / MESSAGE_WORDS;
    if (layers < 1 || codeword_writes[MACRO_CMSG] % MESSAGE_WORDS != 0)
      fail($sformatf("codeword %0d: %0d message writes to %s are no whole number of layers",
                     codewords_checked, codeword_writes[MACRO_CMSG], macro_name(MACRO_CMSG)));
    if (layers > layers_max)
      layers_max = layers;

    // message, posterior and hard-decision macros
    for (int c = 0; c < 6; c++)
      check_count(MACRO_CMSG + c, MESSAGE_WORDS * ((layers > 4) ? layers - 4 : 0), MESSAGE_WORDS * layers);
    for (int b = 0; b < 4; b++) begin
      edges = CHECKS_PER_LAYER * edges_in(b, layers);
      check_count(MACRO_POST + 2 * b, edges + BANK_DUMP_READS, BANK_FILL_WRITES + edges);
      check_count(MACRO_POST + 2 * b + 1, edges, BANK_FILL_WRITES + edges);
    end
    check_count(MACRO_HD, 0, HD_WORDS);

    // one edge of each check-node gate for every check
    for (int g = 0; g < CNU_GATES; g++)
      if (codeword_gate_edges[g] != CHECKS_PER_LAYER * layers)
        fail($sformatf("codeword %0d: %s and its twins passed %0d edges for %0d checks",
                       codewords_checked, cnu_gate_name(0, g), codeword_gate_edges[g],
                       CHECKS_PER_LAYER * layers));

    layer_queue.push_back(layers);
    match_layers();
    codewords_checked++;
    clear_codeword();
  endfunction

  // every frame taken since the last core reset has left
  function automatic void check_at_rest();
    if (codeword_open)
      close_codeword();
    for (int s = 0; s < 4; s++)
      if (soft_writes[s] != soft_expected[s])
        fail($sformatf("%s has %0d writes for the beats taken, expected %0d",
                       macro_name(MACRO_SOFT + s), soft_writes[s], soft_expected[s]));
    if (hd_reads != HD_WORDS * good_frames_out)
      fail($sformatf("%s has %0d reads for %0d decoded frames sent, expected %0d",
                     macro_name(MACRO_HD), hd_reads, good_frames_out, HD_WORDS * good_frames_out));
    if (layer_queue.size() != 0 || status_queue.size() != 0)
      fail($sformatf("%0d codewords decoded without a frame sent, %0d frames sent without a codeword",
                     layer_queue.size(), status_queue.size()));
    rest_checks++;
  endfunction

  function automatic void account_selects();
    // port beats, taken at the next edge
    if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
      if (in_beat < IN_FRAME_BEATS)
        soft_expected[2 * (frames_in % 2) + in_beat % 2]++;
      in_beat++;
      last_beat_in = core_cycle + 1;
      if (llr_last === 1'b1) begin
        frames_in++;
        in_beat = 0;
      end
    end
    if (dec_valid === 1'b1)
      last_dec_valid = core_cycle;

    // A fill read after a complete fill opens the next codeword, closing
    // the last one if its dump never ended.
    if (macro_read[MACRO_SOFT +: 4] != '0) begin
      if (codeword_open && codeword_symbols >= SOFT_SYMBOLS)
        close_codeword();
      codeword_open  = 1'b1;
      last_soft_read = core_cycle;
      check_soft_read(macro_read[MACRO_SOFT +: 4]);
    end

    for (int m = 0; m < MACROS; m++) begin
      if (macro_read[m] || macro_write[m]) begin
        if (m >= MACRO_SOFT && m < MACRO_HD) begin
          last_soft_select = core_cycle;
          if (macro_write[m])
            soft_writes[m - MACRO_SOFT]++;
          else
            codeword_reads[m]++;
        end else if (m == MACRO_HD && macro_read[m]) begin
          last_hd_select = core_cycle;
          hd_reads++;
        end else begin
          if (!codeword_open)
            fail($sformatf("%s selected outside a codeword", macro_name(m)));
          if (macro_write[m])
            codeword_writes[m]++;
          else
            codeword_reads[m]++;
          if (m < MACRO_POST) begin
            last_message_select = core_cycle;
            if (macro_write[m])
              codeword_decode = 1'b1;
          end else if (m < MACRO_SOFT) begin
            last_bank_select = core_cycle;
            if (!codeword_decode && macro_write[m])
              last_fill_write = core_cycle;
          end else begin
            last_hd_select = core_cycle;
            hd_writes++;
            if (codeword_writes[MACRO_HD] == HD_WORDS) begin
              hd_frames_held++;
              close_codeword();
            end
          end
        end
      end
    end

    // output frames, the beat moving at the next edge
    if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
      out_beat_count++;
      if (out_beat_count == OUT_FRAME_BEATS) begin
        out_beat_count = 0;
        frames_out++;
        if (dec_status[1] !== 1'b1) begin
          good_frames_out++;
          decoded_frames++;
          hd_frames_held--;
          status_queue.push_back(dec_status);
          match_layers();
        end
        if (frames_out == frames_in && in_beat == 0)
          check_at_rest();
      end
    end
  endfunction

  // ==========================================================================
  // Gate windows
  // ==========================================================================

  logic [HISTORY-1:0] gate_history [GATES];
  logic [HISTORY-1:0] quiet_history   = '1;
  logic [HISTORY-1:0] decode_history  = '0;
  logic [HISTORY-1:0] waiting_history = '0;
  logic [HISTORY-1:0] slot_history [CNU_UNITS];
  int                 history_cycles  = 0;
  int                 since_core_rise = 0;

  initial begin
    foreach (gate_history[g])
      gate_history[g] = '0;
    foreach (slot_history[u])
      slot_history[u] = '0;
  end

  function automatic longint latest(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint last_work(int g);
    case (g)
      GATE_SOFT:      return latest(last_beat_in, last_soft_select);
      GATE_INTRINSIC: return latest(last_soft_read, last_fill_write);
      GATE_BANKS:     return latest(last_bank_select, last_soft_read);
      GATE_CMSG:      return last_message_select;
      default:        return latest(last_hd_select, last_dec_valid);
    endcase
  endfunction

  // The banks and the output gate are allowed from the first message write
  // of a codeword until its 90th hard-decision write, except that the banks
  // must close while the dump waits for the output macro to be read out.
  // An edge is not judged when a reset or scan_en comes within its window,
  // since either can cut off the work that would have followed.
  function automatic void check_gates();
    int     ahead;
    bit     decoded;
    bit     waiting;
    longint edge_cycle;

    since_core_rise = rst_core_n ? since_core_rise + 1 : 0;
    if (slot_start_now != '0)
      last_slot_start = core_cycle;
    decoded = codeword_open && codeword_decode && codeword_writes[MACRO_HD] < HD_WORDS;
    waiting = decoded && codeword_writes[MACRO_HD] == 0 && hd_writes > hd_reads &&
              latest(latest(last_message_select, last_bank_select), last_slot_start) < core_cycle - BANKS_CLOSE;
    if (waiting)
      dump_wait_cycles++;
    quiet_history   = {quiet_history[HISTORY-2:0],
                       !rst_core_n || since_core_rise <= RESET_ACTS || scan_en || scan_before};
    decode_history  = {decode_history[HISTORY-2:0], decoded};
    waiting_history = {waiting_history[HISTORY-2:0], waiting};
    for (int g = 0; g < GATES; g++)
      gate_history[g] = {gate_history[g][HISTORY-2:0], gate_edge[g]};
    if (++history_cycles < HISTORY)
      return;

    for (int g = 0; g < GATES; g++) begin
      ahead      = GATE_AHEAD[g];
      edge_cycle = core_cycle - ahead;
      if (!gate_history[g][ahead] || (quiet_history & ((64'd1 << (ahead + 1)) - 64'd1)) != '0)
        continue;

      // The wait must also go on for a few cycles after the edge, because
      // the dump may open the gate as the output macro's last read is made.
      if (g == GATE_BANKS && waiting_history[ahead] && waiting_history[ahead - BANKS_RELEASE])
        fail($sformatf("u_gate_banks passed the edge of core cycle %0d while the dump waited for the output macro",
                       edge_cycle));
      else if (last_work(g) < edge_cycle - GATE_BEHIND[g] &&
               !((g == GATE_BANKS || g == GATE_OUTPUT) && decode_history[ahead]))
        fail($sformatf("%s passed the edge of core cycle %0d with its unit idle", gate_name(g), edge_cycle));
    end
    gate_checks++;
  endfunction

  // A window gate passes the edge that ends cycle c of a check for every c
  // from its first to its last slot cycle, and no other edge.
  function automatic void check_windows(int u);
    bit expected;
    for (int w = 0; w < WINDOW_GATES; w++) begin
      expected = |(slot_history[u] >> (WINDOW_FIRST[w] + 1) &
                   ((64'd1 << (WINDOW_LAST[w] - WINDOW_FIRST[w] + 1)) - 64'd1));
      if (window_edge[u][w] && !expected)
        fail($sformatf("%s passed the edge of core cycle %0d outside its window", window_gate_name(u, w), core_cycle));
      else if (!window_edge[u][w] && expected)
        fail($sformatf("%s held the edge of core cycle %0d inside its window", window_gate_name(u, w), core_cycle));
      if (window_edge[u][w])
        window_gate_edges++;
    end
  endfunction

  // A check-node gate passes an edge only at its slot cycle of a check of
  // its own unit. The edge that ends slot cycle c comes c + 1 cycles after
  // the sample of slot_start.
  function automatic void check_cnu_gates();
    bit matched;
    for (int u = 0; u < CNU_UNITS; u++) begin
      slot_history[u] = {slot_history[u][HISTORY-2:0], slot_start_now[u] === 1'b1};
      if (!rst_core_n || since_core_rise <= RESET_ACTS || scan_en || scan_before) begin
        slot_history[u] = '0;
        continue;
      end
      if (UNIT_GATES)
        check_windows(u);
      for (int g = 0; g < CNU_GATES; g++) begin
        if (!cnu_gate_edge[u][g])
          continue;
        if (g < SLOT_GATES)
          matched = slot_history[u][SLOT_GATE_AT[g] + 1];
        else
          matched = |slot_history[u][POST_LAST + 1 : POST_FIRST + 1];
        if (!matched)
          fail($sformatf("%s passed the edge of core cycle %0d outside its slot cycle",
                         cnu_gate_name(u, g), core_cycle));
        if (codeword_open)
          codeword_gate_edges[g]++;
        else
          fail($sformatf("%s passed the edge of core cycle %0d outside a codeword", cnu_gate_name(u, g), core_cycle));
        slot_gate_edges++;
      end
    end
  endfunction

  // ==========================================================================
  // Idle clocks
  // ==========================================================================

  string  clock_table = "tests/cases/activity/clock_bits.txt";
  int     clock_bits  [CLOCKS];
  bit     clock_listed [CLOCKS];
  longint idle_edges  [CLOCKS];
  longint idle_first  = -1;
  longint idle_last   = -1;
  bit     idle_checked = 1'b0;

  // Every clock net of the table must be one that the testbench observes,
  // and every observed clock must be in the table.
  task automatic load_clock_table();
    int    fd;
    int    line_number;
    int    bits;
    int    found;
    string line;
    string name;
    string unlisted;
    string absent;

    foreach (clock_bits[c]) begin
      clock_bits[c]   = 0;
      clock_listed[c] = 1'b0;
    end
    fd = $fopen(clock_table, "r");
    if (fd == 0)
      abort_run($sformatf("clock table %s is missing", clock_table));
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (line_number == 1) begin
        if (line.substr(0, 14) != "// generated by")
          fail($sformatf("%s does not name its generator on its first line", clock_table));
        continue;
      end
      if ($sscanf(line, "%s %d", name, bits) != 2 || bits < 0) begin
        fail($sformatf("%s line %0d is not a clock and a bit count", clock_table, line_number));
        continue;
      end
      found = -1;
      for (int c = 0; c < CLOCKS; c++)
        if (clock_name(c) == name)
          found = c;
      if (found < 0 || clock_listed[found])
        fail($sformatf("clock %s of the clock table is not observed by the testbench", name));
      else begin
        clock_bits[found]   = bits;
        clock_listed[found] = 1'b1;
      end
    end
    $fclose(fd);

    unlisted = "";
    absent   = "";
    for (int c = 0; c < CLOCKS; c++) begin
      if (!clock_listed[c])
        unlisted = {unlisted, " ", clock_name(c)};
      if (!UNIT_GATES && c >= CLOCK_UNIT && (c - CLOCK_UNIT) % UNIT_CLOCKS >= CNU_GATES)
        absent = {absent, " ", clock_name(c)};
    end
    if (unlisted != "")
      fail($sformatf("clocks of the testbench missing from the clock table:%s", unlisted));
    if (absent != "")
      fail($sformatf("clocks that cannot be observed, since the RTL has no such gate:%s", absent));
  endtask

  function automatic void count_idle_edges();
    if (core_cycle < idle_first || core_cycle > idle_last)
      return;
    for (int c = 0; c < CLOCKS; c++)
      if (clock_edge(c))
        idle_edges[c]++;
  endfunction

  always @(posedge clk_cfg)
    if (core_cycle >= idle_first && core_cycle <= idle_last)
      idle_edges[CLOCK_CFG]++;

  // At most a tenth of the registers may take a clock edge in a window of
  // idle cycles after the last frame, the scan_en pulse and the gate hold.
  task automatic idle_window();
    longint total;
    longint clocked;
    string  clocks;

    core_align();
    foreach (idle_edges[c])
      idle_edges[c] = 0;
    idle_first = core_cycle + 1;
    idle_last  = core_cycle + IDLE_CYCLES;
    repeat (IDLE_CYCLES + 1) core_tick();

    total   = 0;
    clocked = 0;
    clocks  = "";
    for (int c = 0; c < CLOCKS; c++) begin
      total += clock_bits[c];
      if (idle_edges[c] > 0) begin
        clocked += clock_bits[c];
        clocks = {clocks, $sformatf(" %s (%0d bits, %0d edges)", clock_name(c), clock_bits[c], idle_edges[c])};
      end
    end
    $display("checked: idle window of %0d cycles from core cycle %0d, %0d of %0d register bits clocked:%s",
             IDLE_CYCLES, idle_first, clocked, total, clocks);
    if (total == 0)
      fail("the clock table gives no register bits");
    else if (clocked * 100 > total * IDLE_PERCENT)
      fail($sformatf("idle window from core cycle %0d: %0d of %0d register bits took a clock edge, more than %0d%%",
                     idle_first, clocked, total, IDLE_PERCENT));
    idle_checked = 1'b1;
  endtask

  // ==========================================================================
  // Reset and scan rules
  // ==========================================================================

  // From the fourth edge of a core reset no macro is selected and every
  // gate passes every edge. While scan_en is 1 every gate passes every edge.
  function automatic void check_forced_open(string why);
    for (int g = 0; g < GATES; g++)
      if (!gate_edge[g])
        fail($sformatf("%s held closed %s", gate_name(g), why));
    for (int u = 0; u < CNU_UNITS; u++) begin
      for (int g = 0; g < CNU_GATES; g++)
        if (!cnu_gate_edge[u][g])
          fail($sformatf("%s held closed %s", cnu_gate_name(u, g), why));
      for (int w = 0; w < WINDOW_GATES; w++)
        if (UNIT_GATES && !window_edge[u][w])
          fail($sformatf("%s held closed %s", window_gate_name(u, w), why));
    end
  endfunction

  function automatic bit in_reset_rule();
    if (rst_core_n)
      return 1'b0;
    if (core_reset_edges >= RESET_ACTS) begin
      for (int m = 0; m < MACROS; m++)
        if (macro_read[m] || macro_write[m])
          fail($sformatf("%s selected at edge %0d of a core reset", macro_name(m), core_reset_edges));
      check_forced_open($sformatf("at edge %0d of a core reset", core_reset_edges));
      reset_edges_seen++;
    end
    return 1'b1;
  endfunction

  always @(negedge clk_core) begin
    if (checks_on) begin
      if (in_reset_rule()) begin
        clear_accounting();
        since_core_rise = 0;
        check_gates();
        check_cnu_gates();
      end else begin
        if (scan_en === 1'b1 && scan_before) begin
          check_forced_open("while scan_en is 1");
          scan_edges_seen++;
        end
        account_selects();
        check_gates();
        check_cnu_gates();
      end
    end
    count_idle_edges();
    scan_before   = (scan_en === 1'b1);
    macro_read    = '0;
    macro_write   = '0;
    gate_edge     = '0;
    cnu_gate_edge = '0;
    window_edge   = '0;
    core_edge     = 1'b0;
  end

  // ==========================================================================
  // Planted faults
  // ==========================================================================

`ifdef ACTIVITY_PLANT_GATE
  // The message store's gate is held open for 8 cycles while all is at
  // rest. The force is put on the cell's pin, since Verilator can merge the
  // wrapper's port into the driving expression, where a force would not
  // act, and the pin is forced back to 0 before its release, as the design
  // drives it at rest.
  task automatic plant_fault();
    core_align();
    $display("plant: u_gate_cmsg enable forced to 1 from core cycle %0d", core_cycle);
    force dut.u_gate_cmsg.u_icg.ENA = 1'b1;
    repeat (8) core_tick();
    force dut.u_gate_cmsg.u_icg.ENA = 1'b0;
    release dut.u_gate_cmsg.u_icg.ENA;
    repeat (HISTORY) core_tick();
  endtask
`elsif ACTIVITY_PLANT_SELECT
  // One read of a message macro in an idle cycle of the second codeword's
  // decoding, so its count is off by one. The cycle is one in which the
  // design leaves the macro deselected at this edge and the next. The pin is
  // forced back to 0 before its release, because a released pin keeps the
  // forced value until its driver next changes.
  task automatic plant_fault();
    wait (codewords_checked >= 1 && codeword_decode);
    @(negedge clk_core);
    while (dut.u_cmsg_mem.enable_q[3] !== 1'b0 || dut.u_cmsg_mem.g_macro[3].read_hit !== 1'b0 ||
           dut.u_cmsg_mem.g_macro[3].write_hit !== 1'b0)
      @(negedge clk_core);
    $display("plant: u_cmsg_mem.u_ram_3 ce_in forced to 1 from core cycle %0d", core_cycle);
    force dut.u_cmsg_mem.u_ram_3.u_macro.ce_in = 1'b1;
    @(negedge clk_core);
    force dut.u_cmsg_mem.u_ram_3.u_macro.ce_in = 1'b0;
    release dut.u_cmsg_mem.u_ram_3.u_macro.ce_in;
  endtask
`elsif ACTIVITY_PLANT_NETWORK
  // The first network gate opens one cycle before the window of a check,
  // in a cycle that no other check has in that window. At the release the
  // design drives the pin to 1 itself.
  task automatic plant_fault();
    wait (codeword_decode);
    core_align();
    while (dut.slot_start[0] !== 1'b1)
      core_tick();
    repeat (WINDOW_FIRST[WINDOW_NETWORK] - 1) core_tick();
    $display("plant: g_cnu[0].u_cnu.g_gate_network[0].u_gate_network enable forced to 1 in core cycle %0d",
             core_cycle);
    force dut.g_cnu[0].u_cnu.g_gate_network[0].u_gate_network.u_icg.ENA = 1'b1;
    core_tick();
    release dut.g_cnu[0].u_cnu.g_gate_network[0].u_gate_network.u_icg.ENA;
  endtask
`elsif ACTIVITY_PLANT_SOFT
  // A fill read of the even soft-input macro alone also selects the odd
  // one. The pin is then forced to its driver's value before the release.
  task automatic plant_fault();
    bit driven;
    wait (codeword_open && codeword_symbols > 100);
    @(negedge clk_core);
    while (dut.u_llr_in.u_soft_ram_0.u_macro.ce_in !== 1'b1 || dut.u_llr_in.u_soft_ram_0.u_macro.we_in !== 1'b0 ||
           dut.u_llr_in.u_soft_ram_1.u_macro.ce_in !== 1'b0)
      @(negedge clk_core);
    $display("plant: u_llr_in.u_soft_ram_1 ce_in forced to 1 from core cycle %0d", core_cycle);
    force dut.u_llr_in.u_soft_ram_1.u_macro.ce_in = 1'b1;
    @(negedge clk_core);
    driven = dut.u_llr_in.enable_q[1];
    if (driven)
      force dut.u_llr_in.u_soft_ram_1.u_macro.ce_in = 1'b1;
    else
      force dut.u_llr_in.u_soft_ram_1.u_macro.ce_in = 1'b0;
    release dut.u_llr_in.u_soft_ram_1.u_macro.ce_in;
  endtask
`elsif ACTIVITY_PLANT_BANKS
  // u_gate_banks held open for 8 cycles while a finished codeword waits
  // for the output macro, when the design drives its enable to 0.
  task automatic plant_fault();
    wait (dump_wait_cycles > 50);
    core_align();
    $display("plant: u_gate_banks enable forced to 1 from core cycle %0d", core_cycle);
    force dut.u_gate_banks.u_icg.ENA = 1'b1;
    repeat (8) core_tick();
    force dut.u_gate_banks.u_icg.ENA = 1'b0;
    release dut.u_gate_banks.u_icg.ENA;
  endtask
`endif

  // ==========================================================================
  // Runs
  // ==========================================================================

  function automatic longint frame_budget(int f);
    return longint'(int'(frame_status[f][7:3]) + 2) * 3500 + 4000;
  endfunction

  function automatic longint case_budget();
    longint budget;
    budget = 0;
    for (int f = 0; f < case_frames; f++)
      budget += frame_budget(f);
    return budget;
  endfunction

  // every frame of the case, with gaps and back-pressure
  task automatic test_stream(string name, int gaps, int ready);
    load_case(name);
    program_case();
    gap_permille   = gaps;
    ready_permille = ready;
    start_frames(0, case_frames);
    wait_until_rest(case_budget(), name);
  endtask

  // Core resets at points of a codeword's life, each followed by two frames
  // that must decode whole. The points are counted in selects of one macro.
  task automatic reset_at(string point, int amount, int first, int extra_cycles);
    longint waited;
    bit     reached;
    waited = 0;
    start_frames(first, 2);
    do begin
      case (point)
        "beats":  reached = soft_writes[0] + soft_writes[1] + soft_writes[2] + soft_writes[3] >= amount;
        "fill":   reached = codeword_reads[MACRO_SOFT] + codeword_reads[MACRO_SOFT + 2] >= amount;
        "decode": reached = codeword_writes[MACRO_CMSG] >= amount;
        "dump":   reached = codeword_writes[MACRO_HD] >= amount;
        "send":   reached = port_beats_out >= amount;
        "queued": reached = frames_in >= 2 && codeword_writes[MACRO_CMSG] >= amount;
        default:  abort_run($sformatf("unknown reset point %s", point));
      endcase
      if (!reached)
        core_tick();
      if (++waited > 4 * frame_budget(first))
        abort_run($sformatf("reset point %s %0d never reached", point, amount));
    end while (!reached);

    in_abort = 1'b1;
    assert_core_reset();
    $display("core reset at %s %0d, core cycle %0d", point, amount, core_cycle);
    core_tick();
    wait (!sender_busy);
    status_expected.delete();
    port_beats_out = 0;
    hold_core_reset(extra_cycles);
    start_frames((first + 1) % case_frames, 2);
    wait_until_rest(4 * frame_budget(2), {"frames after a reset at ", point});
  endtask

  task automatic test_reset();
    load_case("reset");
    program_case();
    gap_permille   = 20;
    ready_permille = 800;
    reset_at("beats",  137,                  0, 0);
    reset_at("fill",   400,                  1, 5);
    reset_at("decode", 2 * MESSAGE_WORDS + 9, 0, 0);
    reset_at("decode", 4 * MESSAGE_WORDS + 10, 2, 31);
    reset_at("dump",   45,                   2, 0);
    reset_at("send",   30,                   0, 2);
    reset_at("queued", MESSAGE_WORDS,        1, 0);
  endtask

  // The output is held off while the next codeword decodes, so its dump
  // must wait for the output macro.
  task automatic test_dump_wait();
    load_case("reset");
    program_case();
    gap_permille   = 0;
    ready_permille = 1000;
    ready_held_low = 1'b1;
    start_frames(0, 2);
    wait (hd_frames_held > 0 && codeword_decode);
    wait (codeword_writes[MACRO_HD] == 0 && dump_wait_cycles > 200);
    ready_held_low = 1'b0;
    wait_until_rest(case_budget(), "dump_wait");
  endtask

  // scan_en raised at rest
  task automatic scan_at_rest();
    core_align();
    scan_en = 1'b1;
    repeat (24) core_tick();
    scan_en = 1'b0;
    repeat (HISTORY + 8) core_tick();
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("reports=%d", report_limit));
    void'($value$plusargs("clocks=%s", clock_table));
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.833333;
    core_high  = real'(int'(core_period * 500.0)) / 1000.0;
    core_low   = core_period - core_high;
    core_drive = real'(int'(core_period * 250.0)) / 1000.0;
    $display("test %s, clk_core %0.6f ns, %0d check-node units", test_name, core_period, CNU_UNITS);

    load_clock_table();

    // initial reset
    run_clocks();
    repeat (CORE_RESET_EDGES + 4) core_tick();
    while (core_reset_cfg_edges < CFG_RESET_EDGES + 1)
      core_tick();
    checks_on = 1'b1;
    repeat (4) core_tick();
    cfg_tick();
    rst_cfg_n = 1'b1;
    core_tick();
    rst_core_n = 1'b1;
    fork
      drive_ready();
    join_none
    repeat (4) cfg_tick();

    case (test_name)
      "workload":   begin min_codewords = 7; watchdog_cycles = 400000; test_stream("workload", 50, 750);   end
      "iterations": begin min_codewords = 5; watchdog_cycles = 300000; test_stream("iterations", 0, 800);  end
      "limit":      begin min_codewords = 3; watchdog_cycles = 200000; test_stream("limit", 100, 600);     end
      "framing":    begin min_codewords = 2; watchdog_cycles = 200000; test_stream("framing", 100, 500);   end
      "reset":      begin min_codewords = 14; watchdog_cycles = 600000; test_reset();                     end
      "dump_wait":  begin min_codewords = 2; watchdog_cycles = 200000; test_dump_wait();                  end
      default:      abort_run($sformatf("unknown test '%s'", test_name));
    endcase

    scan_at_rest();
`ifdef ACTIVITY_PLANT_GATE
    plant_fault();
`endif
`ifdef ACTIVITY_PLANT_IDLE
    // The list gate of the unit is held open through the idle window, at
    // rest, when the design drives its enable to 0.
    $display("plant: g_cnu[0].u_cnu.u_gate_list enable forced to 1 from core cycle %0d", core_cycle);
    force dut.g_cnu[0].u_cnu.u_gate_list.u_icg.ENA = 1'b1;
`endif
    idle_window();
`ifdef ACTIVITY_PLANT_IDLE
    force dut.g_cnu[0].u_cnu.u_gate_list.u_icg.ENA = 1'b0;
    release dut.g_cnu[0].u_cnu.u_gate_list.u_icg.ENA;
`endif

    // what was checked
    if (frames_out != frames_in || in_beat != 0 || out_beat_count != 0)
      fail($sformatf("decoder not at rest at the end: %0d frames taken, %0d sent", frames_in, frames_out));
    $display("checked: %0d codewords (largest %0d layers), %0d rest points, %0d gate cycles, %0d check-node gate edges, %0d window gate edges",
             codewords_checked, layers_max, rest_checks, gate_checks, slot_gate_edges, window_gate_edges);
    $display("checked: %0d reset edges, %0d scan_en edges, %0d cycles of a dump waiting for the output macro",
             reset_edges_seen, scan_edges_seen, dump_wait_cycles);
    // A reset may drop a frame whose codeword was already checked.
    if (codewords_checked < decoded_frames || (core_resets == 0 && codewords_checked != decoded_frames))
      fail($sformatf("%0d codewords checked against %0d decoded frames sent", codewords_checked, decoded_frames));
    if (codewords_checked < min_codewords)
      fail($sformatf("only %0d codewords checked, the run needs %0d", codewords_checked, min_codewords));
    if (core_resets > 0 && reset_edges_seen == 0)
      fail("core resets were applied but no reset edge was checked");
    if (scan_edges_seen == 0)
      fail("no scan_en edge was checked");
    if (!idle_checked)
      fail("the idle window was not checked");
    finish_run();
  end

`ifdef ACTIVITY_PLANT_SELECT
  `define ACTIVITY_PLANT_DURING_RUN
`elsif ACTIVITY_PLANT_NETWORK
  `define ACTIVITY_PLANT_DURING_RUN
`elsif ACTIVITY_PLANT_SOFT
  `define ACTIVITY_PLANT_DURING_RUN
`elsif ACTIVITY_PLANT_BANKS
  `define ACTIVITY_PLANT_DURING_RUN
`endif

`ifdef ACTIVITY_PLANT_DURING_RUN
  initial begin
    wait (checks_on);
    plant_fault();
  end
`endif

endmodule
