// ==============================================================================
// ecn_tb.sv : unit testbench of the elementary check node
// ==============================================================================

`timescale 1ps / 1fs

module ecn_tb;

  import ldpc_pkg::*;

  // ----------------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------------

  localparam realtime HALF      = 416.6665;
  localparam int      WORDS     = 1 << 16;
  localparam int      PER_CASE  = 24;
  localparam int      LATENCY   = 2;
  localparam int      MAX_CASES = 4096;

  parameter string VECTORS = "tests/cases/units/ecn.hex";

  // ----------------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------------

  logic                    clk;
  logic                    reset;
  logic                    start;
  logic [POST_ENTRY_W-1:0] a_entry;
  logic [POST_ENTRY_W-1:0] b_entry;
  logic                    out_start;
  logic [POST_ENTRY_W-1:0] c_entry;

  initial begin
    clk = 1'b0;
    forever #(HALF) clk = ~clk;
  end

  ecn u_ecn (
    .clk       (clk),
    .reset     (reset),
    .start     (start),
    .a_entry   (a_entry),
    .b_entry   (b_entry),
    .out_start (out_start),
    .c_entry   (c_entry)
  );

  // ----------------------------------------------------------------------------
  // Vectors and schedule
  // ----------------------------------------------------------------------------

  logic [31:0] words [WORDS];
  int          cases;
  int          start_cycle [MAX_CASES];
  int          last_cycle;
  int          errors;
  int          checked;

  function automatic logic [POST_ENTRY_W-1:0] word_of(int index, int part, int k);
    return POST_ENTRY_W'(words[1 + index * PER_CASE + part * 8 + k]);
  endfunction

  // Spacing between lists of 8 (back to back), 9, 14 (one check slot) and
  // longer, so that the input ports carry junk between lists.
  function automatic int spacing(int index);
    case (index % 5)
      0:       return 8;
      1:       return 9;
      2:       return 14;
      3:       return 8 + (index * 7) % 13;
      default: return 14;
    endcase
  endfunction

  // ----------------------------------------------------------------------------
  // Stimulus and checks
  // ----------------------------------------------------------------------------

  initial begin
    int case_index;
    int k;

    $readmemh(VECTORS, words);
    cases = int'(words[0]);
    if (cases <= 0 || cases > MAX_CASES || 1 + cases * PER_CASE > WORDS) begin
      $display("ecn_tb: bad vector count %0d in %s", cases, VECTORS);
      $display("BENCH FAIL");
      $finish(0);
    end

    start_cycle[0] = 3;
    for (int i = 1; i < cases; i++) begin
      start_cycle[i] = start_cycle[i-1] + spacing(i);
    end
    last_cycle = start_cycle[cases-1] + 8 + LATENCY + 4;

    errors  = 0;
    checked = 0;
    reset   = 1'b1;
    start   = 1'b0;
    a_entry = '0;
    b_entry = '0;
    repeat (3) @(posedge clk);

    case_index = 0;
    for (int cycle = 0; cycle <= last_cycle; cycle++) begin
      @(negedge clk);

      // outputs of this cycle
      if (cycle > 0) begin
        int owner;
        owner = -1;
        for (int i = case_index - 3; i <= case_index; i++) begin
          if (i >= 0 && i < cases && cycle >= start_cycle[i] + LATENCY && cycle < start_cycle[i] + LATENCY + 8) begin
            owner = i;
          end
        end
        if (out_start !== (owner >= 0 && cycle == start_cycle[owner] + LATENCY)) begin
          errors++;
          $display("ecn_tb: cycle %0d out_start %b, expected %b", cycle, out_start, !out_start);
        end
        if (owner >= 0) begin
          k = cycle - start_cycle[owner] - LATENCY;
          checked++;
          if (c_entry !== word_of(owner, 2, k)) begin
            errors++;
            if (errors < 20) begin
              $display("ecn_tb: case %0d C[%0d] = %h, expected %h", owner, k, c_entry, word_of(owner, 2, k));
            end
          end
        end
      end

      // inputs of this cycle
      reset = cycle < 1;
      start = 1'b0;
      a_entry = POST_ENTRY_W'($urandom);
      b_entry = POST_ENTRY_W'($urandom);
      while (case_index < cases && start_cycle[case_index] + 8 <= cycle) begin
        case_index++;
      end
      for (int i = case_index - 1; i <= case_index; i++) begin
        if (i >= 0 && i < cases && cycle >= start_cycle[i] && cycle < start_cycle[i] + 8) begin
          k = cycle - start_cycle[i];
          start   = k == 0;
          a_entry = word_of(i, 0, k);
          b_entry = word_of(i, 1, k);
        end
      end
    end

    $display("ecn_tb: %0d lists, %0d output entries checked, %0d errors", cases, checked, errors);
    if (errors == 0 && checked == cases * 8) begin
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
    $display("ecn_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish(0);
  end

endmodule
