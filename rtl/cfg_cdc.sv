// ==============================================================================
// cfg_cdc.sv : register port request and acknowledge crossing
// ==============================================================================

module cfg_cdc (
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic request,
  output logic request_core,
  input  logic acknowledge_core,
  output logic acknowledge,
  input  logic core_reset,
  output logic core_reset_cfg
);

  // clk_cfg to clk_core
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_core)
  );

  // clk_core to clk_cfg
  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (clk_cfg),
    .d   (acknowledge_core),
    .q   (acknowledge)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (clk_cfg),
    .d   (core_reset),
    .q   (core_reset_cfg)
  );

endmodule
