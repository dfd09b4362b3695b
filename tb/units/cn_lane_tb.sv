// ==============================================================================
// cn_lane_tb.sv : unit testbench of the edge lane
// ==============================================================================

`timescale 1ps / 1fs

module cn_lane_tb;

  import ldpc_pkg::*;

  // ----------------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------------

  localparam realtime HALF      = 416.6665;
  localparam int      WORDS     = 1 << 17;
  localparam int      PER_CASE  = 41;
  localparam int      MAX_CASES = 4096;

  // slot cycles of the edge lane
  localparam int OLD_BANK = 7;
  localparam int POST_AT  = 8;
  localparam int INSERT   = 11;
  localparam int WAIT     = 22;
  localparam int U_AT     = 23;
  localparam int SPAN     = 37;

  // gate windows, first and last slot cycle
  localparam int HISTORY_FIRST = 0;
  localparam int HISTORY_LAST  = 6;
  localparam int LIST_FIRST    = 11;
  localparam int LIST_LAST     = 21;
  localparam int STREAM_FIRST  = 22;
  localparam int STREAM_LAST   = 29;

  parameter string VECTORS = "tests/cases/units/cn_lane.hex";

  // ----------------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------------

  logic                    clk;
  logic                    reset;
  logic                    history_enable;
  logic                    old_enable;
  logic                    post_enable;
  logic                    list_enable;
  logic                    wait_enable;
  logic                    stream_enable;
  logic                    clk_history;
  logic                    clk_old;
  logic                    clk_post;
  logic                    clk_list;
  logic                    clk_wait;
  logic                    clk_stream;
  logic                    first_iter;
  logic [5:0]              offset_c;
  logic [SYM_W-1:0]        coef;
  logic                    insert_first;
  logic [POST_LEN-1:1]     lookup_select;
  logic [MSG_LEN-1:0]      u_select;
  logic [MSG_ENTRY_W-1:0]  old_entry;
  logic [POST_LIST_W-1:0]  post_list;
  logic [POST_ENTRY_W-1:0] u_entry;
  logic [POST_LIST_W-1:0]  v_list;
  logic [SYM_W-1:0]        v_hard;

  initial begin
    clk = 1'b0;
    forever #(HALF) clk = ~clk;
  end

  clock_gate u_gate_history (
    .clk         (clk),
    .enable      (history_enable | reset),
    .test_enable (1'b0),
    .gated_clk   (clk_history)
  );

  clock_gate u_gate_old (
    .clk         (clk),
    .enable      (old_enable | reset),
    .test_enable (1'b0),
    .gated_clk   (clk_old)
  );

  clock_gate u_gate_post (
    .clk         (clk),
    .enable      (post_enable | reset),
    .test_enable (1'b0),
    .gated_clk   (clk_post)
  );

  clock_gate u_gate_list (
    .clk         (clk),
    .enable      (list_enable | reset),
    .test_enable (1'b0),
    .gated_clk   (clk_list)
  );

  clock_gate u_gate_wait (
    .clk         (clk),
    .enable      (wait_enable | reset),
    .test_enable (1'b0),
    .gated_clk   (clk_wait)
  );

  clock_gate u_gate_stream (
    .clk         (clk),
    .enable      (stream_enable | reset),
    .test_enable (1'b0),
    .gated_clk   (clk_stream)
  );

  cn_lane u_cn_lane (
    .clk           (clk),
    .reset         (reset),
    .clk_history   (clk_history),
    .clk_old       (clk_old),
    .clk_post      (clk_post),
    .clk_list      (clk_list),
    .clk_wait      (clk_wait),
    .clk_stream    (clk_stream),
    .first_iter    (first_iter),
    .offset_c      (offset_c),
    .coef          (coef),
    .insert_first  (insert_first),
    .lookup_select (lookup_select),
    .u_select      (u_select),
    .old_entry     (old_entry),
    .post_list     (post_list),
    .u_entry       (u_entry),
    .v_list        (v_list),
    .v_hard        (v_hard)
  );

  // ----------------------------------------------------------------------------
  // Vectors and schedule
  // ----------------------------------------------------------------------------

  logic [31:0] words [WORDS];
  int          cases;
  int          start_cycle [MAX_CASES];
  int          post_cycle  [MAX_CASES];
  int          errors;
  int          u_checked;
  int          lists_checked;

  function automatic logic [31:0] field(int index, int offset);
    return words[1 + index * PER_CASE + offset];
  endfunction

  function automatic logic [POST_LIST_W-1:0] pack(int index, int offset);
    logic [POST_LIST_W-1:0] value;
    for (int e = 0; e < POST_LEN; e++) begin
      value[POST_ENTRY_W*e +: POST_ENTRY_W] = POST_ENTRY_W'(field(index, offset + e));
    end
    return value;
  endfunction

  function automatic int spacing(int index);
    if (index % 19 == 0) return 40;
    if (index % 5 == 0) return 15 + index % 3;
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
      $display("cn_lane_tb: bad vector count %0d in %s", cases, VECTORS);
      $display("BENCH FAIL");
      $finish(0);
    end
    start_cycle[0] = 2;
    post_cycle[0]  = POST_AT;
    for (int i = 1; i < cases; i++) begin
      start_cycle[i] = start_cycle[i-1] + spacing(i);
      post_cycle[i]  = POST_AT + i % 3;
    end
    last_cycle = start_cycle[cases-1] + SPAN;

    errors         = 0;
    u_checked      = 0;
    lists_checked  = 0;
    reset          = 1'b1;
    history_enable = 1'b0;
    old_enable     = 1'b0;
    post_enable    = 1'b0;
    list_enable    = 1'b0;
    wait_enable    = 1'b0;
    stream_enable  = 1'b0;
    insert_first   = 1'b0;
    lookup_select  = '0;
    u_select       = '0;
    repeat (3) @(posedge clk);

    first_open = 0;
    for (int cycle = 0; cycle <= last_cycle; cycle++) begin
      @(negedge clk);
      while (first_open < cases && cycle - start_cycle[first_open] > SPAN) begin
        first_open++;
      end

      // inputs of this cycle, junk where no slot drives them
      reset          = 1'b0;
      history_enable = 1'b0;
      old_enable     = 1'b0;
      post_enable    = 1'b0;
      list_enable    = 1'b0;
      wait_enable    = 1'b0;
      stream_enable  = 1'b0;
      insert_first   = 1'b0;
      lookup_select  = '0;
      u_select       = '0;
      old_entry      = MSG_ENTRY_W'($urandom);
      post_list      = POST_LIST_W'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      first_iter     = 1'($urandom);
      offset_c       = 6'($urandom);
      coef           = SYM_W'($urandom);
      for (int i = first_open; i < cases && start_cycle[i] <= cycle; i++) begin
        int n;
        n = cycle - start_cycle[i];
        if (n < MSG_LEN) begin
          old_entry = MSG_ENTRY_W'(field(i, 13 + n));
        end
        if (n >= HISTORY_FIRST && n <= HISTORY_LAST) begin
          history_enable = 1'b1;
        end
        if (n == OLD_BANK) begin
          old_enable = 1'b1;
        end
        if (n == post_cycle[i]) begin
          post_enable = 1'b1;
          post_list   = pack(i, 1);
        end
        if (n >= LIST_FIRST && n <= LIST_LAST) begin
          list_enable = 1'b1;
        end
        if (n >= INSERT && n < INSERT + POST_LEN - 1) begin
          first_iter = field(i, 0)[12];
          offset_c   = 6'(field(i, 0) >> 6);
          coef       = SYM_W'(field(i, 0));
          lookup_select[n - INSERT + 1] = 1'b1;
        end
        if (n == INSERT) begin
          insert_first = 1'b1;
        end
        if (n == WAIT) begin
          wait_enable = 1'b1;
        end
        if (n >= WAIT && n < WAIT + MSG_LEN) begin
          u_select[n - WAIT] = 1'b1;
        end
        if (n >= STREAM_FIRST && n <= STREAM_LAST) begin
          stream_enable = 1'b1;
        end
      end

      // outputs of this cycle
      #1;
      for (int i = first_open; i < cases && start_cycle[i] <= cycle; i++) begin
        int n;
        int next_wait;
        n = cycle - start_cycle[i];
        next_wait = (i + 1 < cases) ? start_cycle[i+1] + WAIT : cycle;
        if (n >= U_AT && n < U_AT + MSG_LEN) begin
          u_checked++;
          if (u_entry !== POST_ENTRY_W'(field(i, 21 + n - U_AT))) begin
            errors++;
            if (errors < 20) begin
              $display("cn_lane_tb: case %0d U[%0d] = %h, expected %h", i, n - U_AT, u_entry, field(i, 21 + n - U_AT));
            end
          end
        end
        if (n >= U_AT && cycle <= next_wait) begin
          if (n == U_AT) begin
            lists_checked++;
          end
          if (v_list !== pack(i, 29) || v_hard !== SYM_W'(field(i, 1))) begin
            errors++;
            if (errors < 20) begin
              $display("cn_lane_tb: case %0d cycle %0d V %h hard %h", i, n, v_list, v_hard);
              $display("cn_lane_tb:           expected %h hard %h", pack(i, 29), SYM_W'(field(i, 1)));
            end
          end
        end
      end
    end

    $display("cn_lane_tb: %0d cases, %0d U entries and %0d V lists checked, %0d errors",
             cases, u_checked, lists_checked, errors);
    if (errors == 0 && lists_checked == cases && u_checked == cases * MSG_LEN) begin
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
    $display("cn_lane_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish(0);
  end

endmodule
