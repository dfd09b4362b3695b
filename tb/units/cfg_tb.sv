// ==============================================================================
// cfg_tb.sv : unit testbench of the register port and crossing
// ==============================================================================

`timescale 1ps / 1fs

module cfg_tb;

  // ------------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------------

  localparam realtime CFG_HALF       = 2000.0;
  localparam realtime CORE_HALF      = 416.6665;
  localparam realtime CORE_RESET_MIN = 13334.0;
  localparam realtime CFG_RESET_MIN  = 16000.0;
  localparam realtime WATCHDOG       = 5.0e9;
  localparam int      ACCESS_LIMIT   = 64;

  localparam logic [31:0] BLOCK_ID = 32'h4C44_5043;

  localparam logic [7:0] ADDR_CONTROL  = 8'h01;
  localparam logic [7:0] ADDR_MAX_ITER = 8'h02;
  localparam logic [7:0] ADDR_OFFSET_V = 8'h03;
  localparam logic [7:0] ADDR_OFFSET_C = 8'h04;
  localparam logic [7:0] ADDR_SCRATCH  = 8'h0D;

  localparam int CORE = 1;
  localparam int CFG  = 2;
  localparam int BOTH = 3;

  // ------------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------------

  logic    clk_cfg   = 1'b0;
  logic    clk_core  = 1'b0;
  realtime core_slip = 0.0;

  always #(CFG_HALF) clk_cfg = ~clk_cfg;

  // A slip stretches one low phase of clk_core, so the phase between the
  // clocks moves from test to test.
  initial begin
    #1;
    #($urandom_range(0, 833));
    forever begin
      #(CORE_HALF);
      clk_core = 1'b1;
      #(CORE_HALF);
      clk_core = 1'b0;
      if (core_slip > 0.0) begin
        #(core_slip);
        core_slip = 0.0;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------------

  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n  = 1'b0;
  logic        scan_mode  = 1'b0;
  logic        core_reset;
  logic        cfg_reset;
  logic        core_reset_cfg;
  logic        port_reset;

  logic        cfg_req   = 1'b0;
  logic        cfg_we    = 1'b0;
  logic [7:0]  cfg_addr  = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  logic        request;
  logic        request_core;
  logic        request_we;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        acknowledge_core;
  logic [31:0] acknowledge_rdata;

  logic [4:0]  max_iter;
  logic [5:0]  offset_v;
  logic [5:0]  offset_c;
  logic        frame_in_event       = 1'b0;
  logic        frame_out_event      = 1'b0;
  logic        framing_error_event  = 1'b0;
  logic        decode_failure_event = 1'b0;
  logic        decode_done          = 1'b0;
  logic [4:0]  done_iterations      = '0;
  logic        iteration_event      = 1'b0;
  logic [15:0] iteration_cycles     = '0;
  logic        loop_event           = 1'b0;
  logic [7:0]  loop_cycles          = '0;
  logic        decoding             = 1'b0;
  logic        sending              = 1'b0;
  logic [1:0]  frames_held          = '0;

  reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .reset_pin_n (rst_core_n),
    .scan_mode   (scan_mode),
    .reset       (core_reset)
  );

  reset_sync u_cfg_reset_sync (
    .clk         (clk_cfg),
    .reset_pin_n (rst_cfg_n),
    .scan_mode   (scan_mode),
    .reset       (cfg_reset)
  );

  assign port_reset = cfg_reset | core_reset_cfg;

  cfg_if u_cfg_if (
    .clk               (clk_cfg),
    .reset             (port_reset),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .request           (request),
    .request_we        (request_we),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata)
  );

  cfg_cdc u_cfg_cdc (
    .clk_core         (clk_core),
    .clk_cfg          (clk_cfg),
    .request          (request),
    .request_core     (request_core),
    .acknowledge_core (acknowledge_core),
    .acknowledge      (acknowledge),
    .core_reset       (core_reset),
    .core_reset_cfg   (core_reset_cfg)
  );

  regs u_regs (
    .clk                  (clk_core),
    .reset                (core_reset),
    .request              (request_core),
    .request_we           (request_we),
    .request_addr         (request_addr),
    .request_wdata        (request_wdata),
    .acknowledge_core     (acknowledge_core),
    .acknowledge_rdata    (acknowledge_rdata),
    .max_iter             (max_iter),
    .offset_v             (offset_v),
    .offset_c             (offset_c),
    .frame_in_event       (frame_in_event),
    .frame_out_event      (frame_out_event),
    .framing_error_event  (framing_error_event),
    .decode_failure_event (decode_failure_event),
    .decode_done          (decode_done),
    .done_iterations      (done_iterations),
    .iteration_event      (iteration_event),
    .iteration_cycles     (iteration_cycles),
    .loop_event           (loop_event),
    .loop_cycles          (loop_cycles),
    .decoding             (decoding),
    .sending              (sending),
    .frames_held          (frames_held)
  );

  // ------------------------------------------------------------------------------
  // Error count
  // ------------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(WATCHDOG);
    $display("ERROR watchdog expired at %0t", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // ------------------------------------------------------------------------------
  // Monitors
  // ------------------------------------------------------------------------------

  int          ack_rises       = 0;
  int          core_low_edges  = 0;
  int          cfg_low_edges   = 0;
  logic        req_at_edge     = 1'b0;
  logic        req_edge_before = 1'b0;
  logic        ack_before      = 1'b0;
  logic        reset_before    = 1'b0;
  logic        request_before  = 1'b0;
  logic        request_we_before;
  logic [7:0]  request_addr_before;
  logic [31:0] request_wdata_before;
  logic [31:0] cfg_rdata_before;

  always @(posedge clk_cfg) begin
    core_low_edges  <= rst_core_n ? 0 : core_low_edges + 1;
    cfg_low_edges   <= rst_cfg_n ? 0 : cfg_low_edges + 1;
    req_at_edge     <= cfg_req;
    req_edge_before <= req_at_edge;
  end

  // Every clk_cfg output changes on the rising edge, so sample at the fall.
  always @(negedge clk_cfg) begin
    if (cfg_ack & port_reset) begin
      fail("cfg_ack is 1 while the register port is in reset");
    end
    if (cfg_ack & ((~rst_core_n & (core_low_edges >= 3)) | core_reset_cfg)) begin
      fail($sformatf("cfg_ack is 1 at clk_cfg edge %0d of the core reset", core_low_edges));
    end
    if (cfg_ack & ((~rst_cfg_n & (cfg_low_edges >= 2)) | cfg_reset)) begin
      fail($sformatf("cfg_ack is 1 at clk_cfg edge %0d of the cfg reset", cfg_low_edges));
    end
    if (cfg_ack & ~ack_before) begin
      ack_rises++;
      if (~req_at_edge) begin
        fail("cfg_ack rose without cfg_req");
      end
    end
    if (~cfg_ack & ack_before & ~port_reset & ~reset_before & req_edge_before) begin
      fail("cfg_ack fell while cfg_req was still 1");
    end
    if (cfg_ack & ack_before & (cfg_rdata !== cfg_rdata_before)) begin
      fail("cfg_rdata changed while cfg_ack is 1");
    end
    if (request & request_before) begin
      if ((request_we !== request_we_before) | (request_addr !== request_addr_before) | (request_wdata !== request_wdata_before)) begin
        fail("request fields changed while request is 1");
      end
    end
    ack_before           = cfg_ack;
    reset_before         = port_reset;
    cfg_rdata_before     = cfg_rdata;
    request_before       = request;
    request_we_before    = request_we;
    request_addr_before  = request_addr;
    request_wdata_before = request_wdata;
  end

  logic        acknowledge_core_before = 1'b0;
  logic [31:0] acknowledge_rdata_before;

  always @(negedge clk_core) begin
    if (acknowledge_core & acknowledge_core_before & (acknowledge_rdata !== acknowledge_rdata_before)) begin
      fail("acknowledge_rdata changed while acknowledge_core is 1");
    end
    acknowledge_core_before  = acknowledge_core;
    acknowledge_rdata_before = acknowledge_rdata;
  end

  // ------------------------------------------------------------------------------
  // Expected registers
  // ------------------------------------------------------------------------------

  logic [31:0] expected [0:13];

  function automatic void model_core_reset();
    for (int i = 0; i <= 13; i++) begin
      expected[i] = '0;
    end
    expected[0] = BLOCK_ID;
    expected[2] = 32'd10;
    expected[3] = 32'd16;
    expected[4] = 32'd0;
    expected[5] = {28'd0, frames_held, sending, decoding};
  endfunction

  // value that a write leaves in a read-write register
  function automatic logic [31:0] written(input logic [7:0] address, input logic [31:0] data);
    case (address)
      8'h02:   return {27'd0, data[4:0]};
      8'h03:   return {26'd0, data[5:0]};
      8'h04:   return {26'd0, data[5:0]};
      default: return data;
    endcase
  endfunction

  function automatic void model_write(input logic [7:0] address, input logic [31:0] data);
    case (address)
      8'h01: begin
        if (data[0]) begin
          for (int i = 6; i <= 12; i++) begin
            expected[i] = '0;
          end
        end
      end
      8'h02, 8'h03, 8'h04, 8'h0D: expected[4'(address)] = written(address, data);
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] model_read(input logic [7:0] address);
    if (address > 8'h0D) begin
      return '0;
    end
    return expected[4'(address)];
  endfunction

  // ------------------------------------------------------------------------------
  // Core side stimulus
  // ------------------------------------------------------------------------------

  task automatic drive_idle();
    frame_in_event       = 1'b0;
    frame_out_event      = 1'b0;
    framing_error_event  = 1'b0;
    decode_failure_event = 1'b0;
    decode_done          = 1'b0;
    iteration_event      = 1'b0;
    loop_event           = 1'b0;
    done_iterations      = 5'($urandom);
    iteration_cycles     = 16'($urandom);
    loop_cycles          = 8'($urandom);
  endtask

  // Drives every event in the same cycle, with the given figures
  task automatic drive_all(input logic [4:0] iterations, input logic [15:0] cycles, input logic [7:0] loop);
    frame_in_event       = 1'b1;
    frame_out_event      = 1'b1;
    framing_error_event  = 1'b1;
    decode_failure_event = 1'b1;
    decode_done          = 1'b1;
    iteration_event      = 1'b1;
    loop_event           = 1'b1;
    done_iterations      = iterations;
    iteration_cycles     = cycles;
    loop_cycles          = loop;
  endtask

  // Random events, counted in the model as the design samples them
  task automatic pulse_events(input int cycles);
    repeat (cycles) begin
      @(negedge clk_core);
      frame_in_event       = 1'($urandom);
      frame_out_event      = 1'($urandom);
      framing_error_event  = 1'($urandom);
      decode_failure_event = 1'($urandom);
      decode_done          = 1'($urandom);
      iteration_event      = 1'($urandom);
      loop_event           = 1'($urandom);
      done_iterations      = 5'($urandom);
      iteration_cycles     = 16'($urandom_range(0, 3000));
      loop_cycles          = 8'($urandom_range(0, 70));
      if ($urandom_range(0, 15) == 0) begin
        iteration_cycles = 16'($urandom);
        loop_cycles      = 8'($urandom);
      end
      expected[6] += 32'(frame_in_event);
      expected[7] += 32'(frame_out_event);
      expected[8] += 32'(framing_error_event);
      expected[9] += 32'(decode_failure_event);
      if (decode_done) begin
        expected[10] = 32'(done_iterations);
      end
      if (iteration_event & (32'(iteration_cycles) > expected[11])) begin
        expected[11] = 32'(iteration_cycles);
      end
      if (loop_event & (32'(loop_cycles) > expected[12])) begin
        expected[12] = 32'(loop_cycles);
      end
    end
    @(negedge clk_core);
    drive_idle();
  endtask

  task automatic set_status(input logic [3:0] value);
    @(negedge clk_core);
    decoding    = value[0];
    sending     = value[1];
    frames_held = value[3:2];
    expected[5] = 32'(value);
  endtask

  // ------------------------------------------------------------------------------
  // Register port user
  // ------------------------------------------------------------------------------

  realtime last_ack_time;
  realtime user_done_time     = -1.0;
  int      acked_before_reset = 0;
  int      acked_after_reset  = 0;
  int      held_past_reset    = 0;
  int      lowered_in_reset   = 0;
  int      last_latency;
  int      latency_min        = 1000;
  int      latency_max        = 0;

  // Raises cfg_req with the fields and returns at the drive point where
  // cfg_ack is first seen at 1
  task automatic request_until_ack(input logic we, input logic [7:0] address, input logic [31:0] data,
                                   input string what, output int waited);
    cfg_req   = 1'b1;
    cfg_we    = we;
    cfg_addr  = address;
    cfg_wdata = data;
    waited    = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail($sformatf("no cfg_ack for %s", what));
        break;
      end
    end while (~cfg_ack);
  endtask

  // Four-phase access as the interface describes it. The fields are
  // scrambled once cfg_req is low, so a late capture shows up. Straight
  // after an access the next one may start as soon as cfg_ack is seen low.
  task automatic access(input logic we, input logic [7:0] address, input logic [31:0] data, output logic [31:0] rdata);
    int waited;
    if (($realtime != user_done_time) | ($urandom_range(0, 1) == 1)) begin
      @(negedge clk_cfg);
    end
    request_until_ack(we, address, data, $sformatf("address 0x%02h", address), waited);
    last_ack_time = $realtime;
    last_latency  = waited;
    rdata         = cfg_rdata;
    repeat ($urandom_range(0, 2)) begin
      @(negedge clk_cfg);
    end
    cfg_req   = 1'b0;
    cfg_we    = 1'($urandom);
    cfg_addr  = 8'($urandom);
    cfg_wdata = $urandom;
    waited    = 0;
    while (cfg_ack) begin
      @(negedge clk_cfg);
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail("cfg_ack stays 1 after cfg_req fell");
        break;
      end
    end
    user_done_time = $realtime;
  endtask

  // A single access with no reset, acknowledged exactly once
  task automatic plain_access(input logic we, input logic [7:0] address, input logic [31:0] data, output logic [31:0] rdata);
    int rises;
    rises = ack_rises;
    access(we, address, data, rdata);
    if (ack_rises != rises + 1) begin
      fail($sformatf("access to 0x%02h acknowledged %0d times", address, ack_rises - rises));
    end
    latency_min = (last_latency < latency_min) ? last_latency : latency_min;
    latency_max = (last_latency > latency_max) ? last_latency : latency_max;
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    plain_access(1'b1, address, data, rdata);
    model_write(address, data);
  endtask

  task automatic read_check(input logic [7:0] address);
    logic [31:0] rdata;
    plain_access(1'b0, address, $urandom, rdata);
    if (rdata !== model_read(address)) begin
      fail($sformatf("read 0x%02h gave 0x%08h, expected 0x%08h", address, rdata, model_read(address)));
    end
  endtask

  task automatic check_settings();
    @(negedge clk_core);
    if ((32'(max_iter) !== expected[2]) | (32'(offset_v) !== expected[3]) | (32'(offset_c) !== expected[4])) begin
      fail($sformatf("settings outputs %0d %0d %0d, expected %0d %0d %0d",
                     max_iter, offset_v, offset_c, expected[2], expected[3], expected[4]));
    end
  endtask

  task automatic check_all();
    for (int i = 0; i <= 13; i++) begin
      read_check(8'(i));
    end
    check_settings();
  endtask

  // ------------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------------

  // Pulls the chosen pins low for their minimum or a longer time. With both,
  // order 0 releases the core reset first, 1 the cfg reset, 2 both at once.
  task automatic apply_reset(input int kind, input int order, input bit shortest, output realtime core_release);
    realtime core_hold;
    realtime cfg_hold;
    core_hold = shortest ? CORE_RESET_MIN : CORE_RESET_MIN + realtime'($urandom_range(0, 12000));
    cfg_hold  = shortest ? CFG_RESET_MIN : CFG_RESET_MIN + realtime'($urandom_range(0, 12000));
    if (kind == BOTH) begin
      if ((order == 0) & (core_hold >= cfg_hold)) begin
        cfg_hold = core_hold + realtime'($urandom_range(1, 6000));
      end
      if ((order == 1) & (cfg_hold >= core_hold)) begin
        core_hold = cfg_hold + realtime'($urandom_range(1, 6000));
      end
      if (order == 2) begin
        core_hold = cfg_hold;
      end
    end
    core_release = (kind == CFG) ? 0.0 : $realtime + core_hold;
    fork
      begin
        if (kind != CFG) begin
          rst_core_n = 1'b0;
          #(core_hold);
          rst_core_n = 1'b1;
        end
      end
      begin
        if (kind != CORE) begin
          rst_cfg_n = 1'b0;
          #(cfg_hold);
          rst_cfg_n = 1'b1;
        end
      end
    join
  endtask

  function automatic string reset_name(input int kind);
    case (kind)
      CORE:    return "core";
      CFG:     return "cfg";
      default: return "core and cfg";
    endcase
  endfunction

  task automatic wait_reset_done();
    while (core_reset | port_reset) begin
      @(negedge clk_cfg);
    end
    repeat (2) begin
      @(negedge clk_cfg);
    end
  endtask

  // Gives the test its own clock phase and a known state that each reset
  // changes differently
  task automatic prepare(output logic [31:0] max_before);
    core_slip  = realtime'($urandom_range(1, 833));
    max_before = 32'($urandom_range(11, 31));
    write_reg(ADDR_MAX_ITER, max_before);
    write_reg(ADDR_SCRATCH, $urandom);
    pulse_events(8);
  endtask

  // ------------------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------------------

  task automatic test_reset_values();
    logic [7:0] unlisted [10] = '{8'h0E, 8'h0F, 8'h10, 8'h11, 8'h12, 8'h1D, 8'h40, 8'h80, 8'h8D, 8'hFF};
    model_core_reset();
    check_all();
    foreach (unlisted[i]) begin
      read_check(unlisted[i]);
    end
  endtask

  task automatic test_random_accesses(input int count);
    logic [7:0] address;
    for (int n = 0; n < count; n++) begin
      case ($urandom_range(0, 3))
        0:       address = 8'($urandom);
        1:       address = 8'($urandom_range(0, 13)) | (8'h10 << $urandom_range(0, 3));
        default: address = 8'($urandom_range(0, 13));
      endcase
      if ($urandom_range(0, 9) == 0) begin
        pulse_events($urandom_range(1, 40));
      end
      if ($urandom_range(0, 9) == 0) begin
        set_status(4'($urandom));
      end
      if ($urandom_range(0, 1) == 1) begin
        logic [31:0] data;
        data = $urandom;
        if ((address == ADDR_CONTROL) & ($urandom_range(0, 3) != 0)) begin
          data[0] = 1'b0;
        end
        write_reg(address, data);
        if ((address >= 8'h02) & (address <= 8'h04)) begin
          check_settings();
        end
      end else begin
        read_check(address);
      end
    end
    check_all();
  endtask

  task automatic test_status();
    for (int value = 0; value < 16; value++) begin
      set_status(4'(value));
      read_check(8'h05);
    end
  endtask

  task automatic test_counters();
    // figures change only with their event
    @(negedge clk_core);
    done_iterations  = 5'd31;
    iteration_cycles = 16'hFFFF;
    loop_cycles      = 8'hFF;
    repeat (4) begin
      @(negedge clk_core);
    end
    drive_idle();
    check_all();
    pulse_events(300);
    check_all();

    // a smaller figure leaves the maximum
    @(negedge clk_core);
    iteration_event  = 1'b1;
    iteration_cycles = 16'(expected[11]) - 16'd1;
    loop_event       = 1'b1;
    loop_cycles      = 8'(expected[12]) - 8'd1;
    @(negedge clk_core);
    drive_idle();
    check_all();
  endtask

  // Counters are preset near the top through force, since 2^32 events
  // cannot be simulated
  task automatic test_wrap();
    @(negedge clk_core);
    force u_regs.frames_in       = 32'hFFFF_FFFE;
    force u_regs.frames_out      = 32'hFFFF_FFFF;
    force u_regs.framing_errors  = 32'hFFFF_FFFD;
    force u_regs.decode_failures = 32'hFFFF_FFFF;
    @(negedge clk_core);
    release u_regs.frames_in;
    release u_regs.frames_out;
    release u_regs.framing_errors;
    release u_regs.decode_failures;
    expected[6] = 32'hFFFF_FFFE;
    expected[7] = 32'hFFFF_FFFF;
    expected[8] = 32'hFFFF_FFFD;
    expected[9] = 32'hFFFF_FFFF;
    check_all();
    for (int i = 0; i < 3; i++) begin
      @(negedge clk_core);
      drive_all(5'd1, 16'd1, 8'd1);
      expected[6] += 32'd1;
      expected[7] += 32'd1;
      expected[8] += 32'd1;
      expected[9] += 32'd1;
      expected[10] = 32'd1;
      expected[11] = (expected[11] == 0) ? 32'd1 : expected[11];
      expected[12] = (expected[12] == 0) ? 32'd1 : expected[12];
    end
    @(negedge clk_core);
    drive_idle();
    check_all();
  endtask

  // Every event is driven in the cycle where the CONTROL write lands, with
  // figures that would be new maxima, then in `extra` cycles after it.
  task automatic test_clear_wins(input int extra);
    logic [31:0] rdata;
    logic        seen;
    logic        ack_previous;
    int          after;
    pulse_events(20);
    @(negedge clk_core);
    while (acknowledge_core) begin
      @(negedge clk_core);
    end
    seen         = 1'b0;
    ack_previous = 1'b0;
    after        = 0;
    fork
      plain_access(1'b1, ADDR_CONTROL, {31'($urandom), 1'b1}, rdata);
      begin
        while (after <= extra) begin
          @(negedge clk_core);
          if (acknowledge_core & ~ack_previous) begin
            seen = 1'b1;
          end
          ack_previous = acknowledge_core;
          if (~seen) begin
            drive_all(5'd31, 16'hFFFF, 8'hFF);
          end else if (after < extra) begin
            drive_all(5'd5, 16'd7, 8'd3);
            after++;
          end else begin
            drive_idle();
            after++;
          end
        end
      end
    join
    for (int i = 6; i <= 9; i++) begin
      expected[i] = 32'(extra);
    end
    expected[10] = (extra > 0) ? 32'd5 : 32'd0;
    expected[11] = (extra > 0) ? 32'd7 : 32'd0;
    expected[12] = (extra > 0) ? 32'd3 : 32'd0;
    check_all();
  endtask

  // One access with a reset starting `offset` clk_cfg edges after cfg_req
  // rises. The user holds cfg_req until cfg_ack, so the access must be
  // acknowledged exactly once, before or after the reset.
  task automatic test_reset_in_access(input int kind, input int offset, input bit write_access, input int order, input bit shortest);
    logic [31:0] max_before;
    logic [31:0] data;
    logic [31:0] rdata;
    realtime     ack_time;
    realtime     core_release;
    int          rises;
    prepare(max_before);
    data  = $urandom;
    rises = ack_rises;
    fork
      begin
        if (write_access) begin
          access(1'b1, ADDR_SCRATCH, data, rdata);
        end else begin
          access(1'b0, ADDR_MAX_ITER, data, rdata);
        end
        ack_time = last_ack_time;
      end
      begin
        wait (cfg_req);
        repeat (offset) begin
          @(posedge clk_cfg);
        end
        #($urandom_range(1, 3999));
        apply_reset(kind, order, shortest, core_release);
      end
    join
    wait_reset_done();
    if (ack_rises != rises + 1) begin
      fail($sformatf("reset %0d at offset %0d: access acknowledged %0d times", kind, offset, ack_rises - rises));
    end

    if ((kind != CFG) & (ack_time > core_release)) begin
      acked_after_reset++;
    end
    if ((kind != CFG) & (ack_time <= core_release)) begin
      acked_before_reset++;
    end

    // Only an access acknowledged after the core reset pin rose was carried
    // out after the core reset.
    if (kind != CFG) begin
      model_core_reset();
    end
    if (write_access & ((kind == CFG) | (ack_time > core_release))) begin
      expected[13] = data;
    end
    if (~write_access) begin
      logic [31:0] value;
      value = ((kind != CFG) & (ack_time > core_release)) ? 32'd10 : max_before;
      if (rdata !== value) begin
        fail($sformatf("reset %0d at offset %0d: MAX_ITER read 0x%08h, expected 0x%08h", kind, offset, rdata, value));
      end
    end
    check_all();
  endtask

  // A reset alone, then an access offered `delay` clk_cfg cycles after the
  // pins rise or after the port leaves reset
  task automatic test_access_after_reset(input int kind, input int delay, input bit after_internal);
    logic [31:0] max_before;
    realtime     core_release;
    prepare(max_before);
    @(negedge clk_cfg);
    #($urandom_range(1, 3999));
    apply_reset(kind, $urandom_range(0, 2), 1'($urandom), core_release);
    if (after_internal) begin
      @(negedge port_reset);
    end
    repeat (delay) begin
      @(negedge clk_cfg);
    end
    if (kind != CFG) begin
      model_core_reset();
    end
    write_reg(ADDR_SCRATCH, $urandom);
    read_check(ADDR_SCRATCH);
    wait_reset_done();
    check_all();
  endtask

  // A reset falls `offset` clk_cfg cycles after cfg_ack rises, while the
  // user still holds cfg_req and has already put other fields on the pins.
  // cfg_req falls `hold` cycles after the reset pins rise, and the next
  // access starts `gap` cycles after cfg_ack is seen at 0. The held cfg_req
  // must start nothing, and the next access must get the next cfg_ack.
  task automatic test_reset_after_ack(input int kind, input int offset, input int hold, input int gap);
    logic [7:0]  read_write [5] = '{ADDR_MAX_ITER, ADDR_OFFSET_V, ADDR_OFFSET_C, ADDR_SCRATCH, ADDR_SCRATCH};
    logic [31:0] max_before;
    logic        first_we;
    logic [7:0]  first_addr;
    logic [31:0] first_data;
    logic        late_we;
    logic [7:0]  late_addr;
    logic [31:0] late_data;
    logic        next_we;
    logic [7:0]  next_addr;
    logic [31:0] next_data;
    logic [31:0] rdata;
    realtime     core_release;
    int          rises;
    int          waited;
    string       name;

    prepare(max_before);
    name = $sformatf("%s reset %0d cycles after cfg_ack, cfg_req held %0d cycles after it",
                     reset_name(kind), offset, hold);

    // first access
    first_we   = ($urandom_range(0, 3) != 0);
    first_addr = first_we ? read_write[$urandom_range(0, 4)] : 8'($urandom_range(0, 13));
    first_data = $urandom;
    rises      = ack_rises;
    @(negedge clk_cfg);
    request_until_ack(first_we, first_addr, first_data, $sformatf("%s: the first access", name), waited);
    if (~first_we & (cfg_rdata !== model_read(first_addr))) begin
      fail($sformatf("%s: read 0x%02h gave 0x%08h, expected 0x%08h", name, first_addr, cfg_rdata, model_read(first_addr)));
    end

    // final state, with the write done before the reset
    if (first_we) begin
      model_write(first_addr, first_data);
    end
    if (kind != CFG) begin
      model_core_reset();
    end

    // Fields put on the pins after cfg_ack, chosen so that a write of them
    // would show in the register.
    case ($urandom_range(0, 2))
      0: begin
        late_we   = first_we;
        late_addr = first_addr;
      end
      1: begin
        late_we   = first_we;
        late_addr = read_write[$urandom_range(0, 4)];
      end
      default: begin
        late_we   = 1'b1;
        late_addr = read_write[$urandom_range(0, 4)];
      end
    endcase
    do begin
      late_data = $urandom;
    end while (late_we & (written(late_addr, late_data) == model_read(late_addr)));

    // reset in the acknowledge phase
    fork
      begin
        if (offset == 0) begin
          #($urandom_range(1, 1999));
        end else begin
          repeat (offset) begin
            @(posedge clk_cfg);
          end
          #($urandom_range(1, 3999));
        end
        apply_reset(kind, $urandom_range(0, 2), 1'($urandom), core_release);
      end
      begin
        if ($urandom_range(0, 1) == 1) begin
          @(negedge clk_cfg);
        end
        cfg_we    = late_we;
        cfg_addr  = late_addr;
        cfg_wdata = late_data;
      end
    join

    // end of the held request
    @(negedge clk_cfg);
    repeat (hold) begin
      @(negedge clk_cfg);
    end
    if (port_reset) begin
      lowered_in_reset++;
    end else begin
      held_past_reset++;
    end
    cfg_req   = 1'b0;
    cfg_we    = 1'($urandom);
    cfg_addr  = 8'($urandom);
    cfg_wdata = $urandom;
    waited    = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail($sformatf("%s: cfg_ack stays 1 after cfg_req fell", name));
        break;
      end
    end while (cfg_ack);
    repeat (gap) begin
      @(negedge clk_cfg);
    end

    // cfg_ack is 0 here unless the port acknowledges without a request, so
    // the count is complete.
    if (cfg_ack) begin
      fail($sformatf("%s: cfg_ack is 1 after it was seen at 0, with no request", name));
    end
    if (ack_rises != rises + 1) begin
      fail($sformatf("%s: cfg_ack rose %0d times for one access, the held cfg_req was carried out again",
                     name, ack_rises - rises));
    end

    // next access
    case ($urandom_range(0, 2))
      0: begin
        next_we   = 1'b0;
        next_addr = 8'h00;
      end
      1: begin
        next_we   = 1'b0;
        next_addr = late_addr;
      end
      default: begin
        next_we   = 1'b1;
        next_addr = read_write[$urandom_range(0, 4)];
      end
    endcase
    next_data = $urandom;
    rises     = ack_rises;
    request_until_ack(next_we, next_addr, next_data, $sformatf("%s: the next access", name), waited);
    rdata     = cfg_rdata;
    cfg_req   = 1'b0;
    cfg_we    = 1'($urandom);
    cfg_addr  = 8'($urandom);
    cfg_wdata = $urandom;
    waited    = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail($sformatf("%s: cfg_ack stays 1 after the next access", name));
        break;
      end
    end while (cfg_ack);
    if (ack_rises != rises + 1) begin
      fail($sformatf("%s: next access acknowledged %0d times", name, ack_rises - rises));
    end

    // outcome of the next access
    if (~next_we & (rdata !== model_read(next_addr))) begin
      fail($sformatf("%s: next access, a read of 0x%02h, gave 0x%08h, expected 0x%08h",
                     name, next_addr, rdata, model_read(next_addr)));
    end
    if (next_we) begin
      model_write(next_addr, next_data);
      plain_access(1'b0, next_addr, $urandom, rdata);
      if (rdata !== model_read(next_addr)) begin
        fail($sformatf("%s: next access, a write of 0x%08h to 0x%02h, left 0x%08h",
                       name, next_data, next_addr, rdata));
      end
    end

    // nothing written from the pins after cfg_ack
    if (late_we & ~(next_we & (next_addr == late_addr))) begin
      plain_access(1'b0, late_addr, $urandom, rdata);
      if (rdata === written(late_addr, late_data)) begin
        fail($sformatf("%s: 0x%02h holds 0x%08h, put on the pins after cfg_ack", name, late_addr, rdata));
      end
    end
    check_all();
  endtask

  task automatic test_scan_bypass();
    @(negedge clk_cfg);
    scan_mode = 1'b1;
    for (int i = 0; i < 4; i++) begin
      rst_core_n = i[0];
      rst_cfg_n  = i[1];
      #10;
      if ((core_reset !== ~rst_core_n) | (cfg_reset !== ~rst_cfg_n)) begin
        fail("reset does not follow its pin in scan mode");
      end
    end
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    #10;
    scan_mode = 1'b0;
  endtask

  // ------------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------------

  initial begin
    realtime unused;
    int      isolated_latency;
    drive_idle();
    repeat (4) begin
      @(negedge clk_cfg);
    end
    apply_reset(BOTH, 2, 1'b0, unused);
    wait_reset_done();

    test_reset_values();
    test_random_accesses(150);
    test_status();
    test_counters();
    test_wrap();
    for (int extra = 0; extra <= 3; extra++) begin
      test_clear_wins(extra);
    end

    // access time of an isolated access
    repeat (6) begin
      @(negedge clk_cfg);
    end
    read_check(8'h00);
    isolated_latency = last_latency;
    if (isolated_latency != 5) begin
      fail($sformatf("isolated access took %0d clk_cfg cycles", isolated_latency));
    end

    for (int kind = CORE; kind <= BOTH; kind++) begin
      for (int offset = 0; offset <= 12; offset++) begin
        for (int order = 0; order <= ((kind == BOTH) ? 2 : 0); order++) begin
          test_reset_in_access(kind, offset, 1'b1, order, 1'b1);
          test_reset_in_access(kind, offset, 1'b1, order, 1'b0);
          test_reset_in_access(kind, offset, 1'b0, order, 1'($urandom));
        end
      end
    end

    for (int kind = CORE; kind <= BOTH; kind++) begin
      for (int delay = 0; delay <= 6; delay++) begin
        test_access_after_reset(kind, delay, 1'b0);
      end
      for (int delay = 0; delay <= 1; delay++) begin
        test_access_after_reset(kind, delay, 1'b1);
      end
    end

    for (int kind = CORE; kind <= BOTH; kind++) begin
      for (int offset = 0; offset <= 4; offset++) begin
        for (int hold = 0; hold <= 12; hold++) begin
          test_reset_after_ack(kind, offset, hold, (hold % 2 == 0) ? 0 : $urandom_range(1, 4));
        end
      end
    end

    test_random_accesses(50);
    test_scan_bypass();
    test_random_accesses(10);

    $display("access time %0d to %0d clk_cfg cycles, isolated %0d", latency_min, latency_max, isolated_latency);
    $display("reset tests acknowledged before the core reset ended %0d, after %0d", acked_before_reset, acked_after_reset);
    $display("resets after cfg_ack with cfg_req held past the port reset %0d, lowered within it %0d", held_past_reset, lowered_in_reset);
    $display("%0d acknowledged accesses, %0d errors", ack_rises, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
