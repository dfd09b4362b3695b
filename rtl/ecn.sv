// ==============================================================================
// ecn.sv : elementary check node, two bubbles, eight outputs
// ==============================================================================

module ecn
  import ldpc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    start,
  input  logic [POST_ENTRY_W-1:0] a_entry,
  input  logic [POST_ENTRY_W-1:0] b_entry,
  output logic                    out_start,
  output logic [POST_ENTRY_W-1:0] c_entry
);

  localparam int HISTORY = 6;

  typedef logic [POST_ENTRY_W-1:0] entry_t;

  // ----------------------------------------------------------------------------
  // Candidate sum
  // ----------------------------------------------------------------------------

  function automatic entry_t combine(input entry_t a, input entry_t b);
    logic [POST_LLR_W:0] sum;
    logic [POST_LLR_W-1:0] llr;
    sum = {1'b0, a[POST_ENTRY_W-1:SYM_W]} + {1'b0, b[POST_ENTRY_W-1:SYM_W]};
    llr = sum[POST_LLR_W] ? '1 : sum[POST_LLR_W-1:0];
    return {llr, a[SYM_W-1:0] ^ b[SYM_W-1:0]};
  endfunction

  entry_t             b_history [HISTORY];
  entry_t             b_window [8];
  entry_t             a_row0;
  entry_t             a_row1;
  entry_t             candidate0;
  entry_t             candidate1;
  logic               active;
  logic               first_op;
  logic [2:0]         column0;
  logic [2:0]         column1;

  entry_t             a_source0;
  entry_t             a_source1;
  entry_t             b_next0;
  entry_t             b_next1;
  entry_t             next0;
  entry_t             next1;
  entry_t             initial1;
  entry_t             compare1;
  logic               take1;
  logic [2:0]         index0;
  logic               last_op;

  // ----------------------------------------------------------------------------
  // Input history
  // ----------------------------------------------------------------------------

  // b_history[j] holds B[k - j] during bubble operation k, and the port
  // carries B[k + 1].
  always_ff @(posedge clk) begin
    b_history[0] <= b_entry;
    for (int j = 1; j < HISTORY; j++) begin
      b_history[j] <= b_history[j-1];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      a_row0 <= a_entry;
    end
    if (first_op) begin
      a_row1 <= a_entry;
    end
  end

  // ----------------------------------------------------------------------------
  // Next candidate of each row
  // ----------------------------------------------------------------------------

  // Row 0 reads B[column0 + 1], which sits column1 - 1 deep in the history
  // because column0 + column1 is the operation count. The start cycle forces
  // the port, since the pointers may still hold the previous list's values.
  assign index0 = start ? 3'd0 : column1;

  // A pointer of 7 only occurs in the last operation, whose next candidates
  // are never used, so the window repeats its oldest entry there.
  always_comb begin
    b_window[0] = b_entry;
    for (int j = 0; j < HISTORY; j++) begin
      b_window[j+1] = b_history[j];
    end
    b_window[7] = b_history[HISTORY-1];
  end

  assign b_next0 = b_window[index0];
  assign b_next1 = b_window[column0];

  assign a_source0 = start ? a_entry : a_row0;
  assign a_source1 = first_op ? a_entry : a_row1;
  assign next0     = combine(a_source0, b_next0);
  assign next1     = combine(a_source1, b_next1);

  // ----------------------------------------------------------------------------
  // Bubble operation
  // ----------------------------------------------------------------------------

  // A[1] arrives with the first operation, so row 1 enters it through its
  // own adder instead of the candidate register.
  assign initial1 = combine(a_entry, b_history[0]);
  assign compare1 = first_op ? initial1 : candidate1;
  assign take1    = compare1 < candidate0;
  assign last_op  = (column0 + column1) == 3'd7;

  always_ff @(posedge clk) begin
    if (start || (active && !take1)) begin
      candidate0 <= next0;
    end
    if (active) begin
      candidate1 <= take1 ? next1 : compare1;
      c_entry    <= take1 ? compare1 : candidate0;
    end
  end

  // ----------------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      active    <= 1'b0;
      first_op  <= 1'b0;
      out_start <= 1'b0;
      column0   <= 3'd0;
      column1   <= 3'd0;
    end else begin
      active    <= start || (active && !last_op);
      first_op  <= start;
      out_start <= first_op;
      if (start || !active) begin
        column0 <= 3'd0;
        column1 <= 3'd0;
      end else if (take1) begin
        column1 <= column1 + 3'd1;
      end else begin
        column0 <= column0 + 3'd1;
      end
    end
  end

endmodule
