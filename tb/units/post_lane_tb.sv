// ==============================================================================
// post_lane_tb.sv : unit testbench of the posterior lane
// ==============================================================================

`timescale 1ps / 1fs

module post_lane_tb;

  import ldpc_pkg::*;

  // ----------------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------------

  localparam realtime HALF      = 416.6665;
  localparam int      WORDS     = 1 << 17;
  localparam int      PER_CASE  = 42;
  localparam int      MAX_CASES = 4096;

  // slot cycles of the posterior lane
  localparam int LOAD   = 36;
  localparam int W_AT   = 39;
  localparam int GROUP  = 47;
  localparam int OUTPUT = 51;
  localparam int HELD   = 52;
  localparam int SPAN   = 66;

  // gate windows, first and last slot cycle
  localparam int MESSAGE_FIRST = 39;
  localparam int MESSAGE_LAST  = 46;
  localparam int UPDATE_FIRST  = 40;
  localparam int UPDATE_LAST   = 50;
  localparam int GROUP_FIRST   = 47;
  localparam int GROUP_LAST    = 50;

  parameter string VECTORS = "tests/cases/units/post_lane.hex";

  // ----------------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------------

  logic                    clk;
  logic                    reset;
  logic                    load_enable;
  logic                    message_enable;
  logic                    update_enable;
  logic                    group_enable;
  logic                    out_enable;
  logic                    clk_load;
  logic                    clk_message;
  logic                    clk_update;
  logic                    clk_group;
  logic                    clk_out;
  logic                    w_valid;
  logic                    w_first;
  logic                    w_last;
  logic [3:0]              group_select;
  logic [5:0]              offset_v;
  logic [5:0]              offset_c;
  logic [SYM_W-1:0]        coef_inv;
  logic [POST_LIST_W-1:0]  v_list;
  logic [SYM_W-1:0]        v_hard;
  logic [POST_ENTRY_W-1:0] w_entry;
  logic [MSG_ENTRY_W-1:0]  msg_entry;
  logic [POST_LIST_W-1:0]  new_list;
  logic                    hard_changed;

  initial begin
    clk = 1'b0;
    forever #(HALF) clk = ~clk;
  end

  clock_gate u_gate_load (
    .clk         (clk),
    .enable      (load_enable | reset),
    .test_enable (1'b0),
    .gated_clk   (clk_load)
  );

  clock_gate u_gate_message (
    .clk         (clk),
    .enable      (message_enable | reset),
    .test_enable (1'b0),
    .gated_clk   (clk_message)
  );

  clock_gate u_gate_update (
    .clk         (clk),
    .enable      (update_enable | reset),
    .test_enable (1'b0),
    .gated_clk   (clk_update)
  );

  clock_gate u_gate_group (
    .clk         (clk),
    .enable      (group_enable | reset),
    .test_enable (1'b0),
    .gated_clk   (clk_group)
  );

  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_enable | reset),
    .test_enable (1'b0),
    .gated_clk   (clk_out)
  );

  post_lane u_post_lane (
    .clk          (clk),
    .reset        (reset),
    .clk_load     (clk_load),
    .clk_message  (clk_message),
    .clk_update   (clk_update),
    .clk_group    (clk_group),
    .clk_out      (clk_out),
    .w_valid      (w_valid),
    .w_first      (w_first),
    .w_last       (w_last),
    .group_select (group_select),
    .offset_v     (offset_v),
    .offset_c     (offset_c),
    .coef_inv     (coef_inv),
    .v_list       (v_list),
    .v_hard       (v_hard),
    .w_entry      (w_entry),
    .msg_entry    (msg_entry),
    .new_list     (new_list),
    .hard_changed (hard_changed)
  );

  // ----------------------------------------------------------------------------
  // Vectors and schedule
  // ----------------------------------------------------------------------------

  logic [31:0] words [WORDS];
  int          cases;
  int          start_cycle [MAX_CASES];
  int          errors;
  int          messages_checked;
  int          lists_checked;

  function automatic logic [31:0] field(int index, int offset);
    return words[1 + index * PER_CASE + offset];
  endfunction

  function automatic logic [POST_LIST_W-1:0] expected_list(int index);
    logic [POST_LIST_W-1:0] value;
    for (int e = 0; e < POST_LEN; e++) begin
      value[POST_ENTRY_W*e +: POST_ENTRY_W] = POST_ENTRY_W'(field(index, 29 + e));
    end
    return value;
  endfunction

  // Back to back slots, with a gap now and then
  function automatic int spacing(int index);
    if (index % 23 == 0) return 70;
    if (index % 7 == 0) return 15 + index % 5;
    return 14;
  endfunction

  // ----------------------------------------------------------------------------
  // Stimulus and checks
  // ----------------------------------------------------------------------------

  initial begin
    int last_cycle;
    int first_open;

    $readmemh(VECTORS, words);
    cases = int'(words[0]);
    if (cases <= 0 || cases > MAX_CASES || 1 + cases * PER_CASE > WORDS) begin
      $display("post_lane_tb: bad vector count %0d in %s", cases, VECTORS);
      $display("BENCH FAIL");
      $finish(0);
    end
    start_cycle[0] = 2;
    for (int i = 1; i < cases; i++) begin
      start_cycle[i] = start_cycle[i-1] + spacing(i);
    end
    last_cycle = start_cycle[cases-1] + SPAN;

    errors           = 0;
    messages_checked = 0;
    lists_checked    = 0;
    reset            = 1'b1;
    load_enable      = 1'b0;
    message_enable   = 1'b0;
    update_enable    = 1'b0;
    group_enable     = 1'b0;
    out_enable       = 1'b0;
    w_valid          = 1'b0;
    w_first          = 1'b0;
    w_last           = 1'b0;
    group_select     = '0;
    repeat (3) @(posedge clk);

    first_open = 0;
    for (int cycle = 0; cycle <= last_cycle; cycle++) begin
      @(negedge clk);
      while (first_open < cases && cycle - start_cycle[first_open] > SPAN) begin
        first_open++;
      end

      // inputs of this cycle, junk where no slot drives them
      reset          = 1'b0;
      load_enable    = 1'b0;
      message_enable = 1'b0;
      update_enable  = 1'b0;
      group_enable   = 1'b0;
      out_enable     = 1'b0;
      w_valid        = 1'b0;
      w_first        = 1'b0;
      w_last         = 1'b0;
      group_select   = '0;
      v_list         = POST_LIST_W'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      v_hard         = SYM_W'($urandom);
      w_entry        = POST_ENTRY_W'($urandom);
      offset_v       = 6'($urandom);
      offset_c       = 6'($urandom);
      coef_inv       = SYM_W'($urandom);
      for (int i = first_open; i < cases && start_cycle[i] <= cycle; i++) begin
        int n;
        n = cycle - start_cycle[i];
        if (n == LOAD) begin
          load_enable = 1'b1;
          for (int e = 0; e < POST_LEN; e++) begin
            v_list[POST_ENTRY_W*e +: POST_ENTRY_W] = POST_ENTRY_W'(field(i, 1 + e));
          end
          v_hard = SYM_W'(field(i, 0) >> 24);
        end
        if (n >= W_AT && n < GROUP + 4) begin
          coef_inv = SYM_W'(field(i, 0) >> 6);
          offset_v = 6'(field(i, 0) >> 18);
          offset_c = 6'(field(i, 0) >> 12);
        end
        if (n >= W_AT && n < W_AT + MSG_LEN) begin
          w_valid = 1'b1;
          w_first = n == W_AT;
          w_last  = n == W_AT + MSG_LEN - 1;
          w_entry = POST_ENTRY_W'(field(i, 13 + n - W_AT));
        end
        if (n >= GROUP && n < GROUP + 4) begin
          group_select = 4'(1 << (n - GROUP));
        end
        if (n >= MESSAGE_FIRST && n <= MESSAGE_LAST) begin
          message_enable = 1'b1;
        end
        if (n >= UPDATE_FIRST && n <= UPDATE_LAST) begin
          update_enable = 1'b1;
        end
        if (n >= GROUP_FIRST && n <= GROUP_LAST) begin
          group_enable = 1'b1;
        end
        if (n == OUTPUT) begin
          out_enable = 1'b1;
        end
      end

      // outputs of this cycle, after the inputs have settled
      #1;
      for (int i = first_open; i < cases && start_cycle[i] <= cycle; i++) begin
        int n;
        int next_held;
        n = cycle - start_cycle[i];
        next_held = (i + 1 < cases) ? start_cycle[i+1] + HELD : cycle + 1;
        if (n >= W_AT && n < W_AT + MSG_LEN) begin
          messages_checked++;
          if (msg_entry !== MSG_ENTRY_W'(field(i, 21 + n - W_AT))) begin
            errors++;
            if (errors < 20) begin
              $display("post_lane_tb: case %0d R_new[%0d] = %h, expected %h",
                       i, n - W_AT, msg_entry, field(i, 21 + n - W_AT));
            end
          end
        end
        if (n >= HELD && cycle < next_held) begin
          if (n == HELD) begin
            lists_checked++;
          end
          if (new_list !== expected_list(i) || hard_changed !== field(i, 41)[0]) begin
            errors++;
            if (errors < 20) begin
              $display("post_lane_tb: case %0d cycle %0d new list %h changed %b", i, n, new_list, hard_changed);
              $display("post_lane_tb:           expected %h changed %b", expected_list(i), field(i, 41));
            end
          end
        end
      end
    end

    $display("post_lane_tb: %0d cases, %0d message entries and %0d lists checked, %0d errors",
             cases, messages_checked, lists_checked, errors);
    if (errors == 0 && lists_checked == cases && messages_checked == cases * MSG_LEN) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  end

  // ----------------------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------------------

  initial begin
    #(2.0e9);
    $display("post_lane_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish(0);
  end

endmodule
