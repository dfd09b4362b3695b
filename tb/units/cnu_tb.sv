// ==============================================================================
// cnu_tb.sv : unit testbench of the check-node unit
// ==============================================================================

`timescale 1ps / 1fs

module cnu_tb;

  import ldpc_pkg::*;

  // ----------------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------------

  localparam realtime HALF      = 416.6665;
  localparam int      WORDS     = 1 << 19;
  localparam int      PER_EDGE  = 40;
  localparam int      PER_SLOT  = 3 + DEGREE * PER_EDGE;
  localparam int      MAX_SLOTS = 2048;

  // slot cycles at the ports
  localparam int POST_AT = 8;
  localparam int MESSAGE = 39;
  localparam int NEW     = 52;
  localparam int SPAN    = 80;

  parameter string VECTORS = "tests/cases/units/cnu.hex";

  // ----------------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------------

  logic                               clk;
  logic                               reset;
  logic                               scan_en;
  logic                               slot_start;
  logic                               first_iter;
  logic [1:0]                         layer;
  logic [5:0]                         offset_v;
  logic [5:0]                         offset_c;
  logic [DEGREE-1:0][MSG_ENTRY_W-1:0] old_entry;
  logic [DEGREE-1:0]                  post_valid;
  logic [DEGREE-1:0][POST_LIST_W-1:0] post_list;
  logic                               msg_valid;
  logic [DEGREE-1:0][MSG_ENTRY_W-1:0] msg_entry;
  logic                               new_valid;
  logic [DEGREE-1:0][POST_LIST_W-1:0] new_list;
  logic                               hd_changed;

  initial begin
    clk = 1'b0;
    forever #(HALF) clk = ~clk;
  end

  cnu u_cnu (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .slot_start (slot_start),
    .first_iter (first_iter),
    .layer      (layer),
    .offset_v   (offset_v),
    .offset_c   (offset_c),
    .old_entry  (old_entry),
    .post_valid (post_valid),
    .post_list  (post_list),
    .msg_valid  (msg_valid),
    .msg_entry  (msg_entry),
    .new_valid  (new_valid),
    .new_list   (new_list),
    .hd_changed (hd_changed)
  );

  // ----------------------------------------------------------------------------
  // Vectors and schedule
  // ----------------------------------------------------------------------------

  logic [31:0] words [WORDS];
  int          slots;
  int          start_cycle [MAX_SLOTS];
  int          errors;
  int          messages_checked;
  int          lists_checked;
  int          first_slots;

  function automatic logic [31:0] field(int slot, int offset);
    return words[1 + slot * PER_SLOT + offset];
  endfunction

  function automatic logic [31:0] edge_field(int slot, int j, int offset);
    return field(slot, 2 + j * PER_EDGE + offset);
  endfunction

  function automatic logic [POST_LIST_W-1:0] pack(int slot, int j, int offset);
    logic [POST_LIST_W-1:0] value;
    for (int e = 0; e < POST_LEN; e++) begin
      value[POST_ENTRY_W*e +: POST_ENTRY_W] = POST_ENTRY_W'(edge_field(slot, j, offset + e));
    end
    return value;
  endfunction

  // ----------------------------------------------------------------------------
  // Stimulus and checks
  // ----------------------------------------------------------------------------

  initial begin
    int last_cycle;
    int first_open;

    $readmemh(VECTORS, words);
    slots = int'(words[0]);
    if (slots <= 0 || slots > MAX_SLOTS || 1 + slots * PER_SLOT > WORDS) begin
      $display("cnu_tb: bad slot count %0d in %s", slots, VECTORS);
      $display("BENCH FAIL");
      $finish(0);
    end
    start_cycle[0] = 4 + int'(field(0, 1) & 32'hffff);
    first_slots = 0;
    for (int s = 0; s < slots; s++) begin
      if (s > 0) begin
        start_cycle[s] = start_cycle[s-1] + SLOT + int'(field(s, 1) & 32'hffff);
      end
      first_slots += int'(field(s, 0)[22]);
    end
    last_cycle = start_cycle[slots-1] + SPAN;

    errors           = 0;
    messages_checked = 0;
    lists_checked    = 0;
    reset            = 1'b1;
    scan_en          = 1'b0;
    slot_start       = 1'b0;
    post_valid       = '0;
    offset_v         = 6'(field(0, 1) >> 22);
    offset_c         = 6'(field(0, 1) >> 16);
    repeat (3) @(posedge clk);

    first_open = 0;
    for (int cycle = 0; cycle <= last_cycle; cycle++) begin
      logic message_due;
      logic new_due;

      @(negedge clk);
      while (first_open < slots && cycle - start_cycle[first_open] > SPAN) begin
        first_open++;
      end

      // inputs of this cycle, junk where no slot drives them
      reset      = 1'b0;
      slot_start = 1'b0;
      first_iter = 1'($urandom);
      layer      = 2'($urandom);
      post_valid = '0;
      for (int j = 0; j < DEGREE; j++) begin
        old_entry[j] = MSG_ENTRY_W'($urandom);
        post_list[j] = POST_LIST_W'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      end
      for (int s = first_open; s < slots && start_cycle[s] <= cycle; s++) begin
        int n;
        n = cycle - start_cycle[s];
        if (n == 0) begin
          slot_start = 1'b1;
          first_iter = field(s, 0)[22];
          layer      = 2'(field(s, 0) >> 20);
          offset_v   = 6'(field(s, 1) >> 22);
          offset_c   = 6'(field(s, 1) >> 16);
        end
        for (int j = 0; j < DEGREE; j++) begin
          if (n < MSG_LEN) begin
            old_entry[j] = MSG_ENTRY_W'(edge_field(s, j, n));
          end
          if (n == POST_AT + int'((field(s, 0) >> (2 * j)) & 3)) begin
            post_valid[j] = 1'b1;
            post_list[j]  = pack(s, j, 8);
          end
        end
      end

      // outputs of this cycle
      #1;
      message_due = 1'b0;
      new_due     = 1'b0;
      for (int s = first_open; s < slots && start_cycle[s] <= cycle; s++) begin
        int n;
        int next_new;
        n = cycle - start_cycle[s];
        next_new = (s + 1 < slots) ? start_cycle[s+1] + NEW : cycle + 1;
        if (n >= MESSAGE && n < MESSAGE + MSG_LEN) begin
          message_due = 1'b1;
          messages_checked++;
          for (int j = 0; j < DEGREE; j++) begin
            if (msg_entry[j] !== MSG_ENTRY_W'(edge_field(s, j, 20 + n - MESSAGE))) begin
              errors++;
              if (errors < 20) begin
                $display("cnu_tb: slot %0d edge %0d R_new[%0d] = %h, expected %h",
                         s, j, n - MESSAGE, msg_entry[j], edge_field(s, j, 20 + n - MESSAGE));
              end
            end
          end
        end
        if (n == NEW) begin
          new_due = 1'b1;
          lists_checked++;
        end
        if (n >= NEW && cycle < next_new) begin
          for (int j = 0; j < DEGREE; j++) begin
            if (new_list[j] !== pack(s, j, 28)) begin
              errors++;
              if (errors < 20) begin
                $display("cnu_tb: slot %0d edge %0d cycle %0d new list %h", s, j, n, new_list[j]);
                $display("cnu_tb:           expected %h", pack(s, j, 28));
              end
            end
          end
          if (hd_changed !== field(s, PER_SLOT - 1)[0]) begin
            errors++;
            if (errors < 20) begin
              $display("cnu_tb: slot %0d cycle %0d hd_changed %b", s, n, hd_changed);
            end
          end
        end
      end
      if (msg_valid !== message_due || new_valid !== new_due) begin
        errors++;
        if (errors < 20) begin
          $display("cnu_tb: cycle %0d msg_valid %b new_valid %b, expected %b %b",
                   cycle, msg_valid, new_valid, message_due, new_due);
        end
      end
    end

    $display("cnu_tb: %0d slots (%0d in a first iteration), %0d message cycles and %0d lists checked, %0d errors",
             slots, first_slots, messages_checked, lists_checked, errors);
    if (errors == 0 && lists_checked == slots && messages_checked == slots * MSG_LEN) begin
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
    #(5.0e9);
    $display("cnu_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish(0);
  end

endmodule
