// ============================================================================
// spacing_probe.sv : output frame times around the top-level testbench
// ============================================================================

module spacing_probe;

  timeunit 1ns;
  timeprecision 1ps;

  ldpc_dec_tb bench ();

  int     frames = 0;
  longint stalls = 0;

  // dec_ready held at 1
  initial begin
    if ($test$plusargs("ready_high"))
      force bench.dec_ready = 1'b1;
  end

  // The beat moves on the next edge, so its cycle is core_cycle + 1, as
  // the testbench counts it for last_beat_cycle.
  always @(negedge bench.clk_core) begin
    if (bench.checks_on && bench.rst_core_n && bench.dec_valid === 1'b1) begin
      if (bench.dec_ready !== 1'b1)
        stalls++;
      else if (bench.dec_last === 1'b1) begin
        $display("SPACING frame %0d cycle %0d status %02h", frames, bench.core_cycle + 1, bench.dec_status);
        frames++;
      end
    end
  end

  final
    $display("SPACING stalls %0d", stalls);

endmodule
