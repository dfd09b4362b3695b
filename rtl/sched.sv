// ==============================================================================
// sched.sv : codeword flow, layer timeline and memory commands
// ==============================================================================

module sched
  import ldpc_pkg::*;
  import ldpc_sched_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,

  // soft-input slots
  input  logic                           frame_available,
  input  logic                           frame_error,
  output logic                           frame_release,

  // intrinsic lists
  output logic                           fill_start,
  input  logic                           fill_done,

  // parameters
  input  logic [4:0]                     max_iter,
  input  logic [5:0]                     offset_v,
  input  logic [5:0]                     offset_c,
  output logic [4:0]                     codeword_max_iter,
  output logic [5:0]                     codeword_offset_v,
  output logic [5:0]                     codeword_offset_c,

  // check-node units
  output logic [CNU_COUNT-1:0]           slot_start,
  output logic                           first_iter,
  output logic [1:0]                     layer,

  // posterior banks, one cycle ahead of the macro
  output logic [BANKS-1:0]               decode_read,
  output logic [BANKS-1:0]               decode_write,
  output logic [BANKS-1:0][7:0]          decode_address,
  output logic [BANKS-1:0]               decode_cnu,
  output logic [BANKS-1:0][3:0]          decode_edge,

  // check messages, one cycle ahead of the macro
  output logic [CNU_COUNT-1:0]           msg_read,
  output logic [CNU_COUNT-1:0][2:0]      msg_read_macro,
  output logic [CNU_COUNT-1:0][7:0]      msg_read_address,
  output logic [CNU_COUNT-1:0]           msg_write,
  output logic [CNU_COUNT-1:0][2:0]      msg_write_macro,
  output logic [CNU_COUNT-1:0][7:0]      msg_write_address,

  // syndrome and stopping rule
  output logic                           codeword_start,
  output logic [CNU_COUNT-1:0]           check_done,
  output logic                           layer_check,
  input  logic                           stop,
  input  logic                           converged,
  input  logic [4:0]                     iterations,

  // hard decisions
  input  logic                           dump_idle,
  input  logic                           dump_banks_free,
  output logic                           dump_request,
  output logic                           dump_error,
  output logic [7:0]                     dump_status,

  // activity
  output logic                           decoding,
  output logic                           bank_active,
  output logic                           cmsg_active,

  // figures and events
  output logic                           decode_done,
  output logic [4:0]                     done_iterations,
  output logic                           decode_failure_event,
  output logic                           iteration_event,
  output logic [15:0]                    iteration_cycles,
  output logic                           loop_event,
  output logic [7:0]                     loop_cycles
);

  localparam int PERIOD          = SLOT / CNU_COUNT;
  localparam int LAST_CHECK      = CHECKS - 1;
  localparam int NEW_VALID_CYCLE = 52;
  localparam int DRAIN_CYCLES    = SCHED_LEAD + 1;
  localparam int LOOP_DEPTH      = 8;

  // The layer timeline starts FIRST_SLOT cycles ahead of its first slot, and
  // an event with offset d of check n falls at timeline cycle PERIOD * n + d.
  // Macro commands are computed SCHED_LEAD cycles ahead, other outputs one.
  localparam int SLOT_D        = FIRST_SLOT - 1;
  localparam int CHECK_DONE_D  = LAST_READ_CYCLE + READ_LATENCY - 1 + FIRST_SLOT;
  localparam int FIRST_READ_D  = FIRST_READ_CYCLE - SCHED_LEAD + FIRST_SLOT;
  localparam int LAST_WRITE_D  = LAST_WRITE_CYCLE - SCHED_LEAD + FIRST_SLOT;
  localparam int LAYER_CHECK_D = PERIOD * LAST_CHECK + NEW_VALID_CYCLE + FIRST_SLOT;
  localparam int LAYER_END_D   = PERIOD * LAST_CHECK + LAST_WRITE_D;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    FILL,
    DECODE,
    DRAIN,
    DUMP_WAIT,
    DUMP
  } state_t;

  state_t      state;
  logic [5:0]  tick_q;
  logic [3:0]  tick_m;
  logic [1:0]  drain_count;
  logic        running;

  // event with offset d on check n = q - d / PERIOD, of unit n mod CNU_COUNT
  function automatic logic hit(input logic [5:0] q, input logic [3:0] m, input int d, input int unit);
    int n;
    n = int'(q) - d / PERIOD;
    return (m == 4'(d % PERIOD)) && (n >= 0) && (n < CHECKS) && (n % CNU_COUNT == unit);
  endfunction

  function automatic logic [5:0] check_of(input logic [5:0] q, input int d);
    return q - 6'(d / PERIOD);
  endfunction

  function automatic logic at(input logic [5:0] q, input logic [3:0] m, input int d);
    return (q == 6'(d / PERIOD)) && (m == 4'(d % PERIOD));
  endfunction

  assign running = state == DECODE;

  // ----------------------------------------------------------------------------
  // Codeword flow
  // ----------------------------------------------------------------------------
  logic layer_end;
  logic stop_now;

  assign layer_end = running && at(tick_q, tick_m, LAYER_END_D);
  assign stop_now  = layer_end && stop;

  always_ff @(posedge clk) begin
    if (reset) begin
      state                <= IDLE;
      frame_release        <= 1'b0;
      fill_start           <= 1'b0;
      codeword_start       <= 1'b0;
      dump_request         <= 1'b0;
      dump_error           <= 1'b0;
      decode_done          <= 1'b0;
      decode_failure_event <= 1'b0;
      layer                <= 2'd0;
      first_iter           <= 1'b1;
      drain_count          <= 2'd0;
    end else begin
      frame_release        <= 1'b0;
      fill_start           <= 1'b0;
      codeword_start       <= 1'b0;
      dump_request         <= 1'b0;
      decode_done          <= 1'b0;
      decode_failure_event <= 1'b0;
      case (state)
        IDLE: begin
          if (frame_available && frame_error && dump_idle) begin
            frame_release <= 1'b1;
            dump_request  <= 1'b1;
            dump_error    <= 1'b1;
            state         <= SETTLE;
          end else if (frame_available && !frame_error) begin
            fill_start <= 1'b1;
            state      <= FILL;
          end
        end
        SETTLE: begin
          state <= IDLE;
        end
        FILL: begin
          if (fill_done) begin
            frame_release  <= 1'b1;
            codeword_start <= 1'b1;
            layer          <= 2'd0;
            first_iter     <= 1'b1;
            state          <= DECODE;
          end
        end
        DECODE: begin
          if (stop_now) begin
            decode_done          <= 1'b1;
            decode_failure_event <= ~converged;
            drain_count          <= 2'(DRAIN_CYCLES - 1);
            state                <= DRAIN;
          end else if (layer_end) begin
            layer <= layer + 2'd1;
            if (layer == 2'(LAYERS - 1)) begin
              first_iter <= 1'b0;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count - 2'd1;
          if (drain_count == 2'd0) begin
            state <= DUMP_WAIT;
          end
        end
        DUMP_WAIT: begin
          if (dump_idle) begin
            dump_request <= 1'b1;
            dump_error   <= 1'b0;
            state        <= DUMP;
          end
        end
        DUMP: begin
          if (dump_banks_free) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // parameters held for the codeword
  always_ff @(posedge clk) begin
    if (reset) begin
      codeword_max_iter <= 5'd0;
      codeword_offset_v <= 6'd0;
      codeword_offset_c <= 6'd0;
    end else if (state == IDLE && frame_available && !frame_error) begin
      codeword_max_iter <= max_iter;
      codeword_offset_v <= offset_v;
      codeword_offset_c <= offset_c;
    end
  end

  // status of the codeword for the output frame
  always_ff @(posedge clk) begin
    if (reset) begin
      dump_status     <= 8'd0;
      done_iterations <= 5'd0;
    end else if (state == IDLE && frame_available && frame_error && dump_idle) begin
      dump_status <= 8'h02;
    end else if (stop_now) begin
      dump_status     <= {iterations, 2'b00, converged};
      done_iterations <= iterations;
    end
  end

  assign decoding    = state != IDLE && state != SETTLE;
  assign bank_active = state == FILL || state == DECODE || state == DRAIN;
  assign cmsg_active = state == DECODE || state == DRAIN;

  // ----------------------------------------------------------------------------
  // Layer timeline: tick = PERIOD * tick_q + tick_m cycles since the layer began
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      tick_q <= 6'd0;
      tick_m <= 4'd0;
    end else if (!running || layer_end) begin
      tick_q <= 6'd0;
      tick_m <= 4'd0;
    end else if (tick_m == 4'(PERIOD - 1)) begin
      tick_q <= tick_q + 6'd1;
      tick_m <= 4'd0;
    end else begin
      tick_m <= tick_m + 4'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Posterior bank commands
  // ----------------------------------------------------------------------------
  logic [BANKS-1:0]      next_read;
  logic [BANKS-1:0]      next_write;
  logic [BANKS-1:0]      next_cnu;
  logic [BANKS-1:0][3:0] next_edge;
  logic [BANKS-1:0][5:0] bank_check;
  logic [BANKS-1:0][5:0] bank_shift;
  logic [BANKS-1:0][7:0] bank_base;
  logic [BANKS-1:0][6:0] bank_sum;
  logic [BANKS-1:0][7:0] next_address;

  always_comb begin
    next_read  = '0;
    next_write = '0;
    next_cnu   = '0;
    next_edge  = '0;
    bank_check = '0;
    bank_shift = '0;
    bank_base  = '0;
    for (int u = 0; u < CNU_COUNT; u++) begin
      for (int l = 0; l < LAYERS; l++) begin
        for (int j = 0; j < DEGREE; j++) begin
          int b;
          int read_d;
          int write_d;
          b       = int'(ldpc_code_pkg::EDGE_COLUMN[l][j]) % BANKS;
          read_d  = READ_CYCLE[u][l][j] - SCHED_LEAD + FIRST_SLOT;
          write_d = WRITE_CYCLE[u][l][j] - SCHED_LEAD + FIRST_SLOT;
          if (running && layer == 2'(l)) begin
            if (hit(tick_q, tick_m, read_d, u)) begin
              next_read[b]  = 1'b1;
              next_cnu[b]   = next_cnu[b] | 1'(u);
              next_edge[b]  = next_edge[b] | 4'(j);
              bank_check[b] = bank_check[b] | check_of(tick_q, read_d);
              bank_shift[b] = bank_shift[b] | ldpc_code_pkg::EDGE_SHIFT[l][j];
              bank_base[b]  = bank_base[b] | 8'(48 * (int'(ldpc_code_pkg::EDGE_COLUMN[l][j]) / BANKS));
            end
            if (hit(tick_q, tick_m, write_d, u)) begin
              next_write[b] = 1'b1;
              next_cnu[b]   = next_cnu[b] | 1'(u);
              next_edge[b]  = next_edge[b] | 4'(j);
              bank_check[b] = bank_check[b] | check_of(tick_q, write_d);
              bank_shift[b] = bank_shift[b] | ldpc_code_pkg::EDGE_SHIFT[l][j];
              bank_base[b]  = bank_base[b] | 8'(48 * (int'(ldpc_code_pkg::EDGE_COLUMN[l][j]) / BANKS));
            end
          end
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_sum[b] = 7'(bank_check[b]) + 7'(bank_shift[b]);
      if (bank_sum[b] >= 7'(CHECKS)) begin
        bank_sum[b] = bank_sum[b] - 7'(CHECKS);
      end
      next_address[b] = bank_base[b] + 8'(bank_sum[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_read  <= '0;
      decode_write <= '0;
    end else begin
      decode_read  <= next_read;
      decode_write <= next_write;
    end
  end

  always_ff @(posedge clk) begin
    decode_address <= next_address;
    decode_cnu     <= next_cnu;
    decode_edge    <= next_edge;
  end

  // ----------------------------------------------------------------------------
  // Check-message commands and slot starts
  // ----------------------------------------------------------------------------
  logic [CNU_COUNT-1:0]      next_slot;
  logic [CNU_COUNT-1:0]      next_check_done;
  logic [CNU_COUNT-1:0]      next_msg_read;
  logic [CNU_COUNT-1:0]      next_msg_write;
  logic [CNU_COUNT-1:0][5:0] read_check;
  logic [CNU_COUNT-1:0][5:0] write_check;
  logic [CNU_COUNT-1:0][2:0] read_entry;
  logic [CNU_COUNT-1:0][2:0] write_entry;

  always_comb begin
    next_slot       = '0;
    next_check_done = '0;
    next_msg_read   = '0;
    next_msg_write  = '0;
    read_check      = '0;
    write_check     = '0;
    read_entry      = '0;
    write_entry     = '0;
    for (int u = 0; u < CNU_COUNT; u++) begin
      next_slot[u]       = running && hit(tick_q, tick_m, SLOT_D, u);
      next_check_done[u] = running && hit(tick_q, tick_m, CHECK_DONE_D, u);
      for (int e = 0; e < MSG_LEN; e++) begin
        int read_d;
        int write_d;
        read_d  = MSG_READ_CYCLE + e - SCHED_LEAD + FIRST_SLOT;
        write_d = MSG_WRITE_CYCLE + e - SCHED_LEAD + FIRST_SLOT;
        if (running && hit(tick_q, tick_m, read_d, u)) begin
          next_msg_read[u] = ~first_iter;
          read_check[u]    = read_check[u] | check_of(tick_q, read_d);
          read_entry[u]    = read_entry[u] | 3'(e);
        end
        if (running && hit(tick_q, tick_m, write_d, u)) begin
          next_msg_write[u] = 1'b1;
          write_check[u]    = write_check[u] | check_of(tick_q, write_d);
          write_entry[u]    = write_entry[u] | 3'(e);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_start  <= '0;
      check_done  <= '0;
      msg_read    <= '0;
      msg_write   <= '0;
      layer_check <= 1'b0;
    end else begin
      slot_start  <= next_slot;
      check_done  <= next_check_done;
      msg_read    <= next_msg_read;
      msg_write   <= next_msg_write;
      layer_check <= running && at(tick_q, tick_m, LAYER_CHECK_D);
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < CNU_COUNT; u++) begin
      msg_read_macro[u]    <= MSG_MACRO[read_check[u]];
      msg_read_address[u]  <= {layer, MSG_ROW[read_check[u]], read_entry[u]};
      msg_write_macro[u]   <= MSG_MACRO[write_check[u]];
      msg_write_address[u] <= {layer, MSG_ROW[write_check[u]], write_entry[u]};
    end
  end

  // ----------------------------------------------------------------------------
  // Figures: iteration and posterior loop, at the cycles the macros see
  // ----------------------------------------------------------------------------
  logic [SCHED_LEAD-1:0] first_read_pipe;
  logic [SCHED_LEAD-1:0] last_write_pipe;
  logic [SCHED_LEAD-1:0] iteration_end_pipe;
  logic                  first_read_now;
  logic                  last_write_now;
  logic                  iteration_begin;
  logic                  iteration_end;
  logic [15:0]           iteration_count;
  logic [7:0]            stamp;
  logic [7:0]            loop_stamp [LOOP_DEPTH];
  logic [2:0]            loop_head;
  logic [2:0]            loop_tail;

  always_comb begin
    first_read_now = 1'b0;
    last_write_now = 1'b0;
    for (int u = 0; u < CNU_COUNT; u++) begin
      first_read_now = first_read_now | (running && hit(tick_q, tick_m, FIRST_READ_D, u));
      last_write_now = last_write_now | (running && hit(tick_q, tick_m, LAST_WRITE_D, u));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_read_pipe    <= '0;
      last_write_pipe    <= '0;
      iteration_end_pipe <= '0;
      iteration_begin    <= 1'b0;
    end else begin
      first_read_pipe    <= {first_read_pipe[SCHED_LEAD-2:0], first_read_now};
      last_write_pipe    <= {last_write_pipe[SCHED_LEAD-2:0], last_write_now};
      iteration_end_pipe <= {iteration_end_pipe[SCHED_LEAD-2:0], layer_end && layer == 2'(LAYERS - 1)};
      iteration_begin    <= running && layer == 2'd0 && hit(tick_q, tick_m, SLOT_D, 0) && tick_q == 6'(SLOT_D / PERIOD);
    end
  end

  assign iteration_end = iteration_end_pipe[SCHED_LEAD-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      iteration_count  <= 16'd0;
      iteration_event  <= 1'b0;
      iteration_cycles <= 16'd0;
    end else begin
      iteration_event <= iteration_end;
      if (iteration_begin) begin
        iteration_count <= 16'd2;
      end else if (iteration_count != 16'hFFFF) begin
        iteration_count <= iteration_count + 16'd1;
      end
      if (iteration_end) begin
        iteration_cycles <= iteration_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stamp       <= 8'd0;
      loop_head   <= 3'd0;
      loop_tail   <= 3'd0;
      loop_event  <= 1'b0;
      loop_cycles <= 8'd0;
    end else begin
      stamp      <= stamp + 8'd1;
      loop_event <= last_write_pipe[SCHED_LEAD-1];
      if (first_read_pipe[SCHED_LEAD-1]) begin
        loop_head <= loop_head + 3'd1;
      end
      if (last_write_pipe[SCHED_LEAD-1]) begin
        loop_tail   <= loop_tail + 3'd1;
        loop_cycles <= stamp - loop_stamp[loop_tail] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_read_pipe[SCHED_LEAD-1]) begin
      loop_stamp[loop_head] <= stamp;
    end
  end

endmodule
