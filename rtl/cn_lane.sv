// ==============================================================================
// cn_lane.sv : variable-to-check list of one edge
// ==============================================================================

module cn_lane
  import ldpc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    clk_old,
  input  logic                    clk_post,
  input  logic                    clk_wait,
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

  typedef logic [POST_LLR_W-1:0]   llr_t;
  typedef logic [POST_ENTRY_W-1:0] entry_t;

  // ----------------------------------------------------------------------------
  // Old message
  // ----------------------------------------------------------------------------

  // Entries 0 to 6 pass a shift register and are copied with entry 7 into
  // the lookup bank at slot cycle 7. The bank then serves the lookups up to
  // cycle 21, while the next check's entries already arrive from cycle 14.
  logic [MSG_ENTRY_W-1:0] old_history [MSG_LEN-1];
  logic [MSG_ENTRY_W-1:0] old_bank    [MSG_LEN];

  always_ff @(posedge clk) begin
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

  // ----------------------------------------------------------------------------
  // Posterior list
  // ----------------------------------------------------------------------------

  logic [POST_LIST_W-1:0] post;
  entry_t                 post_entry [POST_LEN];

  always_ff @(posedge clk_post) begin
    post <= post_list;
  end

  always_comb begin
    for (int i = 0; i < POST_LEN; i++) begin
      post_entry[i] = post[POST_ENTRY_W*i +: POST_ENTRY_W];
    end
  end

  // ----------------------------------------------------------------------------
  // Subtraction
  // ----------------------------------------------------------------------------

  // P[0] has an LLR of 0, so its q is 0 whatever the message holds, and the
  // least q is always 0. It is inserted at slot cycle 11 without a lookup,
  // while P[1] to P[11] are looked up at cycles 11 to 21.
  entry_t                   target;
  logic [MSG_LEN-1:0]       match;
  logic [MSG_LEN-1:0]       leading_match;
  logic [MSG_LLR_W-1:0]     match_llr;
  logic [MSG_LLR_W:0]       old_llr;
  logic [MSG_LLR_W:0]       missing_llr;
  llr_t                     q;
  entry_t                   candidate;
  logic                     candidate_valid;

  always_comb begin
    target = '0;
    for (int i = 1; i < POST_LEN; i++) begin
      target = target | (lookup_select[i] ? post_entry[i] : '0);
    end
  end

  always_comb begin
    match_llr = '0;
    for (int e = 0; e < MSG_LEN; e++) begin
      match[e] = old_bank[e][SYM_W-1:0] == target[SYM_W-1:0];
    end
    for (int e = 0; e < MSG_LEN; e++) begin
      leading_match[e] = match[e] && ((match & MSG_LEN'((1 << e) - 1)) == '0);
      match_llr      = match_llr | (leading_match[e] ? old_bank[e][MSG_ENTRY_W-1:SYM_W] : '0);
    end
  end

  assign missing_llr = {1'b0, old_bank[MSG_LEN-1][MSG_ENTRY_W-1:SYM_W]} + {1'b0, offset_c};
  assign old_llr     = first_iter ? '0 : ((|match) ? {1'b0, match_llr} : missing_llr);
  assign q           = (target[POST_ENTRY_W-1:SYM_W] > llr_t'(old_llr)) ?
                       target[POST_ENTRY_W-1:SYM_W] - llr_t'(old_llr) : '0;

  always_ff @(posedge clk) begin
    candidate <= {q, gf_mul(coef, target[SYM_W-1:0])};
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= |lookup_select;
    end
  end

  // ----------------------------------------------------------------------------
  // Sorted list
  // ----------------------------------------------------------------------------

  // One list serves both outputs: sorted by (q, h * symbol), its first eight
  // entries are U, and all twelve in the edge domain are V for the posterior
  // lane, whose update does not depend on the order of V.
  logic [POST_LEN-1:0][POST_ENTRY_W-1:0] list;
  logic [POST_LEN-1:0]                   list_valid;
  logic [POST_LEN-1:0][POST_ENTRY_W-1:0] list_next;
  logic [POST_LEN-1:0]                   list_next_valid;
  entry_t                                insert_key;

  assign insert_key = insert_first ? {llr_t'(0), gf_mul(coef, post_entry[0][SYM_W-1:0])} : candidate;

  list_insert #(
    .LENGTH (POST_LEN),
    .PORTS  (1),
    .KEY_W  (POST_ENTRY_W)
  ) u_list_insert (
    .list       (list),
    .list_valid (list_valid),
    .clear      (insert_first),
    .keys       (insert_key),
    .keys_valid (insert_first || candidate_valid),
    .next_list  (list_next),
    .next_valid (list_next_valid)
  );

  always_ff @(posedge clk) begin
    list <= list_next;
    if (reset) begin
      list_valid <= '0;
    end else begin
      list_valid <= list_next_valid;
    end
  end

  // ----------------------------------------------------------------------------
  // Waiting list and U stream
  // ----------------------------------------------------------------------------

  // The finished list is taken from the insertion result at slot cycle 22,
  // so that U[0] leaves at cycle 23 and the list is free for the next check.
  always_ff @(posedge clk_wait) begin
    v_list <= list_next;
    v_hard <= post_entry[0][SYM_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (u_select[0]) begin
      u_entry <= list_next[0];
    end else begin
      for (int k = 1; k < MSG_LEN; k++) begin
        if (u_select[k]) begin
          u_entry <= v_list[POST_ENTRY_W*k +: POST_ENTRY_W];
        end
      end
    end
  end

endmodule
