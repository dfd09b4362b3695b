// ==============================================================================
// regs.sv : register file and counters, clk_core side
// ==============================================================================

module regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        request,
  input  logic        request_we,
  input  logic [7:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        acknowledge_core,
  output logic [31:0] acknowledge_rdata,
  output logic [4:0]  max_iter,
  output logic [5:0]  offset_v,
  output logic [5:0]  offset_c,
  input  logic        frame_in_event,
  input  logic        frame_out_event,
  input  logic        framing_error_event,
  input  logic        decode_failure_event,
  input  logic        decode_done,
  input  logic [4:0]  done_iterations,
  input  logic        iteration_event,
  input  logic [15:0] iteration_cycles,
  input  logic        loop_event,
  input  logic [7:0]  loop_cycles,
  input  logic        decoding,
  input  logic        sending,
  input  logic [1:0]  frames_held
);

  // ------------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------------

  localparam logic [7:0] ADDR_ID                   = 8'h00;
  localparam logic [7:0] ADDR_CONTROL              = 8'h01;
  localparam logic [7:0] ADDR_MAX_ITER             = 8'h02;
  localparam logic [7:0] ADDR_OFFSET_V             = 8'h03;
  localparam logic [7:0] ADDR_OFFSET_C             = 8'h04;
  localparam logic [7:0] ADDR_STATUS               = 8'h05;
  localparam logic [7:0] ADDR_FRAMES_IN            = 8'h06;
  localparam logic [7:0] ADDR_FRAMES_OUT           = 8'h07;
  localparam logic [7:0] ADDR_FRAMING_ERRORS       = 8'h08;
  localparam logic [7:0] ADDR_DECODE_FAILURES      = 8'h09;
  localparam logic [7:0] ADDR_LAST_ITERATIONS      = 8'h0A;
  localparam logic [7:0] ADDR_MAX_ITERATION_CYCLES = 8'h0B;
  localparam logic [7:0] ADDR_MAX_POSTERIOR_LOOP   = 8'h0C;
  localparam logic [7:0] ADDR_SCRATCH              = 8'h0D;

  localparam logic [31:0] BLOCK_ID = 32'h4C44_5043;

  logic        request_seen;
  logic        start;
  logic        write;
  logic        clear;
  logic [31:0] scratch;
  logic [31:0] frames_in;
  logic [31:0] frames_out;
  logic [31:0] framing_errors;
  logic [31:0] decode_failures;
  logic [4:0]  last_iterations;
  logic [15:0] max_iteration_cycles;
  logic [7:0]  max_posterior_loop;
  logic [31:0] read_data;

  // ------------------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------------------

  assign start = request & ~request_seen;
  assign write = start & request_we;

  // The edge detector leaves reset as if a request had been seen. A request
  // still held from before a core reset is then dropped, not carried out
  // again, while the reset reaches the clk_cfg side.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen     <= 1'b1;
      acknowledge_core <= 1'b0;
    end else begin
      request_seen <= request;
      if (start) begin
        acknowledge_core <= 1'b1;
      end else if (~request) begin
        acknowledge_core <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      acknowledge_rdata <= read_data;
    end
  end

  // ------------------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      max_iter <= 5'd10;
      offset_v <= 6'd16;
      offset_c <= 6'd0;
      scratch  <= '0;
    end else if (write) begin
      case (request_addr)
        ADDR_MAX_ITER: max_iter <= request_wdata[4:0];
        ADDR_OFFSET_V: offset_v <= request_wdata[5:0];
        ADDR_OFFSET_C: offset_c <= request_wdata[5:0];
        ADDR_SCRATCH:  scratch  <= request_wdata;
        default:       ;
      endcase
    end
  end

  // ------------------------------------------------------------------------------
  // Counters and figures
  // ------------------------------------------------------------------------------

  assign clear = write & (request_addr == ADDR_CONTROL) & request_wdata[0];

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      frames_in            <= '0;
      frames_out           <= '0;
      framing_errors       <= '0;
      decode_failures      <= '0;
      last_iterations      <= '0;
      max_iteration_cycles <= '0;
      max_posterior_loop   <= '0;
    end else begin
      if (frame_in_event) begin
        frames_in <= frames_in + 32'd1;
      end
      if (frame_out_event) begin
        frames_out <= frames_out + 32'd1;
      end
      if (framing_error_event) begin
        framing_errors <= framing_errors + 32'd1;
      end
      if (decode_failure_event) begin
        decode_failures <= decode_failures + 32'd1;
      end
      if (decode_done) begin
        last_iterations <= done_iterations;
      end
      if (iteration_event & (iteration_cycles > max_iteration_cycles)) begin
        max_iteration_cycles <= iteration_cycles;
      end
      if (loop_event & (loop_cycles > max_posterior_loop)) begin
        max_posterior_loop <= loop_cycles;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Read
  // ------------------------------------------------------------------------------

  always_comb begin
    case (request_addr)
      ADDR_ID:                   read_data = BLOCK_ID;
      ADDR_MAX_ITER:             read_data = 32'(max_iter);
      ADDR_OFFSET_V:             read_data = 32'(offset_v);
      ADDR_OFFSET_C:             read_data = 32'(offset_c);
      ADDR_STATUS:               read_data = 32'({frames_held, sending, decoding});
      ADDR_FRAMES_IN:            read_data = frames_in;
      ADDR_FRAMES_OUT:           read_data = frames_out;
      ADDR_FRAMING_ERRORS:       read_data = framing_errors;
      ADDR_DECODE_FAILURES:      read_data = decode_failures;
      ADDR_LAST_ITERATIONS:      read_data = 32'(last_iterations);
      ADDR_MAX_ITERATION_CYCLES: read_data = 32'(max_iteration_cycles);
      ADDR_MAX_POSTERIOR_LOOP:   read_data = 32'(max_posterior_loop);
      ADDR_SCRATCH:              read_data = scratch;
      default:                   read_data = '0;
    endcase
  end

endmodule
