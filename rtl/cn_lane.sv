// ==============================================================================
// cn_lane.sv : variable-to-check list of one edge
// ==============================================================================

module cn_lane
  import ldpc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    clk_history,
  input  logic                    clk_old,
  input  logic                    clk_post,
  input  logic                    clk_list,
  input  logic                    clk_wait,
  input  logic                    clk_stream,
  input  logic                    first_iter,
  input  logic [5:0]              offset_c,
  input  logic [SYM_W-1:0]        coef,
  input  logic                    insert_first,
  input  logic [POST_LEN-1:1]     lookup_select,
  input  logic [MSG_LEN-1:0]      u_select,
  input  logic [MSG_ENTRY_W-1:0]  old_entry,
  input  logic [POST_LIST_W-1:0]  post_list,
  output logic [POST_ENTRY_W-1:0] u_entry,
  output logic [POST_LIST_W-1:0]  v_list,
  output logic [SYM_W-1:0]        v_hard
);

  localparam int KEY_LLR_W = POST_LLR_W + 1;
  localparam int KEY_W     = KEY_LLR_W + SYM_W;

  typedef logic [POST_LLR_W-1:0]                 llr_t;
  typedef logic [POST_ENTRY_W-1:0]               entry_t;
  typedef logic [KEY_LLR_W-1:0]                  key_llr_t;
  typedef logic [KEY_W-1:0]                      key_t;
  typedef logic [MSG_LEN-1:0][MSG_ENTRY_W-1:0]   bank_t;

  // ----------------------------------------------------------------------------
  // Old message
  // ----------------------------------------------------------------------------

  // Entries 0 to 6 pass a shift register and are copied with entry 7 into
  // the lookup bank at slot cycle 7. The bank then serves the lookups up to
  // cycle 21, while the next check's entries already arrive from cycle 14.
  logic [MSG_ENTRY_W-1:0] old_history [MSG_LEN-1];
  bank_t                  old_bank;

  always_ff @(posedge clk_history) begin
    old_history[0] <= old_entry;
    for (int e = 1; e < MSG_LEN - 1; e++) begin
      old_history[e] <= old_history[e-1];
    end
  end

  always_ff @(posedge clk_old) begin
    old_bank[MSG_LEN-1] <= old_entry;
    for (int e = 0; e < MSG_LEN - 1; e++) begin
      old_bank[e] <= old_history[MSG_LEN-2-e];
    end
  end

  // {hit, LLR} of the first bank entry with the symbol
  function automatic logic [MSG_LLR_W:0] find(input logic [SYM_W-1:0] symbol, input bank_t bank);
    logic [MSG_LEN-1:0]   match;
    logic [MSG_LLR_W-1:0] llr;
    for (int e = 0; e < MSG_LEN; e++) begin
      match[e] = bank[e][SYM_W-1:0] == symbol;
    end
    llr = '0;
    for (int e = 0; e < MSG_LEN; e++) begin
      if (match[e] && (match & MSG_LEN'((1 << e) - 1)) == '0) begin
        llr = llr | bank[e][MSG_ENTRY_W-1:SYM_W];
      end
    end
    return {|match, llr};
  endfunction

  // ----------------------------------------------------------------------------
  // Posterior list
  // ----------------------------------------------------------------------------

  // P[0] is looked up while its list is registered, between slot cycles 8
  // and 10, because the lookup port is busy with P[1] at cycle 11.
  logic [POST_LIST_W-1:0] post;
  logic [MSG_LLR_W:0]     head_found;
  entry_t                 post_entry [POST_LEN];

  always_ff @(posedge clk_post) begin
    post       <= post_list;
    head_found <= find(post_list[SYM_W-1:0], old_bank);
  end

  always_comb begin
    for (int i = 0; i < POST_LEN; i++) begin
      post_entry[i] = post[POST_ENTRY_W*i +: POST_ENTRY_W];
    end
  end

  // ----------------------------------------------------------------------------
  // Difference keys
  // ----------------------------------------------------------------------------

  // The list is sorted on k = P.LLR + 127 - R(symbol), which is q + 127,
  // from 1 to 382. 127 - R is the complement of the 7-bit R, so no
  // subtractor is needed. In the first iteration R is 0 for every symbol.
  logic [MSG_LLR_W:0] missing_llr;

  assign missing_llr = {1'b0, old_bank[MSG_LEN-1][MSG_ENTRY_W-1:SYM_W]} + {1'b0, offset_c};

  function automatic key_t difference_key(input entry_t entry, input logic [MSG_LLR_W:0] found,
                                          input logic first, input logic [MSG_LLR_W:0] missing,
                                          input logic [SYM_W-1:0] h);
    logic [MSG_LLR_W:0] old_llr;
    logic [MSG_LLR_W:0] bias;
    if (first) begin
      old_llr = '0;
    end else if (found[MSG_LLR_W]) begin
      old_llr = {1'b0, found[MSG_LLR_W-1:0]};
    end else begin
      old_llr = missing;
    end
    bias = ~old_llr;
    return {key_llr_t'(entry[POST_ENTRY_W-1:SYM_W]) + key_llr_t'(bias), gf_mul(h, entry[SYM_W-1:0])};
  endfunction

  entry_t target;
  key_t   head_key;
  key_t   candidate;
  logic   candidate_valid;

  always_comb begin
    target = '0;
    for (int i = 1; i < POST_LEN; i++) begin
      target = target | (lookup_select[i] ? post_entry[i] : '0);
    end
  end

  assign head_key = difference_key(post_entry[0], head_found, first_iter, missing_llr, coef);

  always_ff @(posedge clk_list) begin
    candidate <= difference_key(target, find(target[SYM_W-1:0], old_bank), first_iter, missing_llr, coef);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= |lookup_select;
    end
  end

  // ----------------------------------------------------------------------------
  // Sorted list
  // ----------------------------------------------------------------------------

  // One list serves both outputs: sorted by (k, h * symbol), its first eight
  // entries are U, and all twelve in the edge domain are V for the posterior
  // lane, whose update does not depend on the order of V. P[0] starts the
  // list at cycle 11 past the insertion network, which then only takes the
  // candidate register.
  logic [POST_LEN-1:0][KEY_W-1:0] list;
  logic [POST_LEN-1:0]            list_valid;
  logic [POST_LEN-1:0][KEY_W-1:0] list_next;
  logic [POST_LEN-1:0]            list_next_valid;

  list_insert #(
    .LENGTH (POST_LEN),
    .PORTS  (1),
    .KEY_W  (KEY_W)
  ) u_list_insert (
    .list       (list),
    .list_valid (list_valid),
    .clear      (1'b0),
    .keys       (candidate),
    .keys_valid (candidate_valid),
    .next_list  (list_next),
    .next_valid (list_next_valid)
  );

  always_ff @(posedge clk_list) begin
    list <= list_next;
    if (insert_first) begin
      list[0] <= head_key;
    end
    if (reset) begin
      list_valid <= '0;
    end else if (insert_first) begin
      list_valid <= POST_LEN'(1);
    end else begin
      list_valid <= list_next_valid;
    end
  end

  // ----------------------------------------------------------------------------
  // Waiting list and U stream
  // ----------------------------------------------------------------------------

  // The finished list is taken from the insertion result at slot cycle 22,
  // so that U[0] leaves at cycle 23 and the list is free for the next check.
  // q' = k - k[0] is formed behind the waiting register, saturated at 255.
  logic [POST_LEN-1:0][KEY_W-1:0] wait_list;
  key_llr_t                       difference [POST_LEN];

  always_ff @(posedge clk_wait) begin
    wait_list <= list_next;
    v_hard    <= post_entry[0][SYM_W-1:0];
  end

  always_comb begin
    for (int i = 0; i < POST_LEN; i++) begin
      difference[i] = wait_list[i][KEY_W-1:SYM_W] - wait_list[0][KEY_W-1:SYM_W];
      v_list[POST_ENTRY_W*i +: POST_ENTRY_W] =
        {difference[i][POST_LLR_W] ? llr_t'('1) : difference[i][POST_LLR_W-1:0], wait_list[i][SYM_W-1:0]};
    end
  end

  // The stream gate is open only while some u_select bit is set, so the
  // register needs no hold.
  always_ff @(posedge clk_stream) begin
    u_entry <= {llr_t'(0), list_next[0][SYM_W-1:0]};
    for (int k = 1; k < MSG_LEN; k++) begin
      if (u_select[k]) begin
        u_entry <= v_list[POST_ENTRY_W*k +: POST_ENTRY_W];
      end
    end
  end

endmodule
