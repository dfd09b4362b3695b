// ==============================================================================
// reset_sync.sv : reset pin synchronizer with scan bypass
// ==============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic scan_mode,
  output logic reset
);

  logic synced_n;

  sync_2ff #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (reset_pin_n),
    .q   (synced_n)
  );

  // scan bypass
  assign reset = scan_mode ? ~reset_pin_n : ~synced_n;

endmodule
