// ==============================================================================
// syndrome.sv : check syndromes, clean layers and the stopping rule
// ==============================================================================

module syndrome
  import ldpc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          codeword_start,
  input  logic [4:0]                    max_iter,
  input  logic [1:0]                    layer,

  // lists as read
  input  logic [BANKS-1:0]              list_valid,
  input  logic [BANKS-1:0]              list_cnu,
  input  logic [BANKS-1:0][3:0]         list_edge,
  input  logic [BANKS-1:0][SYM_W-1:0]   list_symbol,
  input  logic [CNU_COUNT-1:0]          check_done,

  // hard-decision changes
  input  logic [CNU_COUNT-1:0]          new_valid,
  input  logic [CNU_COUNT-1:0]          hd_changed,

  // decision after each layer
  input  logic                          layer_check,
  output logic                          stop,
  output logic                          converged,
  output logic [4:0]                    iterations
);

  logic [BANKS-1:0][SYM_W-1:0]     product;
  logic [CNU_COUNT-1:0][SYM_W-1:0] sum;
  logic [CNU_COUNT-1:0][SYM_W-1:0] sum_q;
  logic                            check_failed;
  logic                            layer_failed;
  logic                            changed_now;
  logic                            layer_changed;
  logic                            clean;
  logic [2:0]                      clean_run;
  logic [2:0]                      clean_run_next;
  logic [6:0]                      layer_count;
  logic [6:0]                      layer_count_next;
  logic [6:0]                      layer_limit;

  // ----------------------------------------------------------------------------
  // Check sums
  // ----------------------------------------------------------------------------
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      product[b] = gf_mul(ldpc_code_pkg::EDGE_COEF[layer][list_edge[b]], list_symbol[b]);
    end
  end

  always_comb begin
    check_failed = 1'b0;
    for (int u = 0; u < CNU_COUNT; u++) begin
      sum[u] = sum_q[u];
      for (int b = 0; b < BANKS; b++) begin
        if (list_valid[b] && list_cnu[b] == 1'(u)) begin
          sum[u] = sum[u] ^ product[b];
        end
      end
      if (check_done[u] && sum[u] != '0) begin
        check_failed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || codeword_start) begin
      sum_q <= '0;
    end else begin
      for (int u = 0; u < CNU_COUNT; u++) begin
        sum_q[u] <= check_done[u] ? '0 : sum[u];
      end
    end
  end

  assign changed_now = |(new_valid & hd_changed);

  // ----------------------------------------------------------------------------
  // Layer flags and stopping rule
  // ----------------------------------------------------------------------------
  assign clean            = !(layer_failed || check_failed || layer_changed || changed_now);
  assign clean_run_next   = clean ? clean_run + 3'd1 : 3'd0;
  assign layer_count_next = layer_count + 7'd1;
  assign layer_limit      = (max_iter == 5'd0) ? 7'd4 : {max_iter, 2'b00};

  always_ff @(posedge clk) begin
    if (reset || codeword_start) begin
      layer_failed  <= 1'b0;
      layer_changed <= 1'b0;
      clean_run     <= 3'd0;
      layer_count   <= 7'd0;
      stop          <= 1'b0;
      converged     <= 1'b0;
      iterations    <= 5'd0;
    end else if (layer_check) begin
      layer_failed  <= 1'b0;
      layer_changed <= 1'b0;
      clean_run     <= clean_run_next;
      layer_count   <= layer_count_next;
      converged     <= clean_run_next == 3'd4;
      stop          <= clean_run_next == 3'd4 || layer_count_next == layer_limit;
      iterations    <= 5'((layer_count_next + 7'd3) >> 2);
    end else begin
      layer_failed  <= layer_failed | check_failed;
      layer_changed <= layer_changed | changed_now;
    end
  end

endmodule
