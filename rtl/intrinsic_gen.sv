// ==============================================================================
// intrinsic_gen.sv : intrinsic lists from the soft input into the banks
// ==============================================================================

module intrinsic_gen
  import ldpc_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               start,
  output logic                               busy,
  output logic                               done,

  // soft reads, one cycle ahead of the macros
  output logic                               soft_read,
  output logic [7:0]                         soft_address_even,
  output logic [7:0]                         soft_address_odd,
  output logic [3:0]                         soft_start,
  input  logic [23:0]                        soft_field,

  // lists to the bank write registers
  output logic [BANKS-1:0]                   entry_valid,
  output logic [BANKS-1:0][POST_ENTRY_W-1:0] entry,
  output logic [BANKS-1:0]                   list_write,
  output logic [BANKS-1:0][7:0]              list_address
);

  localparam int ROUND        = 12;
  localparam int BANK_SYMBOLS = 240;
  localparam int READ_PHASE   = 7;
  localparam int DATA_DELAY   = 4;

  // Engine b serves bank b and takes a new symbol every twelve cycles, at
  // phase b + 11 of the round. Its soft read goes out at phase 7 + b, four
  // cycles ahead, so the four reads of a round never meet and the data comes
  // straight from the soft-input output register into the shared sorter.
  logic       active;
  logic [3:0] phase;
  logic [5:0] position;
  logic [2:0] group;
  logic [7:0] round;

  // ----------------------------------------------------------------------------
  // Round counter: symbol 192 * group + 48 * bank + position
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      active   <= 1'b0;
      phase    <= 4'd0;
      position <= 6'd0;
      group    <= 3'd0;
      round    <= 8'd0;
    end else if (start) begin
      active   <= 1'b1;
      phase    <= 4'd0;
      position <= 6'd0;
      group    <= 3'd0;
      round    <= 8'd0;
    end else if (active) begin
      if (phase == 4'(ROUND - 1)) begin
        phase <= 4'd0;
        round <= round + 8'd1;
        if (round == 8'(BANK_SYMBOLS - 1)) begin
          active <= 1'b0;
        end
        if (position == 6'(CHECKS - 1)) begin
          position <= 6'd0;
          group    <= group + 3'd1;
        end else begin
          position <= position + 6'd1;
        end
      end else begin
        phase <= phase + 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Soft reads
  // ----------------------------------------------------------------------------
  logic                         read_now;
  logic [1:0]                   read_engine;
  logic [9:0]                   symbol;
  logic [12:0]                  first_llr;
  logic [8:0]                   word;
  logic [DATA_DELAY-1:0]        data_valid;
  logic [DATA_DELAY-1:0][1:0]   data_engine;
  logic [DATA_DELAY-1:0]        data_last;

  assign read_now    = active && phase >= 4'(READ_PHASE) && phase < 4'(READ_PHASE + BANKS);
  assign read_engine = 2'(phase - 4'(READ_PHASE));
  assign symbol      = 10'(192 * group) + 10'(48 * read_engine) + 10'(position);
  assign first_llr   = 13'(symbol) * 13'd6;
  assign word        = first_llr[12:4];

  always_ff @(posedge clk) begin
    if (reset) begin
      soft_read  <= 1'b0;
      data_valid <= '0;
    end else begin
      soft_read  <= read_now;
      data_valid <= {data_valid[DATA_DELAY-2:0], read_now};
    end
  end

  // a symbol starts at an even nibble: pass the nibble pair and the word parity
  always_ff @(posedge clk) begin
    soft_address_even <= 8'((word + 9'd1) >> 1);
    soft_address_odd  <= 8'(word >> 1);
    soft_start        <= {word[0], first_llr[3:1]};
    data_engine       <= {data_engine[DATA_DELAY-2:0], read_engine};
    data_last         <= {data_last[DATA_DELAY-2:0], round == 8'(BANK_SYMBOLS - 1)};
  end

  // ----------------------------------------------------------------------------
  // Shared sorter: row metrics of the high halves, sorted low halves
  // ----------------------------------------------------------------------------
  logic [5:0]      hard;
  logic [5:0][3:0] magnitude;
  logic [7:0][4:0] row;
  logic [7:0][4:0] low;
  logic [7:0][2:0] rank;
  logic [7:0][4:0] column_metric;
  logic [7:0][2:0] column_value;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      hard[k]      = soft_field[4 * k + 3];
      magnitude[k] = hard[k] ? 4'(-soft_field[4 * k +: 4]) : soft_field[4 * k +: 4];
    end
    for (int v = 0; v < 8; v++) begin
      row[v] = '0;
      low[v] = '0;
      for (int k = 0; k < 3; k++) begin
        if (v[k] != hard[k + 3]) begin
          row[v] = row[v] + 5'(magnitude[k + 3]);
        end
        if (v[k] != hard[k]) begin
          low[v] = low[v] + 5'(magnitude[k]);
        end
      end
    end
  end

  // rank of low half v in (metric, value) order
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      rank[v] = '0;
      for (int u = 0; u < 8; u++) begin
        if (u < v && low[u] <= low[v]) begin
          rank[v] = rank[v] + 3'd1;
        end
        if (u > v && low[u] < low[v]) begin
          rank[v] = rank[v] + 3'd1;
        end
      end
    end
    for (int r = 0; r < 8; r++) begin
      column_metric[r] = '0;
      column_value[r]  = '0;
      for (int v = 0; v < 8; v++) begin
        if (rank[v] == 3'(r)) begin
          column_metric[r] = column_metric[r] | low[v];
          column_value[r]  = column_value[r] | 3'(v);
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Engines
  // ----------------------------------------------------------------------------
  logic [BANKS-1:0] engine_busy;
  logic [BANKS-1:0] engine_done;

  for (genvar b = 0; b < BANKS; b++) begin : g_engine
    intrinsic_engine u_engine (
      .clk                (clk),
      .reset              (reset),
      .start              (start),
      .load               (data_valid[DATA_DELAY-1] && data_engine[DATA_DELAY-1] == 2'(b)),
      .load_last          (data_last[DATA_DELAY-1]),
      .load_row           (row),
      .load_column_metric (column_metric),
      .load_column_value  (column_value),
      .entry_valid        (entry_valid[b]),
      .entry              (entry[b]),
      .list_write         (list_write[b]),
      .list_address       (list_address[b]),
      .busy               (engine_busy[b]),
      .done               (engine_done[b])
    );
  end

  assign busy = active | (|data_valid) | (|engine_busy) | (|list_write);
  assign done = engine_done[BANKS-1];

endmodule
