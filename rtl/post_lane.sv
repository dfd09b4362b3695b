// ==============================================================================
// post_lane.sv : posterior update of one edge
// ==============================================================================

module post_lane
  import ldpc_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    clk_load,
  input  logic                    clk_message,
  input  logic                    clk_update,
  input  logic                    clk_group,
  input  logic                    clk_out,
  input  logic                    w_valid,
  input  logic                    w_first,
  input  logic                    w_last,
  input  logic [3:0]              group_select,
  input  logic [5:0]              offset_v,
  input  logic [5:0]              offset_c,
  input  logic [SYM_W-1:0]        coef_inv,
  input  logic [POST_LIST_W-1:0]  v_list,
  input  logic [SYM_W-1:0]        v_hard,
  input  logic [POST_ENTRY_W-1:0] w_entry,
  output logic [MSG_ENTRY_W-1:0]  msg_entry,
  output logic [POST_LIST_W-1:0]  new_list,
  output logic                    hard_changed
);

  localparam int GROUP  = 3;
  localparam int GROUPS = POST_LEN / GROUP;
  localparam int SUM_W  = POST_LLR_W + 1;
  localparam int KEY_W  = SUM_W + SYM_W;

  typedef logic [POST_LLR_W-1:0]   llr_t;
  typedef logic [SUM_W-1:0]        sum_t;
  typedef logic [SYM_W-1:0]        sym_t;
  typedef logic [KEY_W-1:0]        key_t;

  function automatic llr_t add_llr(input llr_t a, input llr_t b);
    logic [POST_LLR_W:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[POST_LLR_W] ? '1 : sum[POST_LLR_W-1:0];
  endfunction

  // ----------------------------------------------------------------------------
  // Working list
  // ----------------------------------------------------------------------------

  // The list of this check in the edge domain, {q, h * symbol}, in
  // increasing order, so that entry 11 holds the largest q.
  logic [POST_LEN-1:0][POST_ENTRY_W-1:0] work_list;
  sym_t                                  work_hard;

  always_ff @(posedge clk_load) begin
    work_list <= v_list;
    work_hard <= v_hard;
  end

  llr_t work_llr [POST_LEN];
  sym_t work_sym [POST_LEN];

  always_comb begin
    for (int b = 0; b < POST_LEN; b++) begin
      work_llr[b] = work_list[b][POST_ENTRY_W-1:SYM_W];
      work_sym[b] = work_list[b][SYM_W-1:0];
    end
  end

  // ----------------------------------------------------------------------------
  // New message and lookup
  // ----------------------------------------------------------------------------

  logic [MSG_LLR_W-1:0] message_llr;
  sym_t                 message_sym;
  logic [POST_LEN-1:0]  hit;
  llr_t                 hit_llr;
  llr_t                 missing_llr;
  llr_t                 variable_llr;
  logic [POST_LEN-1:0]  matched;
  key_t                 candidate;
  logic                 candidate_valid;
  logic                 candidate_first;
  logic [MSG_LLR_W:0]   shift;
  sym_t                 keep_hard;

  assign message_llr = (w_entry[POST_ENTRY_W-1:SYM_W] > llr_t'(2**MSG_LLR_W - 1)) ? '1 :
                       w_entry[SYM_W+MSG_LLR_W-1:SYM_W];
  assign message_sym = gf_mul(coef_inv, w_entry[SYM_W-1:0]);
  assign msg_entry   = {message_llr, message_sym};

  // The list is searched in the edge domain, where the message symbol
  // arrives, so that the multiplication stays off the lookup path.
  always_comb begin
    hit_llr = '0;
    for (int b = 0; b < POST_LEN; b++) begin
      hit[b]  = work_sym[b] == w_entry[SYM_W-1:0];
      hit_llr = hit_llr | (hit[b] ? work_llr[b] : '0);
    end
  end

  assign missing_llr  = add_llr(work_llr[POST_LEN-1], llr_t'(offset_v));
  assign variable_llr = (|hit) ? hit_llr : missing_llr;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      candidate_first <= 1'b0;
    end else begin
      candidate_valid <= w_valid;
      candidate_first <= w_first;
    end
  end

  // The message gate is open only while w_valid is set, so the matches
  // need no enable.
  always_ff @(posedge clk_message) begin
    candidate <= {sum_t'(message_llr) + sum_t'(variable_llr), message_sym};
    matched   <= (w_first ? '0 : matched) | hit;
    if (w_last) begin
      shift     <= {1'b0, message_llr} + {1'b0, offset_c};
      keep_hard <= work_hard;
    end
  end

  // ----------------------------------------------------------------------------
  // Candidates of the list entries the message missed
  // ----------------------------------------------------------------------------

  // These candidates all move by the same shift, but they are inserted
  // three a cycle rather than merged in the order of the working list,
  // which breaks ties on the product h * symbol and not on the symbol.
  llr_t                        group_llr [GROUP];
  sym_t                        group_sym [GROUP];
  key_t                        group_entry [GROUP];
  logic [GROUP-1:0]            group_live;
  logic [GROUP-1:0][KEY_W-1:0] group_sorted;
  logic [GROUP-1:0]            group_sorted_valid;
  logic [GROUP-1:0][KEY_W-1:0] merge_keys;
  logic [GROUP-1:0]            merge_valid;
  logic                        group_valid;

  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      group_llr[i]  = '0;
      group_sym[i]  = '0;
      group_live[i] = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        group_llr[i]  = group_llr[i] | (group_select[g] ? work_llr[GROUP*g+i] : '0);
        group_sym[i]  = group_sym[i] | (group_select[g] ? work_sym[GROUP*g+i] : '0);
        group_live[i] = group_live[i] | (group_select[g] && !matched[GROUP*g+i]);
      end
      group_entry[i] = {sum_t'(group_llr[i]) + sum_t'(shift), gf_mul(coef_inv, group_sym[i])};
    end
  end

  // Three entries put in order by their ranks, empty ones last. Live
  // entries never tie, since their symbols differ.
  always_comb begin
    logic       ahead [GROUP][GROUP];
    logic [1:0] rank  [GROUP];
    for (int i = 0; i < GROUP; i++) begin
      for (int k = i + 1; k < GROUP; k++) begin
        ahead[k][i] = group_live[k] ? (!group_live[i] || group_entry[k] < group_entry[i]) : 1'b0;
        ahead[i][k] = !ahead[k][i];
      end
      ahead[i][i] = 1'b0;
    end
    for (int i = 0; i < GROUP; i++) begin
      rank[i] = '0;
      for (int k = 0; k < GROUP; k++) begin
        rank[i] = rank[i] + 2'(ahead[k][i]);
      end
    end
    group_sorted       = '0;
    group_sorted_valid = '0;
    for (int r = 0; r < GROUP; r++) begin
      for (int i = 0; i < GROUP; i++) begin
        if (rank[i] == 2'(r)) begin
          group_sorted[r]       = group_sorted[r] | group_entry[i];
          group_sorted_valid[r] = group_sorted_valid[r] | group_live[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= |group_select;
    end
  end

  always_ff @(posedge clk_group) begin
    merge_keys  <= group_sorted;
    merge_valid <= group_sorted_valid;
  end

  // ----------------------------------------------------------------------------
  // Posterior list
  // ----------------------------------------------------------------------------

  // Candidates are 9-bit sums, sorted and kept without saturation.
  logic [POST_LEN-1:0][KEY_W-1:0] list;
  logic [POST_LEN-1:0]            list_valid;
  logic [POST_LEN-1:0][KEY_W-1:0] list_next;
  logic [POST_LEN-1:0]            list_next_valid;
  logic [GROUP-1:0][KEY_W-1:0]    insert_keys;
  logic [GROUP-1:0]               insert_valid;
  logic                           duplicate;

  // A symbol that repeats in the message keeps its first candidate, which
  // has the least LLR because the message LLRs do not decrease.
  always_comb begin
    duplicate = 1'b0;
    for (int e = 0; e < POST_LEN; e++) begin
      duplicate = duplicate | (list_valid[e] && !candidate_first &&
                               list[e][SYM_W-1:0] == candidate[SYM_W-1:0]);
    end
  end

  always_comb begin
    if (group_valid) begin
      insert_keys  = merge_keys;
      insert_valid = merge_valid;
    end else begin
      insert_keys     = '0;
      insert_valid    = '0;
      insert_keys[0]  = candidate;
      insert_valid[0] = candidate_valid && !duplicate;
    end
  end

  list_insert #(
    .LENGTH (POST_LEN),
    .PORTS  (GROUP),
    .KEY_W  (KEY_W)
  ) u_list_insert (
    .list       (list),
    .list_valid (list_valid),
    .clear      (candidate_first),
    .keys       (insert_keys),
    .keys_valid (insert_valid),
    .next_list  (list_next),
    .next_valid (list_next_valid)
  );

  always_ff @(posedge clk_update) begin
    list <= list_next;
    if (reset) begin
      list_valid <= '0;
    end else begin
      list_valid <= list_next_valid;
    end
  end

  // ----------------------------------------------------------------------------
  // Normalised output
  // ----------------------------------------------------------------------------

  // Taken from the insertion of the last group at slot cycle 51, so that the
  // list is out at cycle 52 while the register list is free for the next
  // check. LLRs are clipped at 255 only here, after normalisation.
  sum_t normal [POST_LEN];

  always_comb begin
    for (int e = 0; e < POST_LEN; e++) begin
      normal[e] = list_next[e][KEY_W-1:SYM_W] - list_next[0][KEY_W-1:SYM_W];
    end
  end

  always_ff @(posedge clk_out) begin
    for (int e = 0; e < POST_LEN; e++) begin
      new_list[POST_ENTRY_W*e +: POST_ENTRY_W] <=
        {normal[e][POST_LLR_W] ? '1 : normal[e][POST_LLR_W-1:0], list_next[e][SYM_W-1:0]};
    end
    hard_changed <= list_next[0][SYM_W-1:0] != keep_hard;
  end

endmodule
