// ==============================================================================
// cnu.sv : check-node unit, one check every 14 cycles
// ==============================================================================

module cnu
  import ldpc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic                                  slot_start,
  input  logic                                  first_iter,
  input  logic [1:0]                            layer,
  input  logic [5:0]                            offset_v,
  input  logic [5:0]                            offset_c,
  input  logic [DEGREE-1:0][MSG_ENTRY_W-1:0]    old_entry,
  input  logic [DEGREE-1:0]                     post_valid,
  input  logic [DEGREE-1:0][POST_LIST_W-1:0]    post_list,
  output logic                                  msg_valid,
  output logic [DEGREE-1:0][MSG_ENTRY_W-1:0]    msg_entry,
  output logic                                  new_valid,
  output logic [DEGREE-1:0][POST_LIST_W-1:0]    new_list,
  output logic                                  hd_changed
);

  // ----------------------------------------------------------------------------
  // Slot cycles
  // ----------------------------------------------------------------------------

  localparam int OLD_BANK  = 7;
  localparam int LOOKUP    = 10;
  localparam int INSERT    = 11;
  localparam int WAIT      = 22;
  localparam int NETWORK   = 23;
  localparam int LOAD      = 36;
  localparam int MERGE     = 37;
  localparam int MESSAGE   = 39;
  localparam int GROUP     = 47;
  localparam int OUTPUT    = 51;
  localparam int NEW       = 52;
  localparam int ECN_DELAY = 2;
  localparam int ECN_WINDOW = 9;

  // at_cycle[n] is set while some check is at slot cycle n
  logic [NEW:1] slot_age;
  logic [NEW:0] at_cycle;
  logic         clk_unit;

  always_ff @(posedge clk_unit) begin
    if (reset) begin
      slot_age <= '0;
    end else begin
      slot_age <= {slot_age[NEW-1:1], slot_start};
    end
  end

  assign at_cycle = {slot_age, slot_start};

  // ----------------------------------------------------------------------------
  // Gate windows
  // ----------------------------------------------------------------------------

  // Each window register is set one cycle ahead, while some check is one
  // cycle short of the window. Windows that start at cycle 0 also take
  // slot_start, which has no earlier cycle.
  localparam int NETWORK_GATES = DEGREE - 2;

  logic                     unit_open;
  logic                     history_open;
  logic                     list_open;
  logic                     stream_open;
  logic [NETWORK_GATES-1:0] network_open;
  logic                     message_open;
  logic                     update_open;
  logic                     group_open;

  always_ff @(posedge clk_unit) begin
    if (reset) begin
      unit_open    <= 1'b0;
      history_open <= 1'b0;
      list_open    <= 1'b0;
      stream_open  <= 1'b0;
      network_open <= '0;
      message_open <= 1'b0;
      update_open  <= 1'b0;
      group_open   <= 1'b0;
    end else begin
      unit_open    <= |at_cycle[NEW-1:0];
      history_open <= |at_cycle[OLD_BANK-2:0];
      list_open    <= |at_cycle[WAIT-2:LOOKUP];
      stream_open  <= |at_cycle[WAIT+MSG_LEN-2:WAIT-1];
      for (int n = 0; n < NETWORK_GATES; n++) begin
        network_open[n] <= |at_cycle[NETWORK+ECN_WINDOW+ECN_DELAY*n-2 -: ECN_WINDOW];
      end
      message_open <= |at_cycle[MESSAGE+MSG_LEN-2:MESSAGE-1];
      update_open  <= |at_cycle[OUTPUT-2:MESSAGE];
      group_open   <= |at_cycle[OUTPUT-2:GROUP-1];
    end
  end

  // ----------------------------------------------------------------------------
  // Check parameters
  // ----------------------------------------------------------------------------

  // The layer and first_iter travel with their check, taken over from stage
  // to stage at the cycle where the next check may overwrite the stage.
  logic       first_start;
  logic       first_lookup;
  logic [1:0] layer_start;
  logic [1:0] layer_lookup;
  logic [1:0] layer_wait;
  logic [1:0] layer_post;

  always_ff @(posedge clk_unit) begin
    if (slot_start) begin
      first_start <= first_iter;
      layer_start <= layer;
    end
    if (at_cycle[LOOKUP]) begin
      first_lookup <= first_start;
      layer_lookup <= layer_start;
    end
    if (at_cycle[WAIT]) begin
      layer_wait <= layer_lookup;
    end
    if (at_cycle[LOAD]) begin
      layer_post <= layer_wait;
    end
  end

  // ----------------------------------------------------------------------------
  // Clock gates
  // ----------------------------------------------------------------------------

  logic                     clk_history;
  logic                     clk_old;
  logic [DEGREE-1:0]        clk_post;
  logic                     clk_list;
  logic                     clk_wait;
  logic                     clk_stream;
  logic [NETWORK_GATES-1:0] clk_network;
  logic                     clk_load;
  logic                     clk_message;
  logic                     clk_update;
  logic                     clk_group;
  logic                     clk_out;

  clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (slot_start | unit_open | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_unit)
  );

  clock_gate u_gate_history (
    .clk         (clk),
    .enable      (slot_start | history_open | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_history)
  );

  clock_gate u_gate_old (
    .clk         (clk),
    .enable      (at_cycle[OLD_BANK] | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_old)
  );

  for (genvar j = 0; j < DEGREE; j++) begin : g_gate_post
    clock_gate u_gate_post (
      .clk         (clk),
      .enable      (post_valid[j] | reset),
      .test_enable (scan_en),
      .gated_clk   (clk_post[j])
    );
  end

  clock_gate u_gate_list (
    .clk         (clk),
    .enable      (list_open | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_list)
  );

  clock_gate u_gate_wait (
    .clk         (clk),
    .enable      (at_cycle[WAIT] | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_wait)
  );

  clock_gate u_gate_stream (
    .clk         (clk),
    .enable      (stream_open | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_stream)
  );

  for (genvar n = 0; n < NETWORK_GATES; n++) begin : g_gate_network
    clock_gate u_gate_network (
      .clk         (clk),
      .enable      (network_open[n] | reset),
      .test_enable (scan_en),
      .gated_clk   (clk_network[n])
    );
  end

  clock_gate u_gate_load (
    .clk         (clk),
    .enable      (at_cycle[LOAD] | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_load)
  );

  clock_gate u_gate_message (
    .clk         (clk),
    .enable      (message_open | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_message)
  );

  clock_gate u_gate_update (
    .clk         (clk),
    .enable      (update_open | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_update)
  );

  clock_gate u_gate_group (
    .clk         (clk),
    .enable      (group_open | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_group)
  );

  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (at_cycle[OUTPUT] | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_out)
  );

  // ----------------------------------------------------------------------------
  // Edge lanes
  // ----------------------------------------------------------------------------

  logic [DEGREE-1:0][POST_ENTRY_W-1:0] u_entry;
  logic [DEGREE-1:0][POST_LIST_W-1:0]  v_list;
  logic [DEGREE-1:0][SYM_W-1:0]        v_hard;

  for (genvar j = 0; j < DEGREE; j++) begin : g_cn_lane
    cn_lane u_cn_lane (
      .clk           (clk_unit),
      .reset         (reset),
      .clk_history   (clk_history),
      .clk_old       (clk_old),
      .clk_post      (clk_post[j]),
      .clk_list      (clk_list),
      .clk_wait      (clk_wait),
      .clk_stream    (clk_stream),
      .first_iter    (first_lookup),
      .offset_c      (offset_c),
      .coef          (ldpc_code_pkg::EDGE_COEF[layer_lookup][j]),
      .insert_first  (at_cycle[INSERT]),
      .lookup_select (at_cycle[INSERT+POST_LEN-2:INSERT]),
      .u_select      (at_cycle[WAIT+MSG_LEN-1:WAIT]),
      .old_entry     (old_entry[j]),
      .post_list     (post_list[j]),
      .u_entry       (u_entry[j]),
      .v_list        (v_list[j]),
      .v_hard        (v_hard[j])
    );
  end

  // ----------------------------------------------------------------------------
  // Check network
  // ----------------------------------------------------------------------------

  // Forward ECN k and backward ECN k start 2 cycles apart for each step of
  // their chains. Every U list leaves its lane at cycle 23, so the U inputs
  // of the chains and both inputs of the merge ECNs are delayed to the cycle
  // where their ECN starts. All last outputs meet at cycle 39.
  //
  // In the chains U_k takes the two bubble rows and the partial list the
  // columns, so that every entry of the partial list can reach the output.
  // The other order drops all but two partial sums at each step.
  logic [DEGREE-2:0][POST_ENTRY_W-1:0] forward;
  logic [DEGREE-1:1][POST_ENTRY_W-1:0] backward;
  logic [DEGREE-1:0][POST_ENTRY_W-1:0] merged;

  assign forward[0]         = u_entry[0];
  assign backward[DEGREE-1] = u_entry[DEGREE-1];

  for (genvar k = 1; k < DEGREE - 1; k++) begin : g_forward
    logic [POST_ENTRY_W-1:0] late_u;

    delay_line #(
      .WIDTH   (POST_ENTRY_W),
      .DEPTH   (ECN_DELAY * (k - 1)),
      .WINDOWS (NETWORK_GATES),
      .FIRST   (0)
    ) u_delay (
      .clk_window (clk_network),
      .in_data    (u_entry[k]),
      .out_data   (late_u)
    );

    ecn u_ecn (
      .clk       (clk_network[k-1]),
      .reset     (reset),
      .start     (at_cycle[NETWORK + ECN_DELAY * (k - 1)]),
      .a_entry   (late_u),
      .b_entry   (forward[k-1]),
      .out_start (),
      .c_entry   (forward[k])
    );
  end

  for (genvar k = 1; k < DEGREE - 1; k++) begin : g_backward
    logic [POST_ENTRY_W-1:0] late_u;

    delay_line #(
      .WIDTH   (POST_ENTRY_W),
      .DEPTH   (ECN_DELAY * (DEGREE - 2 - k)),
      .WINDOWS (NETWORK_GATES),
      .FIRST   (0)
    ) u_delay (
      .clk_window (clk_network),
      .in_data    (u_entry[k]),
      .out_data   (late_u)
    );

    ecn u_ecn (
      .clk       (clk_network[DEGREE-2-k]),
      .reset     (reset),
      .start     (at_cycle[NETWORK + ECN_DELAY * (DEGREE - 2 - k)]),
      .a_entry   (late_u),
      .b_entry   (backward[k+1]),
      .out_start (),
      .c_entry   (backward[k])
    );
  end

  for (genvar j = 1; j < DEGREE - 1; j++) begin : g_merge
    logic [POST_ENTRY_W-1:0] late_forward;
    logic [POST_ENTRY_W-1:0] late_backward;

    delay_line #(
      .WIDTH   (POST_ENTRY_W),
      .DEPTH   (ECN_DELAY * (DEGREE - 2 - j)),
      .WINDOWS (NETWORK_GATES),
      .FIRST   (j - 1)
    ) u_delay_forward (
      .clk_window (clk_network),
      .in_data    (forward[j-1]),
      .out_data   (late_forward)
    );

    delay_line #(
      .WIDTH   (POST_ENTRY_W),
      .DEPTH   (ECN_DELAY * (j - 1)),
      .WINDOWS (NETWORK_GATES),
      .FIRST   (DEGREE - 2 - j)
    ) u_delay_backward (
      .clk_window (clk_network),
      .in_data    (backward[j+1]),
      .out_data   (late_backward)
    );

    ecn u_ecn (
      .clk       (clk_network[NETWORK_GATES-1]),
      .reset     (reset),
      .start     (at_cycle[MERGE]),
      .a_entry   (late_forward),
      .b_entry   (late_backward),
      .out_start (),
      .c_entry   (merged[j])
    );
  end

  assign merged[0]        = backward[1];
  assign merged[DEGREE-1] = forward[DEGREE-2];

  // ----------------------------------------------------------------------------
  // Posterior lanes
  // ----------------------------------------------------------------------------

  logic [DEGREE-1:0] hard_changed;

  for (genvar j = 0; j < DEGREE; j++) begin : g_post_lane
    post_lane u_post_lane (
      .clk          (clk_unit),
      .reset        (reset),
      .clk_load     (clk_load),
      .clk_message  (clk_message),
      .clk_update   (clk_update),
      .clk_group    (clk_group),
      .clk_out      (clk_out),
      .w_valid      (|at_cycle[MESSAGE+MSG_LEN-1:MESSAGE]),
      .w_first      (at_cycle[MESSAGE]),
      .w_last       (at_cycle[MESSAGE+MSG_LEN-1]),
      .group_select (at_cycle[GROUP+3:GROUP]),
      .offset_v     (offset_v),
      .offset_c     (offset_c),
      .coef_inv     (ldpc_code_pkg::EDGE_COEF_INV[layer_post][j]),
      .v_list       (v_list[j]),
      .v_hard       (v_hard[j]),
      .w_entry      (merged[j]),
      .msg_entry    (msg_entry[j]),
      .new_list     (new_list[j]),
      .hard_changed (hard_changed[j])
    );
  end

  assign msg_valid  = |at_cycle[MESSAGE+MSG_LEN-1:MESSAGE];
  assign new_valid  = at_cycle[NEW];
  assign hd_changed = |hard_changed;

endmodule
