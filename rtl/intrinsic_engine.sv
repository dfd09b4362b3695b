// ==============================================================================
// intrinsic_engine.sv : twelve least sums of a row and a sorted column
// ==============================================================================

module intrinsic_engine
  import ldpc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    start,

  // halves of the next symbol, taken while load is 1
  input  logic                    load,
  input  logic                    load_last,
  input  logic [7:0][4:0]         load_row,
  input  logic [7:0][4:0]         load_column_metric,
  input  logic [7:0][2:0]         load_column_value,

  // entries, one a cycle, entry 0 first
  output logic                    entry_valid,
  output logic [POST_ENTRY_W-1:0] entry,
  output logic                    list_write,
  output logic [7:0]              list_address,
  output logic                    busy,
  output logic                    done
);

  localparam int ROWS    = 8;
  localparam int ENTRIES = POST_LEN;

  // Row h holds the high half h, so the row index is the high symbol bits.
  // Each row runs along the sorted low halves, and a tournament that breaks
  // ties towards the lower row index gives the least (metric, symbol).
  logic [ROWS-1:0][4:0] row_metric;
  logic [ROWS-1:0][4:0] column_metric;
  logic [ROWS-1:0][2:0] column_value;
  logic [ROWS-1:0][3:0] pointer;
  logic                 merging;
  logic                 last_list;
  logic [3:0]           count;

  // ----------------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      merging   <= 1'b0;
      last_list <= 1'b0;
      count     <= 4'd0;
    end else if (load) begin
      merging   <= 1'b1;
      last_list <= load_last;
      count     <= 4'd0;
    end else if (merging) begin
      count <= count + 4'd1;
      if (count == 4'(ENTRIES - 1)) begin
        merging <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      row_metric    <= load_row;
      column_metric <= load_column_metric;
      column_value  <= load_column_value;
    end
  end

  // ----------------------------------------------------------------------------
  // Candidates and tournament
  // ----------------------------------------------------------------------------
  logic [ROWS-1:0]      candidate_valid;
  logic [ROWS-1:0][5:0] candidate;
  logic [ROWS-1:0][2:0] candidate_low;
  logic [2:0]           winner;
  logic [5:0]           winner_metric;
  logic [2:0]           winner_low;

  always_comb begin
    for (int h = 0; h < ROWS; h++) begin
      candidate_valid[h] = !pointer[h][3];
      candidate[h]       = 6'(row_metric[h]) + 6'(column_metric[pointer[h][2:0]]);
      candidate_low[h]   = column_value[pointer[h][2:0]];
    end
  end

  always_comb begin
    logic [3:0]      valid_1;
    logic [3:0][5:0] metric_1;
    logic [3:0][2:0] row_1;
    logic [3:0][2:0] low_1;
    logic [1:0]      valid_2;
    logic [1:0][5:0] metric_2;
    logic [1:0][2:0] row_2;
    logic [1:0][2:0] low_2;
    for (int k = 0; k < 4; k++) begin
      if (candidate_valid[2 * k] && (!candidate_valid[2 * k + 1] || candidate[2 * k] <= candidate[2 * k + 1])) begin
        metric_1[k] = candidate[2 * k];
        row_1[k]    = 3'(2 * k);
        low_1[k]    = candidate_low[2 * k];
      end else begin
        metric_1[k] = candidate[2 * k + 1];
        row_1[k]    = 3'(2 * k + 1);
        low_1[k]    = candidate_low[2 * k + 1];
      end
      valid_1[k] = candidate_valid[2 * k] | candidate_valid[2 * k + 1];
    end
    for (int k = 0; k < 2; k++) begin
      if (valid_1[2 * k] && (!valid_1[2 * k + 1] || metric_1[2 * k] <= metric_1[2 * k + 1])) begin
        metric_2[k] = metric_1[2 * k];
        row_2[k]    = row_1[2 * k];
        low_2[k]    = low_1[2 * k];
      end else begin
        metric_2[k] = metric_1[2 * k + 1];
        row_2[k]    = row_1[2 * k + 1];
        low_2[k]    = low_1[2 * k + 1];
      end
      valid_2[k] = valid_1[2 * k] | valid_1[2 * k + 1];
    end
    if (valid_2[0] && (!valid_2[1] || metric_2[0] <= metric_2[1])) begin
      winner_metric = metric_2[0];
      winner        = row_2[0];
      winner_low    = low_2[0];
    end else begin
      winner_metric = metric_2[1];
      winner        = row_2[1];
      winner_low    = low_2[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < ROWS; h++) begin
      if (load) begin
        pointer[h] <= 4'd0;
      end else if (merging && winner == 3'(h)) begin
        pointer[h] <= pointer[h] + 4'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Entry register
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid  <= 1'b0;
      list_write   <= 1'b0;
      list_address <= 8'd0;
      done         <= 1'b0;
    end else begin
      entry_valid <= merging;
      list_write  <= merging && count == 4'(ENTRIES - 1);
      done        <= merging && count == 4'(ENTRIES - 1) && last_list;
      if (start) begin
        list_address <= 8'd0;
      end else if (list_write) begin
        list_address <= list_address + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    entry <= {2'b00, winner_metric, winner, winner_low};
  end

  assign busy = merging | entry_valid;

endmodule
