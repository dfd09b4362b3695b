// ==============================================================================
// hd_dump.sv : hard decisions from the banks into the output macro
// ==============================================================================

module hd_dump
  import ldpc_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,

  // request from sched, one frame at a time
  input  logic                               request,
  input  logic                               request_error,
  input  logic [7:0]                         request_status,
  output logic                               idle,
  output logic                               reading,
  output logic                               banks_free,

  // bank reads, two cycles ahead of the macro
  output logic [BANKS-1:0]                   bank_read,
  output logic [BANKS-1:0][7:0]              bank_address,
  input  logic [BANKS-1:0][POST_LIST_W-1:0]  bank_data,

  // output macro
  input  logic                               ram_free,
  output logic                               ram_write,
  output logic [6:0]                         ram_address,
  output logic [63:0]                        ram_data,

  // frame to the output stream
  input  logic                               out_idle,
  output logic                               frame_ready,
  output logic [7:0]                         frame_status
);

  // Stream A packs symbols 0 to 479 into words 0 to 44 and stream B symbols
  // 480 to 959 into words 45 to 89. B runs one step behind A, so the two
  // never read one bank together and never write a word in the same cycle.
  localparam int HALF_SYMBOLS = SYMBOLS / 2;
  localparam int HALF_WORDS   = 45;
  localparam int STEPS        = HALF_SYMBOLS + 1;
  localparam int DATA_DELAY   = 4;
  localparam int PACK_W       = 70;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_RAM,
    DUMP,
    HANDOVER
  } state_t;

  state_t     state;
  logic [8:0] step;
  logic       stepping;

  // ----------------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------------
  logic [DATA_DELAY-1:0] data_a_valid;
  logic [DATA_DELAY-1:0] data_b_valid;
  logic                  drained;

  assign stepping  = state == DUMP && step != 9'(STEPS);
  assign drained   = state == DUMP && step == 9'(STEPS) && data_a_valid == '0 && data_b_valid == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= IDLE;
      step         <= 9'd0;
      frame_ready  <= 1'b0;
      banks_free   <= 1'b0;
      frame_status <= 8'd0;
    end else begin
      frame_ready <= 1'b0;
      banks_free  <= 1'b0;
      case (state)
        IDLE: begin
          if (request) begin
            frame_status <= request_status;
            state        <= request_error ? HANDOVER : WAIT_RAM;
          end
        end
        WAIT_RAM: begin
          if (ram_free) begin
            step  <= 9'd0;
            state <= DUMP;
          end
        end
        DUMP: begin
          if (stepping) begin
            step <= step + 9'd1;
          end
          if (drained) begin
            banks_free <= 1'b1;
            state      <= HANDOVER;
          end
        end
        HANDOVER: begin
          if (out_idle) begin
            frame_ready <= 1'b1;
            state       <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign idle    = state == IDLE;
  assign reading = state == DUMP;

  // ----------------------------------------------------------------------------
  // Read positions: column and position within the column of each stream
  // ----------------------------------------------------------------------------
  logic [5:0] position_a;
  logic [4:0] column_a;
  logic [5:0] position_b;
  logic [4:0] column_b;
  logic       read_a;
  logic       read_b;

  assign read_a = stepping && step != 9'(STEPS - 1);
  assign read_b = stepping && step != 9'd0;

  always_ff @(posedge clk) begin
    if (state == WAIT_RAM) begin
      position_a <= 6'd0;
      column_a   <= 5'd0;
      position_b <= 6'd0;
      column_b   <= 5'(COLUMNS / 2);
    end else begin
      if (read_a) begin
        if (position_a == 6'(CHECKS - 1)) begin
          position_a <= 6'd0;
          column_a   <= column_a + 5'd1;
        end else begin
          position_a <= position_a + 6'd1;
        end
      end
      if (read_b) begin
        if (position_b == 6'(CHECKS - 1)) begin
          position_b <= 6'd0;
          column_b   <= column_b + 5'd1;
        end else begin
          position_b <= position_b + 6'd1;
        end
      end
    end
  end

  logic [1:0] bank_a;
  logic [1:0] bank_b;
  logic [7:0] address_a;
  logic [7:0] address_b;

  assign bank_a    = column_a[1:0];
  assign bank_b    = column_b[1:0];
  assign address_a = 8'(48 * column_a[4:2]) + 8'(position_a);
  assign address_b = 8'(48 * column_b[4:2]) + 8'(position_b);

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_read <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_read[b] <= (read_a && bank_a == 2'(b)) || (read_b && bank_b == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_address[b] <= (read_a && bank_a == 2'(b)) ? address_a : address_b;
    end
  end

  // ----------------------------------------------------------------------------
  // Data pipeline: request register, bank command register, macro, output register
  // ----------------------------------------------------------------------------
  logic [DATA_DELAY-1:0][1:0] data_a_bank;
  logic [DATA_DELAY-1:0][1:0] data_b_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_a_valid <= '0;
      data_b_valid <= '0;
    end else begin
      data_a_valid <= {data_a_valid[DATA_DELAY-2:0], read_a};
      data_b_valid <= {data_b_valid[DATA_DELAY-2:0], read_b};
    end
  end

  always_ff @(posedge clk) begin
    data_a_bank <= {data_a_bank[DATA_DELAY-2:0], bank_a};
    data_b_bank <= {data_b_bank[DATA_DELAY-2:0], bank_b};
  end

  // ----------------------------------------------------------------------------
  // Packers: a symbol enters at the top, a word leaves at bit 70 - fill
  // ----------------------------------------------------------------------------
  logic [1:0][SYM_W-1:0]  symbol_in;
  logic [1:0]             symbol_valid;
  logic [1:0][PACK_W-1:0] pack;
  logic [1:0][6:0]        fill;
  logic [1:0][5:0]        word;
  logic [1:0][PACK_W-1:0] pack_next;
  logic [1:0][6:0]        fill_next;
  logic [1:0]             word_done;
  logic [1:0][63:0]       word_data;

  assign symbol_valid[0] = data_a_valid[DATA_DELAY-1];
  assign symbol_valid[1] = data_b_valid[DATA_DELAY-1];
  assign symbol_in[0]    = bank_data[data_a_bank[DATA_DELAY-1]][SYM_W-1:0];
  assign symbol_in[1]    = bank_data[data_b_bank[DATA_DELAY-1]][SYM_W-1:0];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      pack_next[s] = {symbol_in[s], pack[s][PACK_W-1:SYM_W]};
      fill_next[s] = fill[s] + 7'(SYM_W);
      word_done[s] = symbol_valid[s] && fill_next[s] >= 7'd64;
      case (fill_next[s])
        7'd66:   word_data[s] = pack_next[s][67:4];
        7'd68:   word_data[s] = pack_next[s][65:2];
        default: word_data[s] = pack_next[s][69:6];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (state == WAIT_RAM) begin
        fill[s] <= 7'd0;
        word[s] <= 6'd0;
      end else if (symbol_valid[s]) begin
        pack[s] <= pack_next[s];
        fill[s] <= word_done[s] ? fill_next[s] - 7'd64 : fill_next[s];
        if (word_done[s]) begin
          word[s] <= word[s] + 6'd1;
        end
      end
    end
  end

  assign ram_write   = |word_done;
  assign ram_address = word_done[0] ? 7'(word[0]) : 7'(HALF_WORDS) + 7'(word[1]);
  assign ram_data    = word_done[0] ? word_data[0] : word_data[1];

endmodule
