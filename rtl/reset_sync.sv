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
  logic pin_asserted;
  logic synced_asserted;
  logic functional_mode;

  sync_2ff #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (reset_pin_n),
    .q   (synced_n)
  );

  assign pin_asserted    = ~reset_pin_n;
  assign synced_asserted = ~synced_n;
  assign functional_mode = ~scan_mode;

  // Scan bypass as a kit cell, so that synthesis cannot merge the raw pin
  // into logic that scan_mode = 0 no longer cuts structurally.
  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (pin_asserted),
    .B1 (functional_mode),
    .B2 (synced_asserted),
    .Y  (reset)
  );

endmodule
